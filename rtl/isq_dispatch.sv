module isq_dispatch #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // dispatch port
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

  // flag rename of the D1 group
  output logic [3:0]   d1_valid,
  output logic [11:0]  d1_flag_read,
  output logic [11:0]  d1_flag_write,
  output logic [3:0]   d1_ckpt_take,
  output logic [23:0]  d1_ckpt_id,
  output logic [2:0]   accept_flag_writers,
  input  logic [83:0]  d1_flag_src_tag,
  input  logic [11:0]  d1_flag_src_used,
  input  logic [11:0]  d1_flag_src_ready,
  input  logic [27:0]  d1_flag_dst_tag,
  input  logic         flag_room,

  // broadcasts and load tags
  input  logic [3:0]   bcast_dst_valid,
  input  logic [31:0]  bcast_dst_tag,
  input  logic [3:0]   bcast_kill,
  input  logic [35:0]  bcast_rob_id,
  input  logic [1:0]   ld_valid,
  input  logic [15:0]  ld_tag,
  input  logic [1:0]   ld_cancel,

  // flush
  input  logic         fl_valid,
  input  logic         fl_all,
  input  logic [8:0]   fl_rob_id,

  // credits
  input  logic [19:0]  queue_limit,
  input  logic [3:0]   grant_kept,
  input  logic [3:0]   grant_flushed,
  input  logic [19:0]  flush_removed,

  // queue entries allocated in D1
  output logic [31:0]  allocate_src1_tag,
  output logic [31:0]  allocate_src2_tag,
  output logic [31:0]  allocate_dst_tag,
  output logic [3:0]   allocate_dst_valid,
  output logic [83:0]  allocate_flag_src_tag,
  output logic [27:0]  allocate_flag_dst_tag,
  output logic [3:0]   allocate_flag_dst_valid,
  output logic [7:0]   allocate_latency,
  output logic [35:0]  allocate_rob_id,

  // queue entries made valid and payload written at the end of D2
  output logic [3:0]   write_valid,
  output logic [7:0]   write_src_ready,
  output logic [11:0]  write_flag_src_ready,
  output logic [63:0]  write_opcode,
  output logic [255:0] write_imm,
  output logic [31:0]  write_src1_tag,
  output logic [31:0]  write_src2_tag,
  output logic [31:0]  write_dst_tag,
  output logic [3:0]   write_dst_valid,
  output logic [83:0]  write_flag_src_tag,
  output logic [11:0]  write_flag_src_used,
  output logic [27:0]  write_flag_dst_tag,
  output logic [11:0]  write_flag_write,
  output logic [7:0]   write_latency,
  output logic [35:0]  write_rob_id,
  output logic [23:0]  write_ckpt_id
);

  logic [3:0] accept;
  logic [3:0] d2_valid;

  assign accept = disp_valid & {4{disp_ready}};

  // broadcast history
  // Age a holds the integer broadcasts of a+1 cycles ago, so that a group in D1 sees every
  // broadcast from three cycles before its presentation on. A flush drops the entries of
  // flushed producers as they move from age 0 to age 1, with the flush of this cycle and
  // that of the cycle before. No group presented after a flush compares against older ages.
  logic [3:0]  history_valid [4];
  logic [31:0] history_tag [4];
  logic [35:0] history_rob_id;
  logic        flush_before;
  logic        flush_before_all;
  logic [8:0]  flush_before_rob_id;
  logic [3:0]  age0_kept;

  always_ff @(posedge clk) begin
    if (!reset_n)
      flush_before <= 1'b0;
    else
      flush_before <= fl_valid;
  end

  always_ff @(posedge clk) begin
    flush_before_all    <= fl_all;
    flush_before_rob_id <= fl_rob_id;
  end

  for (genvar p = 0; p < 4; p++) begin : g_history_flush
    logic [8:0] rob_id;
    logic       younger_now;
    logic       younger_before;

    assign rob_id = history_rob_id[9*p +: 9];

    isq_age_compare u_now_compare (
      .rob_id       (rob_id),
      .flush_rob_id (fl_rob_id),
      .younger      (younger_now)
    );

    isq_age_compare u_before_compare (
      .rob_id       (rob_id),
      .flush_rob_id (flush_before_rob_id),
      .younger      (younger_before)
    );

    assign age0_kept[p] = history_valid[0][p]
                        & ~(fl_valid & (fl_all | younger_now))
                        & ~(flush_before & (flush_before_all | younger_before));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_valid[0] <= '0;
      history_valid[1] <= '0;
      history_valid[2] <= '0;
      history_valid[3] <= '0;
    end
    else begin
      history_valid[0] <= bcast_dst_valid & ~bcast_kill;
      history_valid[1] <= age0_kept;
      history_valid[2] <= history_valid[1];
      history_valid[3] <= history_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    history_tag[0] <= bcast_dst_tag;
    history_tag[1] <= history_tag[0];
    history_tag[2] <= history_tag[1];
    history_tag[3] <= history_tag[2];
    history_rob_id <= bcast_rob_id;
  end

  // load tag history
  // Rename sees a load tag of cycle T from T+2 on, so only the last two cycles are kept.
  // The older one has its cancel applied, the younger one meets its cancel live in D1.
  logic [1:0]  load_history_valid [2];
  logic [15:0] load_history_tag [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_history_valid[0] <= '0;
      load_history_valid[1] <= '0;
    end
    else begin
      load_history_valid[0] <= ld_valid;
      load_history_valid[1] <= load_history_valid[0] & ~ld_cancel;
    end
  end

  always_ff @(posedge clk) begin
    load_history_tag[0] <= ld_tag;
    load_history_tag[1] <= load_history_tag[0];
  end

  // slots
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        d1_clk;
    logic        d2_clk;

    // D1 registers, from the port
    logic        d1_slot_valid;
    logic [15:0] d1_opcode;
    logic [63:0] d1_imm;
    logic [7:0]  d1_src_tag [2];
    logic [1:0]  d1_src_presented;
    logic [7:0]  d1_dst_tag;
    logic        d1_dst_valid;
    logic [2:0]  d1_read;
    logic [2:0]  d1_write;
    logic [1:0]  d1_latency;
    logic [8:0]  d1_rob_id;
    logic [5:0]  d1_checkpoint;
    logic        d1_take;

    // D2 registers
    logic [15:0] d2_opcode;
    logic [63:0] d2_imm;
    logic [7:0]  d2_src_tag [2];
    logic [1:0]  d2_src_ready;
    logic [1:0]  d2_src_mark [2];
    logic [7:0]  d2_dst_tag;
    logic        d2_dst_valid;
    logic [20:0] d2_flag_src_tag;
    logic [2:0]  d2_flag_src_used;
    logic [2:0]  d2_flag_src_ready;
    logic [6:0]  d2_flag_dst_tag;
    logic [2:0]  d2_write;
    logic [1:0]  d2_latency;
    logic [8:0]  d2_rob_id;
    logic [5:0]  d2_checkpoint;

    logic [1:0]  d1_src_ready;
    logic [1:0]  d1_src_mark [2];

    isq_clock_gate u_d1_gate (
      .clk         (clk),
      .enable      (accept[k]),
      .test_enable (scan_en),
      .gated_clk   (d1_clk)
    );

    isq_clock_gate u_d2_gate (
      .clk         (clk),
      .enable      (d1_slot_valid),
      .test_enable (scan_en),
      .gated_clk   (d2_clk)
    );

    // capture
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        d1_slot_valid <= 1'b0;
        d2_valid[k]   <= 1'b0;
      end
      else begin
        d1_slot_valid <= accept[k] & ~fl_valid;
        d2_valid[k]   <= d1_slot_valid & ~fl_valid;
      end
    end

    always_ff @(posedge d1_clk) begin
      d1_opcode           <= disp_opcode[16*k +: 16];
      d1_imm              <= disp_imm[64*k +: 64];
      d1_src_tag[0]       <= disp_src1_tag[8*k +: 8];
      d1_src_tag[1]       <= disp_src2_tag[8*k +: 8];
      d1_src_presented[0] <= disp_src1_ready[k];
      d1_src_presented[1] <= disp_src2_ready[k];
      d1_dst_tag          <= disp_dst_tag[8*k +: 8];
      d1_dst_valid        <= disp_dst_valid[k];
      d1_read             <= disp_flag_read[3*k +: 3];
      d1_write            <= disp_flag_write[3*k +: 3];
      d1_latency          <= disp_latency[2*k +: 2];
      d1_rob_id           <= disp_rob_id[9*k +: 9];
      d1_checkpoint       <= disp_ckpt_id[6*k +: 6];
      d1_take             <= disp_ckpt_take[k];
    end

    assign d1_valid[k]            = d1_slot_valid;
    assign d1_flag_read[3*k +: 3]  = d1_read & {3{d1_slot_valid}};
    assign d1_flag_write[3*k +: 3] = d1_write & {3{d1_slot_valid}};
    assign d1_ckpt_take[k]        = d1_take & d1_slot_valid;
    assign d1_ckpt_id[6*k +: 6]   = d1_checkpoint;

    // D1 wakeup
    // A source that was not presented ready compares against the history, the load tags
    // of the last two cycles and the broadcasts of this cycle. A load tag of this cycle
    // leaves a mark that its cancel resolves in D2.
    for (genvar s = 0; s < 2; s++) begin : g_d1_source
      logic [15:0] history_match;
      logic [1:0]  load_history_match;
      logic [1:0]  load_recent_match;
      logic [3:0]  bcast_match;
      logic [1:0]  load_match;

      for (genvar a = 0; a < 4; a++) begin : g_age
        for (genvar p = 0; p < 4; p++) begin : g_port
          assign history_match[4*a + p] = history_valid[a][p] && d1_src_tag[s] == history_tag[a][8*p +: 8];
        end
      end

      for (genvar j = 0; j < 2; j++) begin : g_load
        assign load_recent_match[j]  = load_history_valid[0][j] && !ld_cancel[j] && d1_src_tag[s] == load_history_tag[0][8*j +: 8];
        assign load_history_match[j] = load_history_valid[1][j] && d1_src_tag[s] == load_history_tag[1][8*j +: 8];
        assign load_match[j]         = ld_valid[j] && d1_src_tag[s] == ld_tag[8*j +: 8];
      end

      for (genvar p = 0; p < 4; p++) begin : g_port
        assign bcast_match[p] = bcast_dst_valid[p] && !bcast_kill[p] && d1_src_tag[s] == bcast_dst_tag[8*p +: 8];
      end

      assign d1_src_ready[s] = d1_src_presented[s] | (|history_match) | (|load_recent_match) | (|load_history_match) | (|bcast_match);
      assign d1_src_mark[s]  = load_match & {2{~d1_src_ready[s]}};
    end

    always_ff @(posedge d2_clk) begin
      d2_opcode         <= d1_opcode;
      d2_imm            <= d1_imm;
      d2_src_tag[0]     <= d1_src_tag[0];
      d2_src_tag[1]     <= d1_src_tag[1];
      d2_src_ready      <= d1_src_ready;
      d2_src_mark[0]    <= d1_src_mark[0];
      d2_src_mark[1]    <= d1_src_mark[1];
      d2_dst_tag        <= d1_dst_tag;
      d2_dst_valid      <= d1_dst_valid;
      d2_flag_src_tag   <= d1_flag_src_tag[21*k +: 21];
      d2_flag_src_used  <= d1_flag_src_used[3*k +: 3];
      d2_flag_src_ready <= ~d1_flag_src_used[3*k +: 3] | d1_flag_src_ready[3*k +: 3];
      d2_flag_dst_tag   <= d1_flag_dst_tag[7*k +: 7];
      d2_write          <= d1_write;
      d2_latency        <= d1_latency;
      d2_rob_id         <= d1_rob_id;
      d2_checkpoint     <= d1_checkpoint;
    end

    // D2 cancel
    // The marks of load tags seen in D1 meet their cancels here. Broadcasts of this cycle
    // reach the entry through its own comparators.
    for (genvar s = 0; s < 2; s++) begin : g_d2_source
      logic survive;

      assign survive                  = |(d2_src_mark[s] & ~ld_cancel);
      assign write_src_ready[2*k + s] = (|d2_src_mark[s]) ? survive : d2_src_ready[s];
    end

    assign write_flag_src_ready[3*k +: 3] = d2_flag_src_ready;

    // entry tags in D1
    assign allocate_src1_tag[8*k +: 8]      = d1_src_tag[0];
    assign allocate_src2_tag[8*k +: 8]      = d1_src_tag[1];
    assign allocate_dst_tag[8*k +: 8]       = d1_dst_tag;
    assign allocate_dst_valid[k]            = d1_dst_valid;
    assign allocate_flag_src_tag[21*k +: 21] = d1_flag_src_tag[21*k +: 21];
    assign allocate_flag_dst_tag[7*k +: 7]  = d1_flag_dst_tag[7*k +: 7];
    assign allocate_flag_dst_valid[k]       = |d1_write;
    assign allocate_latency[2*k +: 2]       = d1_latency;
    assign allocate_rob_id[9*k +: 9]        = d1_rob_id;

    assign write_valid[k]               = d2_valid[k];
    assign write_opcode[16*k +: 16]     = d2_opcode;
    assign write_imm[64*k +: 64]        = d2_imm;
    assign write_src1_tag[8*k +: 8]     = d2_src_tag[0];
    assign write_src2_tag[8*k +: 8]     = d2_src_tag[1];
    assign write_dst_tag[8*k +: 8]      = d2_dst_tag;
    assign write_dst_valid[k]           = d2_dst_valid;
    assign write_flag_src_tag[21*k +: 21] = d2_flag_src_tag;
    assign write_flag_src_used[3*k +: 3] = d2_flag_src_used;
    assign write_flag_dst_tag[7*k +: 7] = d2_flag_dst_tag;
    assign write_flag_write[3*k +: 3]   = d2_write;
    assign write_latency[2*k +: 2]      = d2_latency;
    assign write_rob_id[9*k +: 9]       = d2_rob_id;
    assign write_ckpt_id[6*k +: 6]      = d2_checkpoint;
  end

  // flag writers accepted in this cycle
  always_comb begin
    accept_flag_writers = '0;
    for (int k = 0; k < 4; k++)
      accept_flag_writers = accept_flag_writers + 3'(accept[k] & (|disp_flag_write[3*k +: 3]));
  end

  // flush discards
  // Micro-ops discarded in the dispatch pipeline by a flush are counted in the next cycle,
  // together with the entries that the flush removed.
  logic [3:0] discard_accept;
  logic [3:0] discard_d1;
  logic [3:0] discard_d2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard_accept <= '0;
      discard_d1     <= '0;
      discard_d2     <= '0;
    end
    else begin
      discard_accept <= accept & {4{fl_valid}};
      discard_d1     <= d1_valid & {4{fl_valid}};
      discard_d2     <= d2_valid & {4{fl_valid}};
    end
  end

  // credits
  // The count is lowered by the micro-ops that leave and then raised to the limit, and
  // the raise is the return. The grant comes late and its flush later still, so both
  // results are formed, the grant picks one and the flush of the grant decides last.
  // A reset sets the count to depth, the credits that rename holds after its own reset,
  // and the core copy of the limits resets to depth too, so nothing is returned at start-up.
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  for (genvar q = 0; q < 4; q++) begin : g_credit
    logic [COUNT_WIDTH-1:0] outstanding;
    logic [COUNT_WIDTH-1:0] removed;
    logic [COUNT_WIDTH-1:0] base;
    logic [COUNT_WIDTH-1:0] base_less;
    logic [COUNT_WIDTH-1:0] limit;
    logic [COUNT_WIDTH-1:0] return_stay;
    logic [COUNT_WIDTH-1:0] return_leave;
    logic [COUNT_WIDTH-1:0] count_stay;
    logic [COUNT_WIDTH-1:0] count_granted;
    logic [COUNT_WIDTH-1:0] return_granted;

    assign limit     = COUNT_WIDTH'(queue_limit[5*q +: 5]);
    assign removed   = COUNT_WIDTH'(flush_removed[5*q +: 5]) + COUNT_WIDTH'(discard_accept[q]) + COUNT_WIDTH'(discard_d1[q]) + COUNT_WIDTH'(discard_d2[q]);
    assign base      = outstanding - removed;
    assign base_less = base - COUNT_WIDTH'(1);

    assign return_stay  = (limit > base) ? limit - base : '0;
    assign return_leave = (limit > base_less) ? limit - base_less : '0;

    assign count_stay     = base + return_stay;
    assign count_granted  = grant_kept[q] ? base_less + return_leave : count_stay;
    assign return_granted = grant_kept[q] ? return_leave : return_stay;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        outstanding         <= COUNT_WIDTH'(QUEUE_DEPTH);
        crd_count[5*q +: 5] <= '0;
      end
      else begin
        outstanding         <= grant_flushed[q] ? count_stay : count_granted;
        crd_count[5*q +: 5] <= 5'(grant_flushed[q] ? return_stay : return_granted);
      end
    end
  end

  // dispatch ready
  // It rises two cycles after the reset ends, and drops for the cycle after a flush.
  logic started;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started    <= 1'b0;
      disp_ready <= 1'b0;
    end
    else begin
      started    <= 1'b1;
      disp_ready <= started & ~fl_valid & flag_room;
    end
  end

endmodule
