module isq_ring #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_released,
  input  logic        ring_running,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [7:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [7:0]  ring_out_addr,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,
  output logic [19:0] core_queue_limit,
  output logic        core_spec_wakeup
);

  localparam logic [4:0]  DEFAULT_LIMIT = 5'(QUEUE_DEPTH);
  localparam logic [20:0] DEFAULTS = {1'b1, {4{DEFAULT_LIMIT}}};

  // link handshake
  // ready comes from the skid stage and the two reset synchronizers only, because a ready that
  // followed ring_in_valid or ring_out_ready would loop around the ring. ring_released drops it as
  // soon as a ring reset is asserted, so no packet is taken into a node in reset. ring_running keeps
  // it at 0 until the owned registers, the transfer start and the request have left the reset too:
  // the two synchronizers resolve the release on their own, possibly one edge apart, and ready rises
  // with the later. It is taken ahead of the test bypass, which would join test_mode and ring_rst_n
  // to the port.
  logic take;
  logic out_free;
  logic skid_valid;
  logic skid_write;
  logic [7:0]  skid_addr;
  logic [15:0] skid_data;

  assign ring_in_ready = ring_released && ring_running && !skid_valid;
  assign take = ring_in_valid && ring_in_ready;
  assign out_free = !ring_out_valid || ring_out_ready;

  // register decode
  logic limit_address;
  logic spec_address;
  logic limit_legal;
  logic register_write;

  assign limit_address = ring_in_addr[7:2] == 6'b010000;
  assign spec_address = ring_in_addr == 8'h44;
  assign limit_legal = ring_in_data != 16'd0 && ring_in_data <= 16'(QUEUE_DEPTH);
  // The owned registers feed the word of the transfer to the core, so they take the ring reset from
  // ring_running, which changes only at edges of ring_clk, and change whole at an edge. A write is
  // judged with ring_running alone, without ring_released, which falls at the assertion itself. The
  // two differ at the first edge after an assertion, where the reset clears a write that the sender
  // sees refused at the next edge, and at a release that ring_released resolves one edge after
  // ring_running, where a write waiting at the port is applied one edge before the edge that takes
  // it; the sender holds that packet unchanged until it is taken, so the value is the same.
  assign register_write = ring_in_valid && ring_running && !skid_valid && ring_in_write &&
                          ((limit_address && limit_legal) || spec_address);

  // ring registers
  logic [3:0][4:0] queue_limit;
  logic            spec_wakeup;

  always_ff @(posedge ring_clk) begin
    if (!ring_running) begin
      queue_limit <= {4{DEFAULT_LIMIT}};
      spec_wakeup <= 1'b1;
    end else if (register_write) begin
      if (limit_address)
        queue_limit[ring_in_addr[1:0]] <= ring_in_data[4:0];
      if (spec_address)
        spec_wakeup <= ring_in_data[0];
    end
  end

  // packet out
  logic [15:0] read_data;

  always_comb begin
    read_data = ring_in_data;
    if (!ring_in_write && limit_address)
      read_data = {11'd0, queue_limit[ring_in_addr[1:0]]};
    if (!ring_in_write && spec_address)
      read_data = {15'd0, spec_wakeup};
  end

  // output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 16'd0;
    end else if (out_free && skid_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= skid_write;
      ring_out_addr <= skid_addr;
      ring_out_data <= skid_data;
    end else if (out_free && take) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= read_data;
    end else if (out_free) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 16'd0;
    end
  end

  // skid stage, filled only while the output stage is held
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      skid_valid <= 1'b0;
      skid_write <= 1'b0;
      skid_addr <= 8'd0;
      skid_data <= 16'd0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_write <= ring_in_write;
      skid_addr <= ring_in_addr;
      skid_data <= read_data;
    end
  end

  // transfer to the core, ring side
  // request and acknowledge are toggles, and a transfer is under way while they differ
  logic        request;
  logic        pending;
  logic [20:0] source;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        fresh_copy;
  logic        fresh_copy_ring;
  logic        core_running_ring;
  logic        start;

  // these two see the core side through a ring reset, so they are not cleared by it
  isq_sync u_sync_acknowledge (
    .clk     (ring_clk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_ring)
  );

  isq_sync u_sync_core_reset (
    .clk     (ring_clk),
    .reset_n (1'b1),
    .d       (core_reset_n),
    .q       (core_running_ring)
  );

  isq_sync u_sync_fresh_copy (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (fresh_copy),
    .q       (fresh_copy_ring)
  );

  // the source and the request, which the ring reset does not clear, take it from ring_running too
  assign start = ring_running && request == acknowledge_ring && (pending || fresh_copy_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      pending <= 1'b1;
    else
      pending <= register_write || (pending && !start);
  end

  // a ring reset keeps a request under way, and clears it only while the core is in reset too,
  // which gives the handshake a known state at power-up
  always_ff @(posedge ring_clk) begin
    if (!ring_running)
      request <= request && core_running_ring;
    else if (start)
      request <= !request;
  end

  // loaded only between transfers, and never reset, so the core always captures a stable word
  always_ff @(posedge ring_clk) begin
    if (start)
      source <= {spec_wakeup, queue_limit};
  end

  // transfer to the core, core side
  // the request synchronizer and the acknowledge run through a core reset, so the ring side never
  // sees a transfer end that the core has not taken, and a core reset cannot start a capture
  logic        request_core;
  logic        capture;
  logic [20:0] core_copy;

  isq_sync u_sync_request (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_core)
  );

  assign capture = request_core != acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fresh_copy <= 1'b1;
      core_copy <= DEFAULTS;
    end else if (capture) begin
      fresh_copy <= 1'b0;
      core_copy <= source;
    end
  end

  assign core_queue_limit = core_copy[19:0];
  assign core_spec_wakeup = core_copy[20];

endmodule
