module isq_reset_edge (
  input  logic clk,
  input  logic arst_n,
  output logic running
);

  logic first;

  // A second synchronizer of the same reset, whose output changes only at edges of clk: it rises
  // two edges after the release, as the reset synchronizer's does, and falls at the first edge after
  // the assertion rather than at the assertion. It has a first stage of its own, which feeds nothing
  // but the second. The two first stages resolve a release on their own, so the two outputs can rise
  // one edge apart; logic that must agree on the release takes it from both.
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
