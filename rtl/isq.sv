module isq #(
  parameter int QUEUE_DEPTH = 17
) (
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // dispatch
  input  logic [3:0]   disp_valid,
  input  logic [63:0]  disp_opcode,
  input  logic [255:0] disp_imm,
  input  logic [31:0]  disp_src1_tag,
  input  logic [31:0]  disp_src2_tag,
  input  logic [3:0]   disp_src1_ready,
  input  logic [3:0]   disp_src2_ready,
  input  logic [31:0]  disp_dst_tag,
  input  logic [3:0]   disp_dst_valid,
  input  logic [11:0]  disp_flag_read,
  input  logic [11:0]  disp_flag_write,
  input  logic [7:0]   disp_latency,
  input  logic [35:0]  disp_rob_id,
  input  logic [23:0]  disp_ckpt_id,
  input  logic [3:0]   disp_ckpt_take,
  output logic         disp_ready,
  output logic [19:0]  crd_count,

  // issue
  output logic [3:0]   iss_valid,
  output logic [63:0]  iss_opcode,
  output logic [255:0] iss_imm,
  output logic [31:0]  iss_src1_tag,
  output logic [31:0]  iss_src2_tag,
  output logic [31:0]  iss_dst_tag,
  output logic [3:0]   iss_dst_valid,
  output logic [83:0]  iss_flag_src_tag,
  output logic [11:0]  iss_flag_src_used,
  output logic [27:0]  iss_flag_dst_tag,
  output logic [11:0]  iss_flag_write,
  output logic [35:0]  iss_rob_id,
  output logic [23:0]  iss_ckpt_id,
  output logic [7:0]   iss_latency,

  // load wakeup, flush and retirement
  input  logic [1:0]   ld_valid,
  input  logic [15:0]  ld_tag,
  input  logic [1:0]   ld_cancel,
  input  logic         fl_valid,
  input  logic         fl_all,
  input  logic [8:0]   fl_rob_id,
  input  logic [5:0]   fl_ckpt_id,
  input  logic [3:0]   rt_valid,
  input  logic [11:0]  rt_flag_write,
  input  logic [27:0]  rt_flag_tag,

  // register ring
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [7:0]   ring_in_addr,
  input  logic [15:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [7:0]   ring_out_addr,
  output logic [15:0]  ring_out_data,
  input  logic         ring_out_ready
);

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // resets
  logic reset_n;
  logic released;
  logic ring_reset_n;
  logic ring_released;
  logic ring_running;

  isq_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n),
    .released  (released)
  );

  isq_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .reset_n   (ring_reset_n),
    .released  (ring_released)
  );

  isq_reset_edge u_ring_edge (
    .clk     (ring_clk),
    .arst_n  (ring_rst_n),
    .running (ring_running)
  );

  // register ring
  logic [19:0] queue_limit;
  logic        spec_wakeup;

  isq_ring #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .ring_released    (ring_released),
    .ring_running     (ring_running),
    .clk              (clk),
    .core_reset_n     (reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready),
    .core_queue_limit (queue_limit),
    .core_spec_wakeup (spec_wakeup)
  );

  // ports that complete a transfer
  // The dispatch ready, the credit returns and the issue valids are registers cleared at the first
  // edge of clk in a core reset. The released flop of the core reset synchronizer clears at once on
  // the assertion of rst_n, so these ports are 0 from the assertion on, and no group is accepted,
  // no credit returned and no micro-op issued while the core domain is in reset. It is taken
  // ahead of the test bypass, as ring_in_ready is.
  logic        disp_ready_q;
  logic [19:0] crd_count_q;
  logic [3:0]  iss_valid_q;

  assign disp_ready = disp_ready_q & released;
  assign crd_count  = crd_count_q & {20{released}};
  assign iss_valid  = iss_valid_q & {4{released}};

  // broadcast buses
  logic [3:0]  bcast_dst_valid;
  logic [31:0] bcast_dst_tag;
  logic [3:0]  bcast_flag_valid;
  logic [27:0] bcast_flag_tag;
  logic [3:0]  bcast_kill;
  logic [35:0] bcast_rob_id;
  logic [3:0]  rename_flag_valid;
  logic [11:0] slot_busy;

  // selection of each queue
  logic [3:0]  grant_kept;
  logic [3:0]  grant_flushed;
  logic [11:0] grant_insert;
  logic [7:0]  grant_load;
  logic [31:0] grant_dst_tag;
  logic [3:0]  grant_dst_valid;
  logic [27:0] grant_flag_tag;
  logic [3:0]  grant_flag_valid;
  logic [35:0] grant_rob_id;
  logic [3:0]  now_dst_valid;
  logic [3:0]  now_flag_valid;
  logic [3:0]  now_kill;
  logic [19:0] flush_removed;

  // flag rename of the D1 group
  logic [3:0]  d1_valid;
  logic [11:0] d1_flag_read;
  logic [11:0] d1_flag_write;
  logic [3:0]  d1_ckpt_take;
  logic [23:0] d1_ckpt_id;
  logic [2:0]  accept_flag_writers;
  logic [83:0] d1_flag_src_tag;
  logic [11:0] d1_flag_src_used;
  logic [11:0] d1_flag_src_ready;
  logic [27:0] d1_flag_dst_tag;
  logic        flag_room;

  // queue entries allocated in D1
  logic [31:0]  allocate_src1_tag;
  logic [31:0]  allocate_src2_tag;
  logic [31:0]  allocate_dst_tag;
  logic [3:0]   allocate_dst_valid;
  logic [83:0]  allocate_flag_src_tag;
  logic [27:0]  allocate_flag_dst_tag;
  logic [3:0]   allocate_flag_dst_valid;
  logic [7:0]   allocate_latency;
  logic [35:0]  allocate_rob_id;

  // queue entries made valid and payload written in D2
  logic [3:0]   write_valid;
  logic [7:0]   write_src_ready;
  logic [11:0]  write_flag_src_ready;
  logic [63:0]  write_opcode;
  logic [255:0] write_imm;
  logic [31:0]  write_src1_tag;
  logic [31:0]  write_src2_tag;
  logic [31:0]  write_dst_tag;
  logic [3:0]   write_dst_valid;
  logic [83:0]  write_flag_src_tag;
  logic [11:0]  write_flag_src_used;
  logic [27:0]  write_flag_dst_tag;
  logic [11:0]  write_flag_write;
  logic [7:0]   write_latency;
  logic [35:0]  write_rob_id;
  logic [23:0]  write_ckpt_id;

  isq_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .disp_valid              (disp_valid),
    .disp_opcode             (disp_opcode),
    .disp_imm                (disp_imm),
    .disp_src1_tag           (disp_src1_tag),
    .disp_src2_tag           (disp_src2_tag),
    .disp_src1_ready         (disp_src1_ready),
    .disp_src2_ready         (disp_src2_ready),
    .disp_dst_tag            (disp_dst_tag),
    .disp_dst_valid          (disp_dst_valid),
    .disp_flag_read          (disp_flag_read),
    .disp_flag_write         (disp_flag_write),
    .disp_latency            (disp_latency),
    .disp_rob_id             (disp_rob_id),
    .disp_ckpt_id            (disp_ckpt_id),
    .disp_ckpt_take          (disp_ckpt_take),
    .disp_ready              (disp_ready_q),
    .crd_count               (crd_count_q),
    .d1_valid                (d1_valid),
    .d1_flag_read            (d1_flag_read),
    .d1_flag_write           (d1_flag_write),
    .d1_ckpt_take            (d1_ckpt_take),
    .d1_ckpt_id              (d1_ckpt_id),
    .accept_flag_writers     (accept_flag_writers),
    .d1_flag_src_tag         (d1_flag_src_tag),
    .d1_flag_src_used        (d1_flag_src_used),
    .d1_flag_src_ready       (d1_flag_src_ready),
    .d1_flag_dst_tag         (d1_flag_dst_tag),
    .flag_room               (flag_room),
    .bcast_dst_valid         (bcast_dst_valid),
    .bcast_dst_tag           (bcast_dst_tag),
    .bcast_kill              (bcast_kill),
    .bcast_rob_id            (bcast_rob_id),
    .ld_valid                (ld_valid),
    .ld_tag                  (ld_tag),
    .ld_cancel               (ld_cancel),
    .fl_valid                (fl_valid),
    .fl_all                  (fl_all),
    .fl_rob_id               (fl_rob_id),
    .queue_limit             (queue_limit),
    .grant_kept              (grant_kept),
    .grant_flushed           (grant_flushed),
    .flush_removed           (flush_removed),
    .allocate_src1_tag       (allocate_src1_tag),
    .allocate_src2_tag       (allocate_src2_tag),
    .allocate_dst_tag        (allocate_dst_tag),
    .allocate_dst_valid      (allocate_dst_valid),
    .allocate_flag_src_tag   (allocate_flag_src_tag),
    .allocate_flag_dst_tag   (allocate_flag_dst_tag),
    .allocate_flag_dst_valid (allocate_flag_dst_valid),
    .allocate_latency        (allocate_latency),
    .allocate_rob_id         (allocate_rob_id),
    .write_valid             (write_valid),
    .write_src_ready         (write_src_ready),
    .write_flag_src_ready    (write_flag_src_ready),
    .write_opcode            (write_opcode),
    .write_imm               (write_imm),
    .write_src1_tag          (write_src1_tag),
    .write_src2_tag          (write_src2_tag),
    .write_dst_tag           (write_dst_tag),
    .write_dst_valid         (write_dst_valid),
    .write_flag_src_tag      (write_flag_src_tag),
    .write_flag_src_used     (write_flag_src_used),
    .write_flag_dst_tag      (write_flag_dst_tag),
    .write_flag_write        (write_flag_write),
    .write_latency           (write_latency),
    .write_rob_id            (write_rob_id),
    .write_ckpt_id           (write_ckpt_id)
  );

  isq_flag_rename u_rename (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .d1_valid            (d1_valid),
    .d1_flag_read        (d1_flag_read),
    .d1_flag_write       (d1_flag_write),
    .d1_ckpt_take        (d1_ckpt_take),
    .d1_ckpt_id          (d1_ckpt_id),
    .accept_flag_writers (accept_flag_writers),
    .bcast_flag_valid    (rename_flag_valid),
    .bcast_flag_tag      (bcast_flag_tag),
    .fl_valid            (fl_valid),
    .fl_all              (fl_all),
    .fl_ckpt_id          (fl_ckpt_id),
    .rt_valid            (rt_valid),
    .rt_flag_write       (rt_flag_write),
    .rt_flag_tag         (rt_flag_tag),
    .d1_flag_src_tag     (d1_flag_src_tag),
    .d1_flag_src_used    (d1_flag_src_used),
    .d1_flag_src_ready   (d1_flag_src_ready),
    .d1_flag_dst_tag     (d1_flag_dst_tag),
    .flag_room           (flag_room)
  );

  isq_wakeup u_wakeup (
    .clk               (clk),
    .reset_n           (reset_n),
    .grant_insert      (grant_insert),
    .grant_flushed     (grant_flushed),
    .grant_load        (grant_load),
    .grant_dst_tag     (grant_dst_tag),
    .grant_dst_valid   (grant_dst_valid),
    .grant_flag_tag    (grant_flag_tag),
    .grant_flag_valid  (grant_flag_valid),
    .grant_rob_id      (grant_rob_id),
    .now_dst_valid     (now_dst_valid),
    .now_flag_valid    (now_flag_valid),
    .now_kill          (now_kill),
    .fl_valid          (fl_valid),
    .fl_all            (fl_all),
    .fl_rob_id         (fl_rob_id),
    .slot_busy         (slot_busy),
    .bcast_dst_valid   (bcast_dst_valid),
    .bcast_dst_tag     (bcast_dst_tag),
    .bcast_flag_valid  (bcast_flag_valid),
    .bcast_flag_tag    (bcast_flag_tag),
    .bcast_kill        (bcast_kill),
    .bcast_rob_id      (bcast_rob_id),
    .rename_flag_valid (rename_flag_valid)
  );

  isq_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue0 (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .allocate                (d1_valid[0]),
    .allocate_src1_tag       (allocate_src1_tag[0 +: 8]),
    .allocate_src2_tag       (allocate_src2_tag[0 +: 8]),
    .allocate_dst_tag        (allocate_dst_tag[0 +: 8]),
    .allocate_dst_valid      (allocate_dst_valid[0]),
    .allocate_flag_src_tag   (allocate_flag_src_tag[0 +: 21]),
    .allocate_flag_dst_tag   (allocate_flag_dst_tag[0 +: 7]),
    .allocate_flag_dst_valid (allocate_flag_dst_valid[0]),
    .allocate_latency        (allocate_latency[0 +: 2]),
    .allocate_rob_id         (allocate_rob_id[0 +: 9]),
    .write_valid             (write_valid[0]),
    .write_src_ready         (write_src_ready[0 +: 2]),
    .write_flag_src_ready    (write_flag_src_ready[0 +: 3]),
    .write_opcode            (write_opcode[0 +: 16]),
    .write_imm               (write_imm[0 +: 64]),
    .write_src1_tag          (write_src1_tag[0 +: 8]),
    .write_src2_tag          (write_src2_tag[0 +: 8]),
    .write_dst_tag           (write_dst_tag[0 +: 8]),
    .write_dst_valid         (write_dst_valid[0]),
    .write_flag_src_tag      (write_flag_src_tag[0 +: 21]),
    .write_flag_src_used     (write_flag_src_used[0 +: 3]),
    .write_flag_dst_tag      (write_flag_dst_tag[0 +: 7]),
    .write_flag_write        (write_flag_write[0 +: 3]),
    .write_latency           (write_latency[0 +: 2]),
    .write_rob_id            (write_rob_id[0 +: 9]),
    .write_ckpt_id           (write_ckpt_id[0 +: 6]),
    .bcast_dst_valid         (bcast_dst_valid),
    .bcast_dst_tag           (bcast_dst_tag),
    .bcast_flag_valid        (bcast_flag_valid),
    .bcast_flag_tag          (bcast_flag_tag),
    .bcast_kill              (bcast_kill),
    .ld_valid                (ld_valid),
    .ld_tag                  (ld_tag),
    .ld_cancel               (ld_cancel),
    .spec_wakeup             (spec_wakeup),
    .slot_busy               (slot_busy[0 +: 3]),
    .fl_valid                (fl_valid),
    .fl_all                  (fl_all),
    .fl_rob_id               (fl_rob_id),
    .grant_kept              (grant_kept[0]),
    .grant_flushed           (grant_flushed[0]),
    .grant_insert            (grant_insert[0 +: 3]),
    .grant_load              (grant_load[0 +: 2]),
    .grant_dst_tag           (grant_dst_tag[0 +: 8]),
    .grant_dst_valid         (grant_dst_valid[0]),
    .grant_flag_tag          (grant_flag_tag[0 +: 7]),
    .grant_flag_valid        (grant_flag_valid[0]),
    .grant_rob_id            (grant_rob_id[0 +: 9]),
    .now_dst_valid           (now_dst_valid[0]),
    .now_flag_valid          (now_flag_valid[0]),
    .now_kill                (now_kill[0]),
    .flush_removed           (flush_removed[0 +: 5]),
    .iss_valid               (iss_valid_q[0]),
    .iss_opcode              (iss_opcode[0 +: 16]),
    .iss_imm                 (iss_imm[0 +: 64]),
    .iss_src1_tag            (iss_src1_tag[0 +: 8]),
    .iss_src2_tag            (iss_src2_tag[0 +: 8]),
    .iss_dst_tag             (iss_dst_tag[0 +: 8]),
    .iss_dst_valid           (iss_dst_valid[0]),
    .iss_flag_src_tag        (iss_flag_src_tag[0 +: 21]),
    .iss_flag_src_used       (iss_flag_src_used[0 +: 3]),
    .iss_flag_dst_tag        (iss_flag_dst_tag[0 +: 7]),
    .iss_flag_write          (iss_flag_write[0 +: 3]),
    .iss_rob_id              (iss_rob_id[0 +: 9]),
    .iss_ckpt_id             (iss_ckpt_id[0 +: 6]),
    .iss_latency             (iss_latency[0 +: 2])
  );

  isq_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue1 (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .allocate                (d1_valid[1]),
    .allocate_src1_tag       (allocate_src1_tag[8 +: 8]),
    .allocate_src2_tag       (allocate_src2_tag[8 +: 8]),
    .allocate_dst_tag        (allocate_dst_tag[8 +: 8]),
    .allocate_dst_valid      (allocate_dst_valid[1]),
    .allocate_flag_src_tag   (allocate_flag_src_tag[21 +: 21]),
    .allocate_flag_dst_tag   (allocate_flag_dst_tag[7 +: 7]),
    .allocate_flag_dst_valid (allocate_flag_dst_valid[1]),
    .allocate_latency        (allocate_latency[2 +: 2]),
    .allocate_rob_id         (allocate_rob_id[9 +: 9]),
    .write_valid             (write_valid[1]),
    .write_src_ready         (write_src_ready[2 +: 2]),
    .write_flag_src_ready    (write_flag_src_ready[3 +: 3]),
    .write_opcode            (write_opcode[16 +: 16]),
    .write_imm               (write_imm[64 +: 64]),
    .write_src1_tag          (write_src1_tag[8 +: 8]),
    .write_src2_tag          (write_src2_tag[8 +: 8]),
    .write_dst_tag           (write_dst_tag[8 +: 8]),
    .write_dst_valid         (write_dst_valid[1]),
    .write_flag_src_tag      (write_flag_src_tag[21 +: 21]),
    .write_flag_src_used     (write_flag_src_used[3 +: 3]),
    .write_flag_dst_tag      (write_flag_dst_tag[7 +: 7]),
    .write_flag_write        (write_flag_write[3 +: 3]),
    .write_latency           (write_latency[2 +: 2]),
    .write_rob_id            (write_rob_id[9 +: 9]),
    .write_ckpt_id           (write_ckpt_id[6 +: 6]),
    .bcast_dst_valid         (bcast_dst_valid),
    .bcast_dst_tag           (bcast_dst_tag),
    .bcast_flag_valid        (bcast_flag_valid),
    .bcast_flag_tag          (bcast_flag_tag),
    .bcast_kill              (bcast_kill),
    .ld_valid                (ld_valid),
    .ld_tag                  (ld_tag),
    .ld_cancel               (ld_cancel),
    .spec_wakeup             (spec_wakeup),
    .slot_busy               (slot_busy[3 +: 3]),
    .fl_valid                (fl_valid),
    .fl_all                  (fl_all),
    .fl_rob_id               (fl_rob_id),
    .grant_kept              (grant_kept[1]),
    .grant_flushed           (grant_flushed[1]),
    .grant_insert            (grant_insert[3 +: 3]),
    .grant_load              (grant_load[2 +: 2]),
    .grant_dst_tag           (grant_dst_tag[8 +: 8]),
    .grant_dst_valid         (grant_dst_valid[1]),
    .grant_flag_tag          (grant_flag_tag[7 +: 7]),
    .grant_flag_valid        (grant_flag_valid[1]),
    .grant_rob_id            (grant_rob_id[9 +: 9]),
    .now_dst_valid           (now_dst_valid[1]),
    .now_flag_valid          (now_flag_valid[1]),
    .now_kill                (now_kill[1]),
    .flush_removed           (flush_removed[5 +: 5]),
    .iss_valid               (iss_valid_q[1]),
    .iss_opcode              (iss_opcode[16 +: 16]),
    .iss_imm                 (iss_imm[64 +: 64]),
    .iss_src1_tag            (iss_src1_tag[8 +: 8]),
    .iss_src2_tag            (iss_src2_tag[8 +: 8]),
    .iss_dst_tag             (iss_dst_tag[8 +: 8]),
    .iss_dst_valid           (iss_dst_valid[1]),
    .iss_flag_src_tag        (iss_flag_src_tag[21 +: 21]),
    .iss_flag_src_used       (iss_flag_src_used[3 +: 3]),
    .iss_flag_dst_tag        (iss_flag_dst_tag[7 +: 7]),
    .iss_flag_write          (iss_flag_write[3 +: 3]),
    .iss_rob_id              (iss_rob_id[9 +: 9]),
    .iss_ckpt_id             (iss_ckpt_id[6 +: 6]),
    .iss_latency             (iss_latency[2 +: 2])
  );

  isq_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue2 (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .allocate                (d1_valid[2]),
    .allocate_src1_tag       (allocate_src1_tag[16 +: 8]),
    .allocate_src2_tag       (allocate_src2_tag[16 +: 8]),
    .allocate_dst_tag        (allocate_dst_tag[16 +: 8]),
    .allocate_dst_valid      (allocate_dst_valid[2]),
    .allocate_flag_src_tag   (allocate_flag_src_tag[42 +: 21]),
    .allocate_flag_dst_tag   (allocate_flag_dst_tag[14 +: 7]),
    .allocate_flag_dst_valid (allocate_flag_dst_valid[2]),
    .allocate_latency        (allocate_latency[4 +: 2]),
    .allocate_rob_id         (allocate_rob_id[18 +: 9]),
    .write_valid             (write_valid[2]),
    .write_src_ready         (write_src_ready[4 +: 2]),
    .write_flag_src_ready    (write_flag_src_ready[6 +: 3]),
    .write_opcode            (write_opcode[32 +: 16]),
    .write_imm               (write_imm[128 +: 64]),
    .write_src1_tag          (write_src1_tag[16 +: 8]),
    .write_src2_tag          (write_src2_tag[16 +: 8]),
    .write_dst_tag           (write_dst_tag[16 +: 8]),
    .write_dst_valid         (write_dst_valid[2]),
    .write_flag_src_tag      (write_flag_src_tag[42 +: 21]),
    .write_flag_src_used     (write_flag_src_used[6 +: 3]),
    .write_flag_dst_tag      (write_flag_dst_tag[14 +: 7]),
    .write_flag_write        (write_flag_write[6 +: 3]),
    .write_latency           (write_latency[4 +: 2]),
    .write_rob_id            (write_rob_id[18 +: 9]),
    .write_ckpt_id           (write_ckpt_id[12 +: 6]),
    .bcast_dst_valid         (bcast_dst_valid),
    .bcast_dst_tag           (bcast_dst_tag),
    .bcast_flag_valid        (bcast_flag_valid),
    .bcast_flag_tag          (bcast_flag_tag),
    .bcast_kill              (bcast_kill),
    .ld_valid                (ld_valid),
    .ld_tag                  (ld_tag),
    .ld_cancel               (ld_cancel),
    .spec_wakeup             (spec_wakeup),
    .slot_busy               (slot_busy[6 +: 3]),
    .fl_valid                (fl_valid),
    .fl_all                  (fl_all),
    .fl_rob_id               (fl_rob_id),
    .grant_kept              (grant_kept[2]),
    .grant_flushed           (grant_flushed[2]),
    .grant_insert            (grant_insert[6 +: 3]),
    .grant_load              (grant_load[4 +: 2]),
    .grant_dst_tag           (grant_dst_tag[16 +: 8]),
    .grant_dst_valid         (grant_dst_valid[2]),
    .grant_flag_tag          (grant_flag_tag[14 +: 7]),
    .grant_flag_valid        (grant_flag_valid[2]),
    .grant_rob_id            (grant_rob_id[18 +: 9]),
    .now_dst_valid           (now_dst_valid[2]),
    .now_flag_valid          (now_flag_valid[2]),
    .now_kill                (now_kill[2]),
    .flush_removed           (flush_removed[10 +: 5]),
    .iss_valid               (iss_valid_q[2]),
    .iss_opcode              (iss_opcode[32 +: 16]),
    .iss_imm                 (iss_imm[128 +: 64]),
    .iss_src1_tag            (iss_src1_tag[16 +: 8]),
    .iss_src2_tag            (iss_src2_tag[16 +: 8]),
    .iss_dst_tag             (iss_dst_tag[16 +: 8]),
    .iss_dst_valid           (iss_dst_valid[2]),
    .iss_flag_src_tag        (iss_flag_src_tag[42 +: 21]),
    .iss_flag_src_used       (iss_flag_src_used[6 +: 3]),
    .iss_flag_dst_tag        (iss_flag_dst_tag[14 +: 7]),
    .iss_flag_write          (iss_flag_write[6 +: 3]),
    .iss_rob_id              (iss_rob_id[18 +: 9]),
    .iss_ckpt_id             (iss_ckpt_id[12 +: 6]),
    .iss_latency             (iss_latency[4 +: 2])
  );

  isq_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue3 (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .allocate                (d1_valid[3]),
    .allocate_src1_tag       (allocate_src1_tag[24 +: 8]),
    .allocate_src2_tag       (allocate_src2_tag[24 +: 8]),
    .allocate_dst_tag        (allocate_dst_tag[24 +: 8]),
    .allocate_dst_valid      (allocate_dst_valid[3]),
    .allocate_flag_src_tag   (allocate_flag_src_tag[63 +: 21]),
    .allocate_flag_dst_tag   (allocate_flag_dst_tag[21 +: 7]),
    .allocate_flag_dst_valid (allocate_flag_dst_valid[3]),
    .allocate_latency        (allocate_latency[6 +: 2]),
    .allocate_rob_id         (allocate_rob_id[27 +: 9]),
    .write_valid             (write_valid[3]),
    .write_src_ready         (write_src_ready[6 +: 2]),
    .write_flag_src_ready    (write_flag_src_ready[9 +: 3]),
    .write_opcode            (write_opcode[48 +: 16]),
    .write_imm               (write_imm[192 +: 64]),
    .write_src1_tag          (write_src1_tag[24 +: 8]),
    .write_src2_tag          (write_src2_tag[24 +: 8]),
    .write_dst_tag           (write_dst_tag[24 +: 8]),
    .write_dst_valid         (write_dst_valid[3]),
    .write_flag_src_tag      (write_flag_src_tag[63 +: 21]),
    .write_flag_src_used     (write_flag_src_used[9 +: 3]),
    .write_flag_dst_tag      (write_flag_dst_tag[21 +: 7]),
    .write_flag_write        (write_flag_write[9 +: 3]),
    .write_latency           (write_latency[6 +: 2]),
    .write_rob_id            (write_rob_id[27 +: 9]),
    .write_ckpt_id           (write_ckpt_id[18 +: 6]),
    .bcast_dst_valid         (bcast_dst_valid),
    .bcast_dst_tag           (bcast_dst_tag),
    .bcast_flag_valid        (bcast_flag_valid),
    .bcast_flag_tag          (bcast_flag_tag),
    .bcast_kill              (bcast_kill),
    .ld_valid                (ld_valid),
    .ld_tag                  (ld_tag),
    .ld_cancel               (ld_cancel),
    .spec_wakeup             (spec_wakeup),
    .slot_busy               (slot_busy[9 +: 3]),
    .fl_valid                (fl_valid),
    .fl_all                  (fl_all),
    .fl_rob_id               (fl_rob_id),
    .grant_kept              (grant_kept[3]),
    .grant_flushed           (grant_flushed[3]),
    .grant_insert            (grant_insert[9 +: 3]),
    .grant_load              (grant_load[6 +: 2]),
    .grant_dst_tag           (grant_dst_tag[24 +: 8]),
    .grant_dst_valid         (grant_dst_valid[3]),
    .grant_flag_tag          (grant_flag_tag[21 +: 7]),
    .grant_flag_valid        (grant_flag_valid[3]),
    .grant_rob_id            (grant_rob_id[27 +: 9]),
    .now_dst_valid           (now_dst_valid[3]),
    .now_flag_valid          (now_flag_valid[3]),
    .now_kill                (now_kill[3]),
    .flush_removed           (flush_removed[15 +: 5]),
    .iss_valid               (iss_valid_q[3]),
    .iss_opcode              (iss_opcode[48 +: 16]),
    .iss_imm                 (iss_imm[192 +: 64]),
    .iss_src1_tag            (iss_src1_tag[24 +: 8]),
    .iss_src2_tag            (iss_src2_tag[24 +: 8]),
    .iss_dst_tag             (iss_dst_tag[24 +: 8]),
    .iss_dst_valid           (iss_dst_valid[3]),
    .iss_flag_src_tag        (iss_flag_src_tag[63 +: 21]),
    .iss_flag_src_used       (iss_flag_src_used[9 +: 3]),
    .iss_flag_dst_tag        (iss_flag_dst_tag[21 +: 7]),
    .iss_flag_write          (iss_flag_write[9 +: 3]),
    .iss_rob_id              (iss_rob_id[27 +: 9]),
    .iss_ckpt_id             (iss_ckpt_id[18 +: 6]),
    .iss_latency             (iss_latency[6 +: 2])
  );
endmodule
