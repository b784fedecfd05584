`timescale 1ns/1ps

module x_check_tb;

  localparam real PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_DELAY = 3.37;
  // both resets are held together across this many ring clock edges at power-up
  localparam int  POWER_UP_RING_EDGES = 6;
  // outputs are judged from this many clock edges after a reset is asserted
  localparam int  RESET_ACT_EDGES = 2;
  localparam int  IDLE_CYCLES = 300;
  // rename starts with the default limit of each queue, the queue depth of the design
  localparam int  DEPTH = 17;
  localparam int  TRAFFIC_CYCLES = 400;
  localparam int  DRAIN_CYCLES = 200;
  localparam int  FIRST_LOAD_TAG = 128;
  localparam int  IN_FLIGHT_LIMIT = 200;
  localparam int  SHOWN_ERRORS = 20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0]   disp_valid = '0;
  logic [63:0]  disp_opcode = '0;
  logic [255:0] disp_imm = '0;
  logic [31:0]  disp_src1_tag = '0;
  logic [31:0]  disp_src2_tag = '0;
  logic [3:0]   disp_src1_ready = '0;
  logic [3:0]   disp_src2_ready = '0;
  logic [31:0]  disp_dst_tag = '0;
  logic [3:0]   disp_dst_valid = '0;
  logic [11:0]  disp_flag_read = '0;
  logic [11:0]  disp_flag_write = '0;
  logic [7:0]   disp_latency = '0;
  logic [35:0]  disp_rob_id = '0;
  logic [23:0]  disp_ckpt_id = '0;
  logic [3:0]   disp_ckpt_take = '0;
  wire          disp_ready;
  wire  [19:0]  crd_count;

  wire  [3:0]   iss_valid;
  wire  [63:0]  iss_opcode;
  wire  [255:0] iss_imm;
  wire  [31:0]  iss_src1_tag;
  wire  [31:0]  iss_src2_tag;
  wire  [31:0]  iss_dst_tag;
  wire  [3:0]   iss_dst_valid;
  wire  [83:0]  iss_flag_src_tag;
  wire  [11:0]  iss_flag_src_used;
  wire  [27:0]  iss_flag_dst_tag;
  wire  [11:0]  iss_flag_write;
  wire  [35:0]  iss_rob_id;
  wire  [23:0]  iss_ckpt_id;
  wire  [7:0]   iss_latency;

  logic [1:0]   ld_valid = '0;
  logic [15:0]  ld_tag = '0;
  logic [1:0]   ld_cancel = '0;
  logic         fl_valid = 1'b0;
  logic         fl_all = 1'b0;
  logic [8:0]   fl_rob_id = '0;
  logic [5:0]   fl_ckpt_id = '0;
  logic [3:0]   rt_valid = '0;
  logic [11:0]  rt_flag_write = '0;
  logic [27:0]  rt_flag_tag = '0;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [7:0]   ring_in_addr = '0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire  [7:0]   ring_out_addr;
  wire  [15:0]  ring_out_data;

  isq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (),
    .disp_valid        (disp_valid),
    .disp_opcode       (disp_opcode),
    .disp_imm          (disp_imm),
    .disp_src1_tag     (disp_src1_tag),
    .disp_src2_tag     (disp_src2_tag),
    .disp_src1_ready   (disp_src1_ready),
    .disp_src2_ready   (disp_src2_ready),
    .disp_dst_tag      (disp_dst_tag),
    .disp_dst_valid    (disp_dst_valid),
    .disp_flag_read    (disp_flag_read),
    .disp_flag_write   (disp_flag_write),
    .disp_latency      (disp_latency),
    .disp_rob_id       (disp_rob_id),
    .disp_ckpt_id      (disp_ckpt_id),
    .disp_ckpt_take    (disp_ckpt_take),
    .disp_ready        (disp_ready),
    .crd_count         (crd_count),
    .iss_valid         (iss_valid),
    .iss_opcode        (iss_opcode),
    .iss_imm           (iss_imm),
    .iss_src1_tag      (iss_src1_tag),
    .iss_src2_tag      (iss_src2_tag),
    .iss_dst_tag       (iss_dst_tag),
    .iss_dst_valid     (iss_dst_valid),
    .iss_flag_src_tag  (iss_flag_src_tag),
    .iss_flag_src_used (iss_flag_src_used),
    .iss_flag_dst_tag  (iss_flag_dst_tag),
    .iss_flag_write    (iss_flag_write),
    .iss_rob_id        (iss_rob_id),
    .iss_ckpt_id       (iss_ckpt_id),
    .iss_latency       (iss_latency),
    .ld_valid          (ld_valid),
    .ld_tag            (ld_tag),
    .ld_cancel         (ld_cancel),
    .fl_valid          (fl_valid),
    .fl_all            (fl_all),
    .fl_rob_id         (fl_rob_id),
    .fl_ckpt_id        (fl_ckpt_id),
    .rt_valid          (rt_valid),
    .rt_flag_write     (rt_flag_write),
    .rt_flag_tag       (rt_flag_tag),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_in_ready     (ring_in_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .ring_out_ready    (1'b1)
  );

  // clocks
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_DELAY);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // micro-ops in flight, oldest first
  typedef struct {
    logic [8:0] rob;
    int         queue;
    int         latency;
    logic [2:0] flag_write;
    logic [6:0] flag_dst;
    bit         dst_valid;
    logic [7:0] dst;
    bit         branch;
    int         ckpt;
    int         issued;
  } uop_t;

  typedef struct {
    logic [8:0] rob;
    logic [7:0] tag;
    int         port;
    int         present;
    bit         cancel;
    bit         shown;
  } load_t;

  uop_t   uops [$];
  load_t  loads [$];
  int     credits [4];
  int     cycle;
  logic [8:0] next_rob;
  int     next_dst;
  int     next_load_tag;
  bit     ckpt_busy [64];
  bit     traffic_on;
  int     flush_at;
  int     full_flush_at;
  bit     flushed_last;
  logic [1:0] cancel_next;

  // checking
  bit     core_judged;
  bit     ring_judged;
  int     core_samples;
  int     ring_samples;
  int     unknowns;
  int     stat_accepted;
  int     stat_issued;
  int     stat_retired;
  int     stat_loads;
  int     stat_cancels;
  int     stat_flushes;
  int     stat_ring_packets;
  int     stat_ring_out;
  int     stray_issues;

  function automatic void report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= SHOWN_ERRORS)
      $error("X CHECK: %s is unknown at %0.3f ns (cycle %0d): 'h%s", name, $realtime, cycle, value);
  endfunction

  task automatic judge_core();
    core_samples++;
    if ($isunknown(disp_ready))        report_unknown("disp_ready", $sformatf("%h", disp_ready));
    if ($isunknown(crd_count))         report_unknown("crd_count", $sformatf("%h", crd_count));
    if ($isunknown(iss_valid))         report_unknown("iss_valid", $sformatf("%h", iss_valid));
    if ($isunknown(iss_opcode))        report_unknown("iss_opcode", $sformatf("%h", iss_opcode));
    if ($isunknown(iss_imm))           report_unknown("iss_imm", $sformatf("%h", iss_imm));
    if ($isunknown(iss_src1_tag))      report_unknown("iss_src1_tag", $sformatf("%h", iss_src1_tag));
    if ($isunknown(iss_src2_tag))      report_unknown("iss_src2_tag", $sformatf("%h", iss_src2_tag));
    if ($isunknown(iss_dst_tag))       report_unknown("iss_dst_tag", $sformatf("%h", iss_dst_tag));
    if ($isunknown(iss_dst_valid))     report_unknown("iss_dst_valid", $sformatf("%h", iss_dst_valid));
    if ($isunknown(iss_flag_src_tag))  report_unknown("iss_flag_src_tag", $sformatf("%h", iss_flag_src_tag));
    if ($isunknown(iss_flag_src_used)) report_unknown("iss_flag_src_used", $sformatf("%h", iss_flag_src_used));
    if ($isunknown(iss_flag_dst_tag))  report_unknown("iss_flag_dst_tag", $sformatf("%h", iss_flag_dst_tag));
    if ($isunknown(iss_flag_write))    report_unknown("iss_flag_write", $sformatf("%h", iss_flag_write));
    if ($isunknown(iss_rob_id))        report_unknown("iss_rob_id", $sformatf("%h", iss_rob_id));
    if ($isunknown(iss_ckpt_id))       report_unknown("iss_ckpt_id", $sformatf("%h", iss_ckpt_id));
    if ($isunknown(iss_latency))       report_unknown("iss_latency", $sformatf("%h", iss_latency));
  endtask

  task automatic judge_ring();
    ring_samples++;
    if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%h", ring_out_valid));
    if ($isunknown(ring_out_write)) report_unknown("ring_out_write", $sformatf("%h", ring_out_write));
    if ($isunknown(ring_out_addr))  report_unknown("ring_out_addr", $sformatf("%h", ring_out_addr));
    if ($isunknown(ring_out_data))  report_unknown("ring_out_data", $sformatf("%h", ring_out_data));
    if ($isunknown(ring_in_ready))  report_unknown("ring_in_ready", $sformatf("%h", ring_in_ready));
  endtask

  // judged at the falling edges, half a period after the registers behind the outputs load
  always @(negedge clk) begin
    if (core_judged)
      judge_core();
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      judge_ring();
      if (ring_out_valid === 1'b1)
        stat_ring_out++;
    end
  end

  // power-up: both resets asserted together from time 0
  initial begin
    repeat (RESET_ACT_EDGES) @(posedge clk);
    core_judged = 1'b1;
  end

  initial begin
    repeat (RESET_ACT_EDGES) @(posedge ring_clk);
    ring_judged = 1'b1;
  end

  // stimulus helpers

  function automatic bit younger(logic [8:0] a, logic [8:0] b);
    return (a[8] != b[8]) ? (a[7:0] < b[7:0]) : (a[7:0] > b[7:0]);
  endfunction

  function automatic int free_ckpt();
    for (int i = 0; i < 64; i++)
      if (!ckpt_busy[i])
        return i;
    return -1;
  endfunction

  function automatic bit dst_busy(logic [7:0] tag);
    foreach (uops[i])
      if (uops[i].dst_valid && uops[i].dst == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  // a source: ready and architectural, the destination of an older ALU micro-op, or a load tag
  task automatic pick_source(output logic [7:0] tag, output logic ready);
    int choice;
    choice = $urandom_range(0, 9);
    tag = 8'($urandom_range(0, 127));
    ready = 1'b1;
    for (int tries = 0; tries < 256 && dst_busy(tag); tries++)
      tag = 8'($urandom_range(0, 127));
    if (choice < 3 && uops.size() > 0) begin
      int producer;
      producer = $urandom_range(0, uops.size() - 1);
      if (uops[producer].dst_valid) begin
        tag = uops[producer].dst;
        ready = (uops[producer].issued >= 0 && uops[producer].issued < cycle);
      end
    end else if (choice < 5) begin
      foreach (loads[i]) begin
        if (!loads[i].shown) begin
          tag = loads[i].tag;
          ready = 1'b0;
          break;
        end
      end
    end
  endtask

  task automatic new_load();
    load_t load;
    load.rob = next_rob;
    next_rob++;
    load.tag = 8'(FIRST_LOAD_TAG + next_load_tag);
    next_load_tag = (next_load_tag + 1) % 128;
    load.port = $urandom_range(0, 1);
    load.present = cycle + $urandom_range(2, 12);
    load.cancel = ($urandom_range(0, 3) == 0);
    load.shown = 1'b0;
    loads.push_back(load);
  endtask

  task automatic drive_group();
    bit branch_taken;
    disp_valid = '0;
    disp_ckpt_take = '0;
    if (!traffic_on || disp_ready !== 1'b1 || cycle == flush_at || cycle == full_flush_at)
      return;
    // the core keeps fewer than 256 micro-ops in flight
    if (uops.size() + loads.size() > IN_FLIGHT_LIMIT)
      return;
    if ($urandom_range(0, 3) == 0)
      new_load();
    branch_taken = 1'b0;
    for (int k = 0; k < 4; k++) begin
      uop_t u;
      logic [7:0] tag;
      logic ready;
      if (credits[k] == 0 || $urandom_range(0, 9) < 3)
        continue;
      credits[k]--;
      u.rob = next_rob;
      next_rob++;
      u.queue = k;
      u.latency = $urandom_range(0, 3);
      u.flag_write = ($urandom_range(0, 2) == 0) ? 3'($urandom_range(1, 7)) : 3'b000;
      u.flag_dst = '0;
      u.dst_valid = ($urandom_range(0, 4) != 0);
      for (int tries = 0; tries < 127 && dst_busy(8'(next_dst)); tries++)
        next_dst = (next_dst % 127) + 1;
      if (dst_busy(8'(next_dst)))
        u.dst_valid = 1'b0;
      u.dst = 8'(next_dst);
      if (u.dst_valid)
        next_dst = (next_dst % 127) + 1;
      u.branch = 1'b0;
      u.ckpt = 0;
      if (!branch_taken && $urandom_range(0, 5) == 0 && free_ckpt() >= 0) begin
        u.branch = 1'b1;
        u.ckpt = free_ckpt();
        ckpt_busy[u.ckpt] = 1'b1;
        branch_taken = 1'b1;
      end
      u.issued = -1;

      disp_valid[k] = 1'b1;
      disp_opcode[16*k +: 16] = 16'($urandom);
      disp_imm[64*k +: 64] = {$urandom, $urandom};
      pick_source(tag, ready);
      disp_src1_tag[8*k +: 8] = tag;
      disp_src1_ready[k] = ready;
      pick_source(tag, ready);
      disp_src2_tag[8*k +: 8] = tag;
      disp_src2_ready[k] = ready;
      disp_dst_tag[8*k +: 8] = u.dst;
      disp_dst_valid[k] = u.dst_valid;
      disp_flag_read[3*k +: 3] = 3'($urandom_range(0, 7));
      disp_flag_write[3*k +: 3] = u.flag_write;
      disp_latency[2*k +: 2] = 2'(u.latency);
      disp_rob_id[9*k +: 9] = u.rob;
      disp_ckpt_id[6*k +: 6] = 6'(u.ckpt);
      disp_ckpt_take[k] = u.branch;
      uops.push_back(u);
      stat_accepted++;
    end
  endtask

  task automatic observe_issue();
    for (int k = 0; k < 4; k++) begin
      bit found;
      if (iss_valid[k] !== 1'b1)
        continue;
      stat_issued++;
      found = 1'b0;
      foreach (uops[i]) begin
        if (uops[i].queue == k && uops[i].rob == iss_rob_id[9*k +: 9] && uops[i].issued < 0) begin
          uops[i].issued = cycle;
          uops[i].flag_dst = iss_flag_dst_tag[7*k +: 7];
          found = 1'b1;
          break;
        end
      end
      if (!found)
        stray_issues++;
    end
  endtask

  // a cancelled tag is replayed later; its cancel goes out in the next cycle
  task automatic drive_loads();
    ld_valid = '0;
    ld_cancel = cancel_next;
    stat_cancels += $countones(cancel_next);
    cancel_next = '0;
    foreach (loads[i]) begin
      int j;
      j = loads[i].port;
      if (loads[i].shown || loads[i].present > cycle || ld_valid[j])
        continue;
      ld_valid[j] = 1'b1;
      ld_tag[8*j +: 8] = loads[i].tag;
      stat_loads++;
      if (loads[i].cancel) begin
        loads[i].cancel = 1'b0;
        loads[i].present = cycle + $urandom_range(3, 8);
        cancel_next[j] = 1'b1;
      end else begin
        loads[i].shown = 1'b1;
      end
    end
    while (loads.size() > 0 && loads[0].shown)
      void'(loads.pop_front());
  endtask

  task automatic drive_retire();
    int count;
    rt_valid = '0;
    rt_flag_write = '0;
    rt_flag_tag = '0;
    if (cycle == flush_at || cycle == full_flush_at || flushed_last)
      return;
    count = 0;
    while (count < 4 && uops.size() > 0 && uops[0].issued >= 0 && cycle >= uops[0].issued + uops[0].latency + 1) begin
      uop_t u;
      u = uops.pop_front();
      rt_valid[count] = 1'b1;
      rt_flag_write[3*count +: 3] = u.flag_write;
      rt_flag_tag[7*count +: 7] = u.flag_dst;
      if (u.branch)
        ckpt_busy[u.ckpt] = 1'b0;
      count++;
      stat_retired++;
    end
  endtask

  // a flush names a branch that has issued and not retired, and removes everything younger
  task automatic drive_flush();
    fl_valid = 1'b0;
    fl_all = 1'b0;
    fl_rob_id = '0;
    fl_ckpt_id = '0;
    flushed_last = 1'b0;
    if (cycle == flush_at) begin
      int branch;
      branch = -1;
      foreach (uops[i])
        if (uops[i].branch && uops[i].issued >= 0)
          branch = i;
      if (branch < 0) begin
        flush_at++;
        return;
      end
      fl_valid = 1'b1;
      fl_rob_id = uops[branch].rob;
      fl_ckpt_id = 6'(uops[branch].ckpt);
      for (int i = uops.size() - 1; i > branch; i--) begin
        if (uops[i].branch)
          ckpt_busy[uops[i].ckpt] = 1'b0;
        uops.delete(i);
      end
      for (int i = loads.size() - 1; i >= 0; i--)
        if (younger(loads[i].rob, fl_rob_id))
          loads.delete(i);
      next_rob = fl_rob_id + 1;
      flushed_last = 1'b1;
      stat_flushes++;
    end else if (cycle == full_flush_at) begin
      fl_valid = 1'b1;
      fl_all = 1'b1;
      uops.delete();
      loads.delete();
      foreach (ckpt_busy[i])
        ckpt_busy[i] = 1'b0;
      flushed_last = 1'b1;
      stat_flushes++;
    end
  endtask

  // ring packets: a limit write, a read of it, a pass-through read and the limit put back
  task automatic ring_packet(bit write, logic [7:0] address, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = address;
    ring_in_data = data;
    // ready comes from registers, so its value half a period ahead of the edge holds at the edge
    while (ring_in_ready !== 1'b1)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    stat_ring_packets++;
  endtask

  // core cycle: outputs of this cycle are read at the falling edge, inputs for it are driven there
  task automatic core_cycle();
    @(negedge clk);
    cycle++;
    for (int k = 0; k < 4; k++)
      if (crd_count[5*k +: 5] !== 'x)
        credits[k] += int'(crd_count[5*k +: 5]);
    observe_issue();
    drive_retire();
    drive_flush();
    drive_loads();
    drive_group();
  endtask

  initial begin
    int seed;
    int depth;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycle = 0;
    next_rob = 9'd0;
    next_dst = 1;
    next_load_tag = 0;
    cancel_next = '0;
    traffic_on = 1'b0;
    flush_at = -1;
    full_flush_at = -1;

    for (int k = 0; k < 4; k++)
      credits[k] = DEPTH;

    repeat (POWER_UP_RING_EDGES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %0.3f ns after %0d ring clock edges", $realtime, POWER_UP_RING_EDGES);

    repeat (IDLE_CYCLES) core_cycle();
    $display("idle: %0d cycles, credits %0d %0d %0d %0d", IDLE_CYCLES, credits[0], credits[1], credits[2],
             credits[3]);

    // an idle queue returns nothing after reset, so rename still holds the default limit
    depth = credits[1];
    if (depth != DEPTH)
      $fatal(1, "X CHECK FAIL: queue 1 holds %0d credits after reset, not %0d", depth, DEPTH);
    fork
      begin
        ring_packet(1'b1, 8'h41, 16'd6);
        ring_packet(1'b0, 8'h41, 16'd0);
        ring_packet(1'b0, 8'h17, 16'h5a5a);
        ring_packet(1'b1, 8'h44, 16'd0);
        repeat (10) @(negedge ring_clk);
        ring_packet(1'b1, 8'h44, 16'd1);
        ring_packet(1'b1, 8'h41, 16'd31);
        ring_packet(1'b1, 8'h41, 16'(depth));
      end
    join_none

    traffic_on = 1'b1;
    flush_at = cycle + TRAFFIC_CYCLES / 2;
    full_flush_at = cycle + TRAFFIC_CYCLES - 20;
    repeat (TRAFFIC_CYCLES) core_cycle();
    traffic_on = 1'b0;
    repeat (DRAIN_CYCLES) core_cycle();

    $display("traffic: %0d accepted, %0d issued, %0d retired, %0d load tags, %0d cancels, %0d flushes",
             stat_accepted, stat_issued, stat_retired, stat_loads, stat_cancels, stat_flushes);
    $display("ring: %0d packets in, %0d out", stat_ring_packets, stat_ring_out);
    $display("judged: %0d core samples, %0d ring samples, %0d unknown", core_samples, ring_samples, unknowns);

    if (unknowns > 0)
      $fatal(1, "X CHECK FAIL: %0d unknown output values", unknowns);
    if (stray_issues > 0)
      $fatal(1, "X CHECK FAIL: %0d issues of micro-ops the testbench does not hold", stray_issues);
    // a run that moved no traffic has judged nothing worth judging
    if (stat_accepted < 100 || stat_issued < 100 || stat_retired < 50 || stat_flushes < 2 || stat_cancels < 1)
      $fatal(1, "X CHECK FAIL: too little traffic to judge");
    if (stat_ring_out < 4)
      $fatal(1, "X CHECK FAIL: the ring node passed no packets");
    $display("X CHECK PASS");
    $finish;
  end

endmodule
