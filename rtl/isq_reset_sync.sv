module isq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic released
);

  logic first;
  logic second;
  logic test_mode_n;

  // released skips the test bypass, for a ready at a port that must not see the raw reset or test_mode
  assign released = second;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan needs direct control of every reset. The bypass is built from kit cells, because a
  // synthesized mux keeps a path from arst_n that holding test_mode at 0 does not cut.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (test_mode_n),
    .B2 (second),
    .Y  (reset_n)
  );

endmodule
