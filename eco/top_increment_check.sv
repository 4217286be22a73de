// Exhaustive check of the fifth patch's txs_top_increment against the
// expression that the fourth patch used for it, ((2^14 + r) * w) >> 14.
// eco/top_increment_check.cpp drives every r and w; make eco-increment-check
// builds and runs it.
module top_increment_reference
  import txs_pkg::*;
(
  input  logic [OVERHEAD_W-1:0] r,
  input  logic [WEIGHT_W-1:0]   w,
  output logic [INC_W-1:0]      increment
);
  assign increment = INC_W'((PROD_W'({1'b1, {(LEN_W-OVERHEAD_W){1'b0}}, r}) * PROD_W'(w)) >> FRAC_W);
endmodule

module top_increment_check
  import txs_pkg::*;
(
  input  logic [OVERHEAD_W-1:0] r,
  input  logic [WEIGHT_W-1:0]   w,
  output logic [INC_W-1:0]      design_value,
  output logic [INC_W-1:0]      reference_value
);
  txs_top_increment u_design (.r, .w, .increment(design_value));
  top_increment_reference u_reference (.r, .w, .increment(reference_value));
endmodule
