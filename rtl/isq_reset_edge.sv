module isq_reset_edge (
  input  logic clk,
  input  logic arst_n,
  output logic running
);

  logic first;

  // A copy of the reset synchronizer's output that changes only at edges of clk: it rises at the
  // same edge as the synchronizer's, and falls at the first edge after the assertion rather than
  // at the assertion. It has a first stage of its own, which feeds nothing but the second.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      first <= 1'b0;
    else
      first <= 1'b1;
  end

  always_ff @(posedge clk) begin
    running <= first;
  end

endmodule
