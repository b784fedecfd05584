module isq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan needs direct control of every reset
  assign reset_n = test_mode ? arst_n : second;

endmodule
