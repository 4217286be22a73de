// Modulo tag compare (a <= b) built as a two-level carry lookahead.
module txs_tag_compare
  import txs_pkg::*;
(
  input  logic [TAG_W-1:0] a,
  input  logic [TAG_W-1:0] b,
  output logic             le
);

  // The sign of b - a is the top bits' difference and the carry out of the
  // bits below them, so the low bits need an unsigned compare only.
  localparam int LOW_W = TAG_W - 1;
  localparam int GROUP_W = 6;
  localparam int GROUPS = 4;

  // BIT SIGNALS
  logic [LOW_W-1:0] generate_bit;
  logic [LOW_W-1:0] propagate_bit;
  logic [LOW_W-1:0] carry;
  logic [LOW_W-1:0] propagate_run;

  assign generate_bit = b[LOW_W-1:0] & ~a[LOW_W-1:0];
  assign propagate_bit = b[LOW_W-1:0] | ~a[LOW_W-1:0];

  // GROUPS
  // The group and pair results are kept through synthesis. Left free, the
  // mapper folds the compare back into a carry chain of about 15 gates,
  // because it sees neither the wires nor the fanout behind it.
  (* keep *) logic [GROUPS-1:0] group_generate;
  (* keep *) logic [GROUPS-1:0] group_propagate;
  (* keep *) logic [1:0]        pair_generate;
  (* keep *) logic [1:0]        pair_propagate;

  for (genvar i = 0; i < LOW_W; i++) begin : g_bit
    if (i % GROUP_W == 0) begin : g_first
      assign carry[i] = generate_bit[i];
      assign propagate_run[i] = propagate_bit[i];
    end else begin : g_next
      assign carry[i] = generate_bit[i] | (propagate_bit[i] & carry[i-1]);
      assign propagate_run[i] = propagate_bit[i] & propagate_run[i-1];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int TOP = (g == GROUPS - 1) ? LOW_W - 1 : (g + 1) * GROUP_W - 1;

    assign group_generate[g] = carry[TOP];
    assign group_propagate[g] = propagate_run[TOP];
  end

  // PAIRS
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_generate[p] = group_generate[2*p+1] | (group_propagate[2*p+1] & group_generate[2*p]);
    assign pair_propagate[p] = group_propagate[2*p+1] & group_propagate[2*p];
  end

  // RESULT
  // The carry into the top bit, with the subtraction's carry in of one.
  logic low_carry;

  assign low_carry = pair_generate[1] | (pair_propagate[1] & (pair_generate[0] | pair_propagate[0]));
  assign le = a[TAG_W-1] ^ b[TAG_W-1] ^ low_carry;

endmodule
