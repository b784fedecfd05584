module isq_queue #(
  parameter int QUEUE_DEPTH = 16,
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // dispatch slot in D1: entry allocated and its tags loaded
  input  logic        allocate,
  input  logic [7:0]  allocate_src1_tag,
  input  logic [7:0]  allocate_src2_tag,
  input  logic [7:0]  allocate_dst_tag,
  input  logic        allocate_dst_valid,
  input  logic [20:0] allocate_flag_src_tag,
  input  logic [6:0]  allocate_flag_dst_tag,
  input  logic        allocate_flag_dst_valid,
  input  logic [1:0]  allocate_latency,
  input  logic [8:0]  allocate_rob_id,

  // dispatch slot in D2: entry made valid, payload written
  input  logic        write_valid,
  input  logic [1:0]  write_src_ready,
  input  logic [2:0]  write_flag_src_ready,
  input  logic [15:0] write_opcode,
  input  logic [63:0] write_imm,
  input  logic [7:0]  write_src1_tag,
  input  logic [7:0]  write_src2_tag,
  input  logic [7:0]  write_dst_tag,
  input  logic        write_dst_valid,
  input  logic [20:0] write_flag_src_tag,
  input  logic [2:0]  write_flag_src_used,
  input  logic [6:0]  write_flag_dst_tag,
  input  logic [2:0]  write_flag_write,
  input  logic [1:0]  write_latency,
  input  logic [8:0]  write_rob_id,
  input  logic [5:0]  write_ckpt_id,

  // broadcasts and load tags
  input  logic [3:0]  bcast_dst_valid,
  input  logic [31:0] bcast_dst_tag,
  input  logic [3:0]  bcast_flag_valid,
  input  logic [27:0] bcast_flag_tag,
  input  logic [3:0]  bcast_kill,
  input  logic [1:0]  ld_valid,
  input  logic [15:0] ld_tag,
  input  logic [1:0]  ld_cancel,
  input  logic        spec_wakeup,
  input  logic [2:0]  slot_busy,

  // flush
  input  logic        fl_valid,
  input  logic        fl_all,
  input  logic [8:0]  fl_rob_id,

  // selection
  // grant_kept and grant_insert leave the flush out, grant_flushed carries it
  output logic        grant_kept,
  output logic        grant_flushed,
  output logic [2:0]  grant_insert,
  output logic [1:0]  grant_load,
  output logic [7:0]  grant_dst_tag,
  output logic        grant_dst_valid,
  output logic [6:0]  grant_flag_tag,
  output logic        grant_flag_valid,
  output logic [8:0]  grant_rob_id,
  output logic        now_dst_valid,
  output logic        now_flag_valid,
  output logic        now_kill,
  output logic [4:0]  flush_removed,

  // issue port
  output logic        iss_valid,
  output logic [15:0] iss_opcode,
  output logic [63:0] iss_imm,
  output logic [7:0]  iss_src1_tag,
  output logic [7:0]  iss_src2_tag,
  output logic [7:0]  iss_dst_tag,
  output logic        iss_dst_valid,
  output logic [20:0] iss_flag_src_tag,
  output logic [2:0]  iss_flag_src_used,
  output logic [6:0]  iss_flag_dst_tag,
  output logic [2:0]  iss_flag_write,
  output logic [8:0]  iss_rob_id,
  output logic [5:0]  iss_ckpt_id,
  output logic [1:0]  iss_latency
);

  localparam int GROUPS = (QUEUE_DEPTH + 3) / 4;
  localparam int PADDED = 4 * GROUPS;

  // fields muxed by the select in two levels: destination tags and valids, latency-1
  // broadcast valids, the ready bits that each load cancel pattern would take away, and
  // the delay line stage that the micro-op enters
  localparam int FAST_DST        = 0;
  localparam int FAST_FLAG       = 8;
  localparam int FAST_DST_VALID  = 15;
  localparam int FAST_FLAG_VALID = 16;
  localparam int FAST_NOW_DST    = 17;
  localparam int FAST_NOW_FLAG   = 18;
  localparam int FAST_LOST       = 19;
  localparam int FAST_INSERT     = 22;
  localparam int FAST_LOAD       = 25;
  localparam int FAST_FIELDS     = 27;

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] allocate_select;
  logic [QUEUE_DEPTH-1:0] write_select;
  logic [QUEUE_DEPTH-1:0] request;
  logic [QUEUE_DEPTH-1:0] single_request;
  logic [QUEUE_DEPTH-1:0] slot_free;
  logic [QUEUE_DEPTH-1:0] flushed;
  logic [QUEUE_DEPTH-1:0] cancelled;
  logic [8:0][QUEUE_DEPTH-1:0] rob_id_plane;
  logic [FAST_FIELDS-1:0][PADDED-1:0] fast_plane;

  // keep[c] marks the entries that keep all their ready bits under the load cancel pattern c
  logic [3:0][QUEUE_DEPTH-1:0] keep;

  logic [PADDED-1:0]      local_oldest;
  logic [PADDED-1:0]      local_single;
  logic [GROUPS-1:0]      group_oldest;
  logic [GROUPS-1:0]      group_single;
  logic                   oldest_slot_free;
  logic [QUEUE_DEPTH-1:0] grant;

  // live broadcasts
  logic [3:0] live_dst;
  logic [3:0] live_flag;

  assign live_dst  = bcast_dst_valid & ~bcast_kill;
  assign live_flag = bcast_flag_valid & ~bcast_kill;

  // entry allocation in D1
  // The free vector is read at the start of D1, so an entry freed by a grant is never
  // written on the edge at which the read stage takes its old payload. The entry takes its
  // tags at the end of D1 and turns valid at the end of D2. While it waits in D2 its own
  // comparators already see the broadcasts, so no late wakeup has to be steered into it.
  logic [QUEUE_DEPTH-1:0] free_entries;
  logic [QUEUE_DEPTH-1:0] first_free;
  logic [INDEX_WIDTH-1:0] allocate_index;
  logic [INDEX_WIDTH-1:0] write_index;

  assign free_entries    = ~entry_valid & ~write_select;
  assign first_free      = free_entries & (~free_entries + QUEUE_DEPTH'(1));
  assign allocate_select = first_free & {QUEUE_DEPTH{allocate}};

  for (genvar b = 0; b < INDEX_WIDTH; b++) begin : g_allocate_index
    logic [QUEUE_DEPTH-1:0] index_mask;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_mask
      assign index_mask[i] = ((i >> b) & 1) == 1;
    end

    assign allocate_index[b] = |(first_free & index_mask);
  end

  always_ff @(posedge clk) begin
    if (allocate)
      write_index <= allocate_index;
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_write_select
    assign write_select[i] = write_valid && write_index == INDEX_WIDTH'(i);
  end

  // entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  src_tag [2];
    logic [20:0] flag_src_tag;
    logic [7:0]  dst_tag;
    logic        dst_valid;
    logic [6:0]  flag_dst_tag;
    logic        flag_dst_valid;
    logic [1:0]  latency;
    logic [8:0]  rob_id;

    logic        valid;
    logic [1:0]  src_ready;
    logic [1:0]  src_mark [2];
    logic [2:0]  flag_ready;

    logic [1:0]  src_ready_next;
    logic [1:0]  src_mark_next [2];
    logic [2:0]  flag_ready_next;
    logic [1:0]  lost_only0;
    logic [1:0]  lost_only1;
    logic [1:0]  lost_both;

    isq_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      src_tag[0]     <= allocate_src1_tag;
      src_tag[1]     <= allocate_src2_tag;
      flag_src_tag   <= allocate_flag_src_tag;
      dst_tag        <= allocate_dst_tag;
      dst_valid      <= allocate_dst_valid;
      flag_dst_tag   <= allocate_flag_dst_tag;
      flag_dst_valid <= allocate_flag_dst_valid;
      latency        <= allocate_latency;
      rob_id         <= allocate_rob_id;
    end

    // integer source wakeup
    // A load tag leaves a mark for its port. In the next cycle a marked source keeps its
    // ready bit only while a marked port is not cancelled, in either wakeup mode. In D2 the
    // dispatch pipeline adds what it caught in D0 and D1.
    for (genvar s = 0; s < 2; s++) begin : g_source
      logic [3:0] bcast_match;
      logic [1:0] load_match;
      logic       survive;
      logic       held;
      logic       firm;

      for (genvar p = 0; p < 4; p++) begin : g_port
        assign bcast_match[p] = live_dst[p] && src_tag[s] == bcast_dst_tag[8*p +: 8];
      end

      for (genvar j = 0; j < 2; j++) begin : g_load
        assign load_match[j] = ld_valid[j] && src_tag[s] == ld_tag[8*j +: 8];
      end

      assign survive           = |(src_mark[s] & ~ld_cancel);
      assign held              = (|src_mark[s]) ? survive : src_ready[s];
      assign firm              = held | (|bcast_match) | (write_select[i] & write_src_ready[s]);
      assign src_ready_next[s] = firm | (spec_wakeup & (|load_match));
      assign src_mark_next[s]  = load_match & {2{~firm}};

      assign lost_only0[s] = src_mark[s][0] & ~src_mark[s][1];
      assign lost_only1[s] = src_mark[s][1] & ~src_mark[s][0];
      assign lost_both[s]  = |src_mark[s];
    end

    // flag source wakeup
    for (genvar g = 0; g < 3; g++) begin : g_flag
      logic [3:0] flag_match;

      for (genvar p = 0; p < 4; p++) begin : g_port
        assign flag_match[p] = live_flag[p] && flag_src_tag[7*g +: 7] == bcast_flag_tag[7*p +: 7];
      end

      assign flag_ready_next[g] = flag_ready[g] | (|flag_match) | (write_select[i] & write_flag_src_ready[g]);
    end

    assign keep[0][i] = 1'b1;
    assign keep[1][i] = ~|lost_only0;
    assign keep[2][i] = ~|lost_only1;
    assign keep[3][i] = ~|lost_both;

    logic younger;

    isq_age_compare u_flush_compare (
      .rob_id       (rob_id),
      .flush_rob_id (fl_rob_id),
      .younger      (younger)
    );

    assign cancelled[i] = ~keep[ld_cancel][i];
    assign flushed[i]   = fl_valid & valid & (fl_all | younger);

    // The compare with fl_rob_id is the latest input of the valid bit, so the bit is formed
    // without it and kept as a wire, and the compare clears it last.
    (* keep *) logic valid_held;

    assign valid_held = write_select[i] ? ~fl_valid : valid & ~(grant[i] & ~cancelled[i]) & ~(fl_valid & fl_all);

    always_ff @(posedge clk) begin
      if (!reset_n)
        valid <= 1'b0;
      else
        valid <= valid_held & ~(fl_valid & ~write_select[i] & younger);
    end

    always_ff @(posedge clk) begin
      if (allocate_select[i]) begin
        src_ready   <= '0;
        src_mark[0] <= '0;
        src_mark[1] <= '0;
        flag_ready  <= '0;
      end
      else begin
        src_ready   <= src_ready_next;
        src_mark[0] <= src_mark_next[0];
        src_mark[1] <= src_mark_next[1];
        flag_ready  <= flag_ready_next;
      end
    end

    // request and broadcast slot
    assign request[i]        = valid & (&src_ready) & (&flag_ready);
    assign single_request[i] = request[i] & (latency == 2'd0) & ~slot_busy[0];

    always_comb begin
      case (latency)
        2'd0:    slot_free[i] = ~slot_busy[0];
        2'd1:    slot_free[i] = ~slot_busy[1];
        2'd2:    slot_free[i] = ~slot_busy[2];
        default: slot_free[i] = 1'b1;
      endcase
    end

    assign entry_valid[i] = valid;

    for (genvar b = 0; b < 8; b++) begin : g_dst_bit
      assign fast_plane[FAST_DST + b][i] = dst_tag[b];
    end

    for (genvar b = 0; b < 7; b++) begin : g_flag_bit
      assign fast_plane[FAST_FLAG + b][i] = flag_dst_tag[b];
    end

    assign fast_plane[FAST_DST_VALID][i]  = dst_valid;
    assign fast_plane[FAST_FLAG_VALID][i] = flag_dst_valid;
    assign fast_plane[FAST_NOW_DST][i]    = dst_valid & (latency == 2'd0);
    assign fast_plane[FAST_NOW_FLAG][i]   = flag_dst_valid & (latency == 2'd0);
    assign fast_plane[FAST_LOST][i]       = (|lost_only0) & (latency == 2'd0);
    assign fast_plane[FAST_LOST + 1][i]   = (|lost_only1) & (latency == 2'd0);
    assign fast_plane[FAST_LOST + 2][i]   = (|lost_both) & (latency == 2'd0);

    for (genvar k = 0; k < 3; k++) begin : g_stage
      assign fast_plane[FAST_INSERT + k][i] = (dst_valid | flag_dst_valid) && latency == 2'(k + 1);
    end

    for (genvar k = 0; k < 2; k++) begin : g_load
      assign fast_plane[FAST_LOAD + k][i] = latency == 2'(k + 1);
    end

    for (genvar b = 0; b < 9; b++) begin : g_rob_bit
      assign rob_id_plane[b][i] = rob_id[b];
    end
  end

  for (genvar f = 0; f < FAST_FIELDS; f++) begin : g_fast_pad
    if (PADDED > QUEUE_DEPTH) begin : g_pad
      assign fast_plane[f][PADDED-1:QUEUE_DEPTH] = '0;
    end
  end

  // select
  isq_age_select #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_select (
    .clk              (clk),
    .allocate         (allocate),
    .allocate_index   (allocate_index),
    .request          (request),
    .single_request   (single_request),
    .slot_free        (slot_free),
    .local_oldest     (local_oldest),
    .local_single     (local_single),
    .group_oldest     (group_oldest),
    .group_single     (group_single),
    .oldest_slot_free (oldest_slot_free),
    .grant            (grant)
  );

  // broadcast fields of the granted micro-op
  // Both candidates go through the two-level mux, and the slot rule picks one last.
  logic [FAST_FIELDS-1:0] fast_oldest;
  logic [FAST_FIELDS-1:0] fast_single;
  logic [FAST_FIELDS-1:0] fast_granted;

  for (genvar f = 0; f < FAST_FIELDS; f++) begin : g_fast_mux
    logic [GROUPS-1:0] level_oldest;
    logic [GROUPS-1:0] level_single;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign level_oldest[g] = |(local_oldest[4*g +: 4] & fast_plane[f][4*g +: 4]);
      assign level_single[g] = |(local_single[4*g +: 4] & fast_plane[f][4*g +: 4]);
    end

    assign fast_oldest[f] = |(group_oldest & level_oldest);
    assign fast_single[f] = |(group_single & level_single);
  end

  assign fast_granted   = oldest_slot_free ? fast_oldest : fast_single;
  assign grant_dst_tag    = fast_granted[FAST_DST +: 8];
  assign grant_flag_tag   = fast_granted[FAST_FLAG +: 7];
  assign grant_dst_valid  = fast_granted[FAST_DST_VALID];
  assign grant_flag_valid = fast_granted[FAST_FLAG_VALID];
  assign now_dst_valid    = fast_granted[FAST_NOW_DST];
  assign now_flag_valid   = fast_granted[FAST_NOW_FLAG];

  // a cancelled latency-1 grant kills its own broadcast at the receivers
  always_comb begin
    case (ld_cancel)
      2'b01:   now_kill = fast_granted[FAST_LOST];
      2'b10:   now_kill = fast_granted[FAST_LOST + 1];
      2'b11:   now_kill = fast_granted[FAST_LOST + 2];
      default: now_kill = 1'b0;
    endcase
  end

  // granted micro-op
  // A stage loads the data of any grant of its latency, and it is taken only by a grant
  // that neither a load cancel nor the flush removes.
  logic                   grant_valid;
  logic [INDEX_WIDTH-1:0] grant_index;

  for (genvar b = 0; b < 9; b++) begin : g_grant_rob
    assign grant_rob_id[b] = |(grant & rob_id_plane[b]);
  end

  assign grant_kept    = |(grant & keep[ld_cancel]);
  assign grant_insert  = fast_granted[FAST_INSERT +: 3] & {3{grant_kept}};
  assign grant_load    = fast_granted[FAST_LOAD +: 2];
  assign grant_valid   = grant_kept & ~grant_flushed;

  // flush of the grant
  // The grant is one-hot and its ID is muxed long before fl_rob_id has crossed the block, so
  // one compare of that ID replaces a compare per entry and the OR over the grant. The result
  // leaves the queue apart from grant_kept, and the receivers apply it last at their registers.
  logic grant_younger;

  isq_age_compare u_grant_compare (
    .rob_id       (grant_rob_id),
    .flush_rob_id (fl_rob_id),
    .younger      (grant_younger)
  );

  assign grant_flushed = fl_valid & (|grant) & (fl_all | grant_younger);

  for (genvar b = 0; b < INDEX_WIDTH; b++) begin : g_grant_index
    logic [QUEUE_DEPTH-1:0] index_mask;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_mask
      assign index_mask[i] = ((i >> b) & 1) == 1;
    end

    assign grant_index[b] = |(grant & index_mask);
  end

  // entries removed by a flush, counted in the next cycle
  logic [QUEUE_DEPTH-1:0] flushed_entries;

  always_ff @(posedge clk) begin
    if (!reset_n)
      flushed_entries <= '0;
    else
      flushed_entries <= flushed;
  end

  always_comb begin
    flush_removed = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      flush_removed = flush_removed + 5'(flushed_entries[i]);
  end

  // read stage
  logic                   read_valid;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [8:0]             read_rob_id;
  logic                   read_flushed;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= grant_valid;
  end

  always_ff @(posedge clk) begin
    read_index  <= grant_index;
    read_rob_id <= grant_rob_id;
  end

  logic read_younger;

  isq_age_compare u_read_compare (
    .rob_id       (read_rob_id),
    .flush_rob_id (fl_rob_id),
    .younger      (read_younger)
  );

  assign read_flushed = fl_valid & (fl_all | read_younger);

  // issue stage
  logic       issue_valid;
  logic [8:0] issue_rob_id;
  logic       issue_flushed;
  logic       issue_load;

  always_ff @(posedge clk) begin
    if (!reset_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= read_valid & ~read_flushed;
  end

  always_ff @(posedge clk) begin
    issue_rob_id <= read_rob_id;
  end

  logic issue_younger;

  isq_age_compare u_issue_compare (
    .rob_id       (issue_rob_id),
    .flush_rob_id (fl_rob_id),
    .younger      (issue_younger)
  );

  assign issue_flushed = fl_valid & (fl_all | issue_younger);
  assign issue_load    = issue_valid & ~issue_flushed;

  // payload memory, one 184-bit word per entry
  logic [183:0] write_word;
  logic [183:0] read_word;
  logic [4:0]   write_address;
  logic [4:0]   read_address;

  assign write_word = {
    28'd0,
    write_latency,
    write_ckpt_id,
    write_rob_id,
    write_flag_write,
    write_flag_dst_tag,
    write_flag_src_used,
    write_flag_src_tag,
    write_dst_valid,
    write_dst_tag,
    write_src2_tag,
    write_src1_tag,
    write_imm,
    write_opcode
  };

  assign write_address = 5'(write_index);
  assign read_address  = 5'(read_index);

  isq_payload_ram u_payload0 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_word[45:0]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word[45:0])
  );

  isq_payload_ram u_payload1 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_word[91:46]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word[91:46])
  );

  isq_payload_ram u_payload2 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_word[137:92]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word[137:92])
  );

  isq_payload_ram u_payload3 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_word[183:138]),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word[183:138])
  );

  // issue registers
  // The bank loads only for a micro-op that appears, so the fields hold while iss_valid is
  // low. The gate also opens in reset to clear them.
  logic issue_clk;

  isq_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      iss_valid <= 1'b0;
    else
      iss_valid <= issue_load;
  end

  always_ff @(posedge issue_clk) begin
    if (!reset_n) begin
      iss_opcode        <= '0;
      iss_imm           <= '0;
      iss_src1_tag      <= '0;
      iss_src2_tag      <= '0;
      iss_dst_tag       <= '0;
      iss_dst_valid     <= 1'b0;
      iss_flag_src_tag  <= '0;
      iss_flag_src_used <= '0;
      iss_flag_dst_tag  <= '0;
      iss_flag_write    <= '0;
      iss_rob_id        <= '0;
      iss_ckpt_id       <= '0;
      iss_latency       <= '0;
    end
    else begin
      iss_opcode        <= read_word[15:0];
      iss_imm           <= read_word[79:16];
      iss_src1_tag      <= read_word[87:80];
      iss_src2_tag      <= read_word[95:88];
      iss_dst_tag       <= read_word[103:96];
      iss_dst_valid     <= read_word[104];
      iss_flag_src_tag  <= read_word[125:105];
      iss_flag_src_used <= read_word[128:126];
      iss_flag_dst_tag  <= read_word[135:129];
      iss_flag_write    <= read_word[138:136];
      iss_rob_id        <= read_word[147:139];
      iss_ckpt_id       <= read_word[153:148];
      iss_latency       <= read_word[155:154];
    end
  end

endmodule
