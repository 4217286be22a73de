// Miter of the tag compare tree against the package's modulo compare.
module tag_compare_miter
  import txs_pkg::*;
(
  input  logic [TAG_W-1:0] a,
  input  logic [TAG_W-1:0] b,
  output logic             differ
);

  logic le;

  txs_tag_compare u_compare (
    .a  (a),
    .b  (b),
    .le (le)
  );

  assign differ = le ^ tag_le(a, b);

endmodule
