// Check that the selector's tag copies equal their originals where the finish list reads them.
`timescale 1ns/1ps

module doorway_txs_copies_check
  import txs_pkg::*;
(
  input logic             clk,
  input logic             srst,
  input logic             cycle_a,
  input logic [TAG_W-1:0] select_time,
  input logic [TAG_W-1:0] select_time_front,
  input logic [TAG_W-1:0] select_time_back,
  input logic             bypass_valid,
  input logic [TAG_W-1:0] bypass_finish,
  input logic [TAG_W-1:0] bypass_finish_back,
  input logic             head_valid,
  input logic [TAG_W-1:0] head_finish,
  input logic [TAG_W-1:0] head_finish_back
);

  bit          reset_seen = 1'b0;   // registers are random until the first core reset
  int unsigned select_checks = 0;
  int unsigned bypass_checks = 0;
  int unsigned head_checks = 0;

  task automatic mismatch(input string copy, input logic [TAG_W-1:0] value, input string original,
                          input logic [TAG_W-1:0] expected);
    $display("ERROR at %0.3f ns: %s %h differs from %s %h where the finish list reads it", $realtime, copy,
             value, original, expected);
    $display("BENCH FAIL: %s differs from %s", copy, original);
    $finish;
  endtask

  // COMPARES
  // The selection time copies are read in every A cycle, the finish copies while the successor
  // or the new head is valid. Sampling at the falling edge sees every register and the bench's
  // inputs settled.
  always @(negedge clk) begin
    if (srst) reset_seen = 1'b1;
    if (reset_seen && !srst) begin
      if (cycle_a) begin
        select_checks++;
        if (select_time_front !== select_time)
          mismatch("select_time_front", select_time_front, "select_time", select_time);
        if (select_time_back !== select_time)
          mismatch("select_time_back", select_time_back, "select_time", select_time);
      end
      if (bypass_valid) begin
        bypass_checks++;
        if (bypass_finish_back !== bypass_finish)
          mismatch("bypass_finish_back", bypass_finish_back, "bypass_finish", bypass_finish);
      end
      if (head_valid) begin
        head_checks++;
        if (head_finish_back !== head_finish)
          mismatch("head_finish_back", head_finish_back, "head_finish", head_finish);
      end
    end
  end

  final $display("COPIES CHECKED %0d A cycles, %0d successor tags, %0d new head tags", select_checks,
                 bypass_checks, head_checks);

endmodule

// The sign-off bench may not reach inside the design, so this file is built only for make
// copies-check.
bind txs_selector doorway_txs_copies_check u_copies_check (
  .clk                (clk),
  .srst               (srst),
  .cycle_a            (cycle_a),
  .select_time        (select_time),
  .select_time_front  (select_time_front),
  .select_time_back   (select_time_back),
  .bypass_valid       (bypass_valid),
  .bypass_finish      (bypass_finish),
  .bypass_finish_back (bypass_finish_back),
  .head_valid         (head_valid),
  .head_finish        (head_finish),
  .head_finish_back   (head_finish_back)
);
