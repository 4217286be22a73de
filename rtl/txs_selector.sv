// Two-cycle selection loop: virtual time, successor bypass and the pick.
module txs_selector
  import txs_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,         // synchronous core reset, active high
  input  logic                 scan_en,      // test enable of the clock gates
  input  logic                 cycle_a,      // high in A cycles, low in B cycles
  // NEW HEAD
  input  logic                 head_valid,
  input  logic [TAG_W-1:0]     head_start,
  input  logic [TAG_W-1:0]     head_finish,
  input  logic [TAG_W-1:0]     head_finish_back,  // copy for the finish list's back half
  input  logic [FLOW_W-1:0]    head_flow,
  input  logic [LEN_W-1:0]     head_length,
  input  logic [HANDLE_W-1:0]  head_handle,
  // OUTPUT ROOM
  input  logic                 out_room,
  // PICK
  output logic                 pick_valid,
  output logic [FLOW_W-1:0]    pick_flow,
  output logic [LEN_W-1:0]     pick_length,
  output logic [HANDLE_W-1:0]  pick_handle,
  output logic [TAG_W-1:0]     pick_finish,
  // SUCCESSOR
  input  logic                 succ_valid,
  input  logic [LEN_W-1:0]     succ_length,
  input  logic [HANDLE_W-1:0]  succ_handle,
  input  logic [INC_W-1:0]     succ_inc,
  // VIRTUAL TIME
  output logic [TAG_W-1:0]     vtime
);

  // BYPASS
  logic                bypass_valid;
  logic [TAG_W-1:0]    bypass_start;
  logic [TAG_W-1:0]    bypass_finish;
  logic [TAG_W-1:0]    bypass_finish_back;
  logic [FLOW_W-1:0]   bypass_flow;
  logic [LEN_W-1:0]    bypass_length;
  logic [HANDLE_W-1:0] bypass_handle;

  // LISTS
  logic [TAG_W-1:0]    select_time;  // max(V, smallest S), precomputed in the B cycle
  logic [TAG_W-1:0]    select_time_front;
  logic [TAG_W-1:0]    select_time_back;
  logic                found;
  logic                found_bypass;
  logic [TAG_W-1:0]    found_finish;
  logic [FLOW_W-1:0]   found_flow;
  logic [LEN_W-1:0]    found_length;
  logic [HANDLE_W-1:0] found_handle;
  logic                first_valid;
  logic [TAG_W-1:0]    first_start;
  logic                waiting_valid;
  logic [TAG_W-1:0]    waiting_start;
  logic                pick_next;
  logic                bypass_taken;  // the bypass is this cycle's pick

  txs_sorted_list u_finish_list (
    .clk                (clk),
    .srst               (srst),
    .scan_en            (scan_en),
    .bypass_valid       (bypass_valid),
    .bypass_start       (bypass_start),
    .bypass_finish      (bypass_finish),
    .bypass_finish_back (bypass_finish_back),
    .bypass_flow        (bypass_flow),
    .bypass_length      (bypass_length),
    .bypass_handle      (bypass_handle),
    .head_valid         (head_valid),
    .head_start         (head_start),
    .head_finish        (head_finish),
    .head_finish_back   (head_finish_back),
    .head_flow          (head_flow),
    .head_length        (head_length),
    .head_handle        (head_handle),
    .remove_valid       (pick_valid),
    .remove_flow        (pick_flow),
    .select_time_front  (select_time_front),
    .select_time_back   (select_time_back),
    .found              (found),
    .found_bypass       (found_bypass),
    .found_finish       (found_finish),
    .found_flow         (found_flow),
    .found_length       (found_length),
    .found_handle       (found_handle)
  );

  txs_start_list u_start_list (
    .clk           (clk),
    .srst          (srst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_start    (head_start),
    .head_flow     (head_flow),
    .bypass_valid  (bypass_valid),
    .bypass_taken  (bypass_taken),
    .bypass_start  (bypass_start),
    .bypass_flow   (bypass_flow),
    .waiting_valid (waiting_valid),
    .waiting_start (waiting_start),
    .remove_valid  (pick_valid),
    .remove_flow   (pick_flow),
    .first_valid   (first_valid),
    .first_start   (first_start)
  );

  // PICK
  logic pick_load;
  logic pick_clock;

  assign pick_next = cycle_a & out_room & found;
  assign bypass_taken = pick_next & found_bypass;
  assign pick_load = srst | (cycle_a & out_room);

  always_ff @(posedge clk) begin
    pick_valid <= pick_next & ~srst;
  end

  txs_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (pick_load),
    .scan_en (scan_en),
    .gclk    (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_finish <= srst ? '0 : found_finish;
    pick_flow <= srst ? '0 : found_flow;
    pick_length <= srst ? '0 : found_length;
    pick_handle <= srst ? '0 : found_handle;
  end

  // SUCCESSOR
  // The back half of the finish list compares against its own copy of the successor's finish
  // tag. The copy is held inverted, so that synthesis keeps it apart from the first.
  logic             successor_valid;
  logic             bypass_load;
  logic             bypass_clock;
  logic [TAG_W-1:0] successor_finish;
  logic [TAG_W-1:0] bypass_finish_inverted;

  assign successor_valid = pick_valid & succ_valid;
  assign bypass_load = srst | successor_valid;

  always_ff @(posedge clk) begin
    bypass_valid <= successor_valid & ~srst;
  end

  txs_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (bypass_load),
    .scan_en (scan_en),
    .gclk    (bypass_clock)
  );

  assign successor_finish = pick_finish + {{(TAG_W-INC_W){1'b0}}, succ_inc};

  always_ff @(posedge bypass_clock) begin
    bypass_start <= srst ? '0 : pick_finish;
    bypass_finish <= srst ? '0 : successor_finish;
    bypass_finish_inverted <= srst ? '1 : ~successor_finish;
    bypass_flow <= srst ? '0 : pick_flow;
    bypass_length <= srst ? '0 : succ_length;
    bypass_handle <= srst ? '0 : succ_handle;
  end

  assign bypass_finish_back = ~bypass_finish_inverted;

  // VIRTUAL TIME
  logic [TAG_W-1:0] length_wide;
  logic [TAG_W-1:0] advance;
  logic [TAG_W-1:0] vtime_next;
  logic             vtime_load;
  logic             vtime_clock;

  assign length_wide = {{(TAG_W-LEN_W){1'b0}}, pick_length};
  assign advance = select_time + length_wide;
  assign vtime_next = pick_valid ? advance : vtime;
  assign vtime_load = srst | pick_valid;

  txs_clock_gate u_vtime_gate (
    .clk     (clk),
    .enable  (vtime_load),
    .scan_en (scan_en),
    .gclk    (vtime_clock)
  );

  always_ff @(posedge vtime_clock) begin
    vtime <= srst ? '0 : advance;
  end

  // SELECTION TIME FOR THE NEXT A CYCLE
  // The candidates of the next A cycle are the start list's first entry without the picked one,
  // the entry waiting to enter the start list, the new head and the successor. When one of them
  // is at or below the updated V, V stays; otherwise it is raised to the smallest of them. Each
  // compare against the updated V is formed from the three operands, so it does not wait for
  // the addition.
  logic [TAG_W-1:0] first_gap;
  logic [TAG_W-1:0] waiting_gap;
  logic [TAG_W-1:0] head_gap;
  logic [TAG_W-1:0] successor_gap;
  logic             first_reached;
  logic             waiting_reached;
  logic             head_reached;
  logic             successor_reached;
  logic             first_lowest;
  logic             waiting_lowest;
  logic             head_lowest;
  logic [TAG_W-1:0] lowest_start;
  logic             reached;
  logic             any_candidate;
  logic [TAG_W-1:0] select_next;
  logic             select_load;
  logic             select_clock;

  assign first_gap = select_time + length_wide - first_start;
  assign waiting_gap = select_time + length_wide - waiting_start;
  assign head_gap = select_time + length_wide - head_start;
  assign successor_gap = select_time + length_wide - pick_finish;
  assign first_reached = first_valid & (pick_valid ? ~first_gap[TAG_W-1] : tag_le(first_start, vtime));
  assign waiting_reached = waiting_valid & (pick_valid ? ~waiting_gap[TAG_W-1] : tag_le(waiting_start, vtime));
  assign head_reached = head_valid & (pick_valid ? ~head_gap[TAG_W-1] : tag_le(head_start, vtime));
  assign successor_reached = successor_valid & ~successor_gap[TAG_W-1];
  assign first_lowest = first_valid & (~waiting_valid | tag_le(first_start, waiting_start)) & (~head_valid | tag_le(first_start, head_start)) & (~successor_valid | tag_le(first_start, pick_finish));
  assign waiting_lowest = waiting_valid & (~head_valid | tag_le(waiting_start, head_start)) & (~successor_valid | tag_le(waiting_start, pick_finish));
  assign head_lowest = head_valid & (~successor_valid | tag_le(head_start, pick_finish));
  assign lowest_start = first_lowest ? first_start : (waiting_lowest ? waiting_start : (head_lowest ? head_start : pick_finish));
  assign reached = first_reached | waiting_reached | head_reached | successor_reached;
  assign any_candidate = first_valid | waiting_valid | head_valid | successor_valid;
  assign select_next = (reached | ~any_candidate) ? vtime_next : lowest_start;
  assign select_load = srst | ~cycle_a;

  txs_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_load),
    .scan_en (scan_en),
    .gclk    (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_time <= srst ? '0 : select_next;
  end

  // COMPARE COPIES
  // The finish list's eligibility compares read two copies of the selection time, one for
  // each half of the list. They are read only in A cycles, and an A cycle always follows a B
  // cycle or the reset, so the copies load in every cycle and their clock comes straight from
  // the tree, without the gate's delay. The back copy is held inverted, so that synthesis
  // keeps it apart from the front copy.
  logic [TAG_W-1:0] select_time_inverted;

  always_ff @(posedge clk) begin
    select_time_front <= srst ? '0 : select_next;
    select_time_inverted <= srst ? '1 : ~select_next;
  end

  assign select_time_back = ~select_time_inverted;

endmodule
