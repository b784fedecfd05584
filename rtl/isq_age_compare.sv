module isq_age_compare (
  input  logic [8:0] rob_id,
  input  logic [8:0] flush_rob_id,
  output logic       younger
);

  // The highest bit in which the two IDs differ decides. rob_id is the younger one when its
  // bit there is 1, and the other way round when the wrap bits differ. The result of each
  // half is kept as a wire, because the synthesis estimate gives the flush ports more time
  // than layout finds and would otherwise fold the search into a chain of eight bits.
  logic [8:0]            differ;
  logic [3:0]            pair_differ;
  logic [3:0]            pair_value;
  (* keep *) logic [1:0] quad_differ;
  (* keep *) logic [1:0] quad_value;
  logic                  byte_differ;
  logic                  byte_value;

  assign differ = rob_id ^ flush_rob_id;

  for (genvar j = 0; j < 4; j++) begin : g_pair
    assign pair_differ[j] = differ[2*j + 1] | differ[2*j];
    assign pair_value[j]  = differ[2*j + 1] ? rob_id[2*j + 1] : rob_id[2*j];
  end

  for (genvar j = 0; j < 2; j++) begin : g_quad
    assign quad_differ[j] = pair_differ[2*j + 1] | pair_differ[2*j];
    assign quad_value[j]  = pair_differ[2*j + 1] ? pair_value[2*j + 1] : pair_value[2*j];
  end

  assign byte_differ = quad_differ[1] | quad_differ[0];
  assign byte_value  = quad_differ[1] ? quad_value[1] : quad_value[0];
  assign younger     = byte_differ & (byte_value ^ differ[8]);

endmodule
