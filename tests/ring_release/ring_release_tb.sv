`timescale 1ns/1ps

module ring_release_tb;

  localparam real PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.37;
  // each release falls this long before a ring edge, not at it
  localparam real RELEASE_BEFORE_EDGE = 1.0;
  localparam real ASSERT_DELAY = 3.0;
  localparam int  POWER_UP_EDGES = 5;
  localparam int  RESET_EDGES = 3;
  localparam int  FIRST_TAKE_EDGE = 3;
  localparam int  READY_LOW_EDGES = 2;
  localparam int  COPY_PERIODS = 8;
  localparam int  WAIT_EDGES = 20;
  localparam real RUN_LIMIT = 5000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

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
    .disp_valid        (4'd0),
    .disp_opcode       (64'd0),
    .disp_imm          (256'd0),
    .disp_src1_tag     (32'd0),
    .disp_src2_tag     (32'd0),
    .disp_src1_ready   (4'd0),
    .disp_src2_ready   (4'd0),
    .disp_dst_tag      (32'd0),
    .disp_dst_valid    (4'd0),
    .disp_flag_read    (12'd0),
    .disp_flag_write   (12'd0),
    .disp_latency      (8'd0),
    .disp_rob_id       (36'd0),
    .disp_ckpt_id      (24'd0),
    .disp_ckpt_take    (4'd0),
    .disp_ready        (),
    .crd_count         (),
    .iss_valid         (),
    .iss_opcode        (),
    .iss_imm           (),
    .iss_src1_tag      (),
    .iss_src2_tag      (),
    .iss_dst_tag       (),
    .iss_dst_valid     (),
    .iss_flag_src_tag  (),
    .iss_flag_src_used (),
    .iss_flag_dst_tag  (),
    .iss_flag_write    (),
    .iss_rob_id        (),
    .iss_ckpt_id       (),
    .iss_latency       (),
    .ld_valid          (2'd0),
    .ld_tag            (16'd0),
    .ld_cancel         (2'd0),
    .fl_valid          (1'b0),
    .fl_all            (1'b0),
    .fl_rob_id         (9'd0),
    .fl_ckpt_id        (6'd0),
    .rt_valid          (4'd0),
    .rt_flag_write     (12'd0),
    .rt_flag_tag       (28'd0),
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
  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // verdict
  int    failures;
  string first_failure;

  function automatic void fail(string reason);
    if (failures == 0)
      first_failure = reason;
    failures++;
    $error("%s", reason);
  endfunction

  // ring edges since the release, edge 1 first; 0 in reset
  int  release_edge;
  bit  ready_window;
  int  takes;
  int  takes_presented;
  int  take_edge;
  real take_time;

  typedef struct {
    logic        write;
    logic [7:0]  addr;
    logic [15:0] data;
  } packet_t;

  packet_t seen [$];

  // values left by the edge are read before the registers behind the ports load
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1)
      release_edge = 0;
    else
      release_edge++;
    if (ready_window && ring_in_ready !== 1'b0)
      fail($sformatf("ring_in_ready is %b at edge %0d of the release", ring_in_ready, release_edge));
    if (release_edge >= READY_LOW_EDGES)
      ready_window = 1'b0;
    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
      takes++;
      take_edge = release_edge;
      take_time = $realtime;
    end
    if (ring_out_valid === 1'b1)
      seen.push_back(packet_t'{ring_out_write, ring_out_addr, ring_out_data});
  end

  always @(ring_in_ready) begin
    if (ready_window && ring_in_ready !== 1'b0)
      fail($sformatf("ring_in_ready went to %b at %0.3f ns, before edge %0d of the release had passed",
                     ring_in_ready, $realtime, READY_LOW_EDGES));
  end

  // ring master
  task automatic present(bit write, logic [7:0] address, logic [15:0] data);
    takes_presented = takes;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = address;
    ring_in_data = data;
  endtask

  // the presented packet is held until an edge takes it
  task automatic wait_take(string name);
    for (int edges = 0; edges < WAIT_EDGES && takes == takes_presented; edges++)
      @(negedge ring_clk);
    if (takes == takes_presented) begin
      fail($sformatf("%s: the packet was not taken within %0d ring edges", name, WAIT_EDGES));
      take_edge = -1;
    end
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  task automatic send(string name, bit write, logic [7:0] address, logic [15:0] data);
    @(negedge ring_clk);
    present(write, address, data);
    wait_take(name);
  endtask

  // ring consumer
  task automatic expect_out(string name, bit write, logic [7:0] address, logic [15:0] data);
    packet_t packet;
    for (int edges = 0; edges < WAIT_EDGES && seen.size() == 0; edges++)
      @(negedge ring_clk);
    if (seen.size() == 0) begin
      fail($sformatf("%s: no packet left on ring_out", name));
      return;
    end
    packet = seen.pop_front();
    if (packet.write !== write || packet.addr !== address)
      fail($sformatf("%s: ring_out carried %s of 0x%h, not %s of 0x%h", name, packet.write ? "a write" : "a read",
                     packet.addr, write ? "a write" : "a read", address));
    else if (packet.data !== data)
      fail($sformatf("%s: %s of 0x%h returned %0d, not %0d", name, write ? "write" : "read", address, packet.data,
                     data));
  endtask

  // the interface specification names no port for the core copy, so it is read from the design
  task automatic expect_copy(string name, int queue, int value, real since);
    if (since + COPY_PERIODS * RING_PERIOD > $realtime)
      #(since + COPY_PERIODS * RING_PERIOD - $realtime);
    if (dut.queue_limit[5*queue +: 5] !== 5'(value))
      fail($sformatf("%s: the core copy of queue %0d is %0d, not %0d, %0d ring periods after the take", name, queue,
                     dut.queue_limit[5*queue +: 5], value, COPY_PERIODS));
  endtask

  // first take after a release: edge 3 (the interface specification, Ring reset), or 4 with a late first stage
  task automatic check_take_edge(string name, bit late_release);
    if (take_edge == FIRST_TAKE_EDGE || (late_release && take_edge == FIRST_TAKE_EDGE + 1))
      return;
    fail($sformatf("%s: the waiting write was taken at edge %0d of the release, not %0d%s", name, take_edge,
                   FIRST_TAKE_EDGE, late_release ? $sformatf(" or %0d", FIRST_TAKE_EDGE + 1) : ""));
  endtask

  // a write waits at ring_in across the reset and its release, then a read of the same address
  task automatic across_release(string name, bit late_release, logic [7:0] address, int value);
    int  queue;
    real write_time;
    queue = address[1:0];
    @(negedge ring_clk);
    present(1'b1, address, 16'(value));
    repeat (RESET_EDGES) @(posedge ring_clk);
    #(RING_PERIOD - RELEASE_BEFORE_EDGE);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_take(name);
    if (take_edge < 0)
      return;
    check_take_edge(name, late_release);
    $display("%s: write of %0d to 0x%h taken at edge %0d of the release", name, value, address, take_edge);
    write_time = take_time;
    send(name, 1'b0, address, 16'd0);
    expect_out(name, 1'b1, address, 16'(value));
    expect_out(name, 1'b0, address, 16'(value));
    expect_copy(name, queue, value, write_time);
  endtask

  initial begin
    #(RUN_LIMIT);
    fail($sformatf("the run did not end within %0.0f ns", RUN_LIMIT));
    $display("RING RELEASE FAIL: %s", first_failure);
    $fatal(1, "ring release failed");
  end

  initial begin
    bit  late_release;
    int  late;
    real write_time;
    if (!$value$plusargs("late_release=%d", late))
      late = 0;
    late_release = (late != 0);
    failures = 0;

    // power-up: both resets together across at least four ring edges, judged from the first, where the
    // registers behind ring_in_ready first hold a value
    ready_window = 1'b0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ready_window = 1'b1;
    if (ring_in_ready !== 1'b0)
      fail($sformatf("power-up: ring_in_ready is %b in the reset", ring_in_ready));
    repeat (POWER_UP_EDGES - RESET_EDGES - 1) @(posedge ring_clk);
    across_release("power-up", late_release, 8'h40, 4);

    // ring reset alone, with the core running and the ring in use
    send("ring reset", 1'b1, 8'h43, 16'd5);
    write_time = take_time;
    send("ring reset", 1'b0, 8'h17, 16'h5a5a);
    expect_out("ring reset", 1'b1, 8'h43, 16'd5);
    expect_out("ring reset", 1'b0, 8'h17, 16'h5a5a);
    expect_copy("ring reset", 3, 5, write_time);
    @(posedge ring_clk);
    #(ASSERT_DELAY);
    ring_rst_n = 1'b0;
    ready_window = 1'b1;
    #0.001;
    if (ring_in_ready !== 1'b0)
      fail($sformatf("ring reset: ring_in_ready is %b after the assertion", ring_in_ready));
    if (seen.size() != 0)
      fail($sformatf("ring reset: ring_out carried %0d packets more than were sent", seen.size()));
    across_release("ring reset", late_release, 8'h43, 7);

    if (failures == 0) begin
      $display("RING RELEASE PASS");
      $finish;
    end
    $display("RING RELEASE FAIL: %s", first_failure);
    $fatal(1, "ring release failed");
  end

endmodule
