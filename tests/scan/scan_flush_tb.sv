`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam int  RING_CHAIN = 7;
  localparam real PERIOD = 10.0;
  // the clocks are asynchronous, so the ring clock runs out of phase to make a flop of the wrong
  // domain on a chain show up as a change of length
  localparam real RING_DELAY = 3.5;
  localparam int  MARKER_BITS = 12;
  localparam int  PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int first_known [CHAINS];
  bit done [CHAINS];
  string first_error [CHAINS];

  isq dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .disp_valid        ('0),
    .disp_opcode       ('0),
    .disp_imm          ('0),
    .disp_src1_tag     ('0),
    .disp_src2_tag     ('0),
    .disp_src1_ready   ('0),
    .disp_src2_ready   ('0),
    .disp_dst_tag      ('0),
    .disp_dst_valid    ('0),
    .disp_flag_read    ('0),
    .disp_flag_write   ('0),
    .disp_latency      ('0),
    .disp_rob_id       ('0),
    .disp_ckpt_id      ('0),
    .disp_ckpt_take    ('0),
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
    .ld_valid          ('0),
    .ld_tag            ('0),
    .ld_cancel         ('0),
    .fl_valid          (1'b0),
    .fl_all            (1'b0),
    .fl_rob_id         ('0),
    .fl_ckpt_id        ('0),
    .rt_valid          ('0),
    .rt_flag_write     ('0),
    .rt_flag_tag       ('0),
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_addr      ('0),
    .ring_in_data      ('0),
    .ring_in_ready     (),
    .ring_out_valid    (),
    .ring_out_write    (),
    .ring_out_addr     (),
    .ring_out_data     (),
    .ring_out_ready    (1'b1)
  );

  // shift clocks
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PERIOD / 2 + RING_DELAY);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // a run of five ones, which 0011 never holds, then the chain number, then 0011 repeated
  function automatic logic pattern_bit(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {5'b11111, 1'b0, 3'(chain), 3'b010};
    if (index < MARKER_BITS)
      return marker[MARKER_BITS - 1 - index];
    return logic'(((index - MARKER_BITS) >> 1) & 1);
  endfunction

  // scan_in[k] is driven and scan_out[k] sampled at the falling edge of the chain's clock;
  // the sample after rising edge j holds the bit driven before edge j - length + 1
  task automatic shift_chain(int k);
    int total;
    logic expected;
    logic seen;
    total = length[k] + MARKER_BITS + PATTERN_BITS;
    first_known[k] = -1;
    scan_in[k] = pattern_bit(k, 0);
    for (int edge_count = 1; edge_count <= total; edge_count++) begin
      if (k == RING_CHAIN)
        @(negedge ring_clk);
      else
        @(negedge clk);
      seen = scan_out[k];
      if (first_known[k] < 0 && !$isunknown(seen))
        first_known[k] = edge_count;
      if (edge_count < length[k]) begin
        if (!$isunknown(seen)) begin
          mismatches[k]++;
          if (first_error[k] == "")
            first_error[k] = $sformatf("known value %b after %0d shifts, before the chain's length", seen, edge_count);
        end
      end else begin
        expected = pattern_bit(k, edge_count - length[k]) ^ invert[k];
        if (seen !== expected) begin
          mismatches[k]++;
          if (first_error[k] == "")
            first_error[k] = $sformatf("after %0d shifts scan_out is %b, expected %b", edge_count, seen, expected);
        end
      end
      scan_in[k] = pattern_bit(k, edge_count);
    end
    done[k] = 1'b1;
  endtask

  initial begin
    int chains;
    int failed;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FLUSH FAIL: no chain description for %0d chains (+chains)", CHAINS);
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) || length[k] < 1)
        $fatal(1, "SCAN FLUSH FAIL: no length for chain %0d", k);
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", k), value))
        $fatal(1, "SCAN FLUSH FAIL: no parity for chain %0d", k);
      invert[k] = value[0];
    end

    for (int k = 0; k < CHAINS; k++) begin
      automatic int chain = k;
      fork
        shift_chain(chain);
      join_none
    end
    wait (done.and() == 1'b1);

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("chain %0d: %0d flops, %s, first known output after %0d shifts, %0d bits compared: pass",
                 k, length[k], invert[k] ? "inverting" : "not inverting", first_known[k],
                 MARKER_BITS + PATTERN_BITS + 1);
      end else begin
        failed++;
        $display("chain %0d: %0d flops expected, first known output after %0d shifts, %0d mismatches: %s",
                 k, length[k], first_known[k], mismatches[k], first_error[k]);
      end
    end
    if (failed > 0)
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
