module isq_wakeup (
  input  logic        clk,
  input  logic        reset_n,

  // granted micro-op of each queue
  input  logic [11:0] grant_insert,
  input  logic [3:0]  grant_flushed,
  input  logic [7:0]  grant_load,
  input  logic [31:0] grant_dst_tag,
  input  logic [3:0]  grant_dst_valid,
  input  logic [27:0] grant_flag_tag,
  input  logic [3:0]  grant_flag_valid,
  input  logic [35:0] grant_rob_id,
  input  logic [3:0]  now_dst_valid,
  input  logic [3:0]  now_flag_valid,
  input  logic [3:0]  now_kill,

  // flush
  input  logic        fl_valid,
  input  logic        fl_all,
  input  logic [8:0]  fl_rob_id,

  // broadcast slots taken in this cycle and the next two, per port
  output logic [11:0] slot_busy,

  // broadcast buses
  // A receiver takes a broadcast only while its kill is low. The flag valid for rename has
  // the kill applied already.
  output logic [3:0]  bcast_dst_valid,
  output logic [31:0] bcast_dst_tag,
  output logic [3:0]  bcast_flag_valid,
  output logic [27:0] bcast_flag_tag,
  output logic [3:0]  bcast_kill,
  output logic [35:0] bcast_rob_id,
  output logic [3:0]  rename_flag_valid
);

  for (genvar p = 0; p < 4; p++) begin : g_port
    // delay line
    // Stage k holds the broadcast due k cycles from now. Only a micro-op that broadcasts
    // something takes a stage, and select keeps two micro-ops out of one stage, so a stage
    // can load the data of any grant of its latency and let the valid bits decide.
    logic [2:0] taken;
    logic [2:0] dst_valid;
    logic [2:0] flag_valid;
    logic [7:0] dst_tag [3];
    logic [6:0] flag_tag [3];
    logic [8:0] rob_id [3];

    logic [2:0] insert;
    logic [1:0] load;
    logic [2:1] shift_keep;

    assign insert = grant_insert[3*p +: 3];
    assign load   = grant_load[2*p +: 2];

    for (genvar k = 1; k < 3; k++) begin : g_keep
      logic younger;

      isq_age_compare u_flush_compare (
        .rob_id       (rob_id[k]),
        .flush_rob_id (fl_rob_id),
        .younger      (younger)
      );

      assign shift_keep[k] = taken[k] & ~(fl_valid & (fl_all | younger));
    end

    // a grant that the flush removes takes no stage, and that choice is made last
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        taken      <= '0;
        dst_valid  <= '0;
        flag_valid <= '0;
      end
      else if (grant_flushed[p]) begin
        taken[0]      <= shift_keep[1];
        dst_valid[0]  <= shift_keep[1] & dst_valid[1];
        flag_valid[0] <= shift_keep[1] & flag_valid[1];
        taken[1]      <= shift_keep[2];
        dst_valid[1]  <= shift_keep[2] & dst_valid[2];
        flag_valid[1] <= shift_keep[2] & flag_valid[2];
        taken[2]      <= 1'b0;
        dst_valid[2]  <= 1'b0;
        flag_valid[2] <= 1'b0;
      end
      else begin
        taken[0]      <= insert[0] | shift_keep[1];
        dst_valid[0]  <= insert[0] ? grant_dst_valid[p] : shift_keep[1] & dst_valid[1];
        flag_valid[0] <= insert[0] ? grant_flag_valid[p] : shift_keep[1] & flag_valid[1];
        taken[1]      <= insert[1] | shift_keep[2];
        dst_valid[1]  <= insert[1] ? grant_dst_valid[p] : shift_keep[2] & dst_valid[2];
        flag_valid[1] <= insert[1] ? grant_flag_valid[p] : shift_keep[2] & flag_valid[2];
        taken[2]      <= insert[2];
        dst_valid[2]  <= insert[2] & grant_dst_valid[p];
        flag_valid[2] <= insert[2] & grant_flag_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      dst_tag[0]  <= load[0] ? grant_dst_tag[8*p +: 8] : dst_tag[1];
      flag_tag[0] <= load[0] ? grant_flag_tag[7*p +: 7] : flag_tag[1];
      rob_id[0]   <= load[0] ? grant_rob_id[9*p +: 9] : rob_id[1];
      dst_tag[1]  <= load[1] ? grant_dst_tag[8*p +: 8] : dst_tag[2];
      flag_tag[1] <= load[1] ? grant_flag_tag[7*p +: 7] : flag_tag[2];
      rob_id[1]   <= load[1] ? grant_rob_id[9*p +: 9] : rob_id[2];
      dst_tag[2]  <= grant_dst_tag[8*p +: 8];
      flag_tag[2] <= grant_flag_tag[7*p +: 7];
      rob_id[2]   <= grant_rob_id[9*p +: 9];
    end

    assign slot_busy[3*p +: 3] = taken;

    // bus
    // Select grants a latency-1 micro-op only when stage 0 is free, so the two never meet.
    assign bcast_dst_valid[p]       = now_dst_valid[p] | dst_valid[0];
    assign bcast_flag_valid[p]      = now_flag_valid[p] | flag_valid[0];
    assign bcast_kill[p]            = now_kill[p];
    assign bcast_dst_tag[8*p +: 8]  = taken[0] ? dst_tag[0] : grant_dst_tag[8*p +: 8];
    assign bcast_flag_tag[7*p +: 7] = taken[0] ? flag_tag[0] : grant_flag_tag[7*p +: 7];
    assign bcast_rob_id[9*p +: 9]   = taken[0] ? rob_id[0] : grant_rob_id[9*p +: 9];
    assign rename_flag_valid[p]     = bcast_flag_valid[p] & ~now_kill[p];
  end

endmodule
