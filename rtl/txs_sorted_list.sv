// Finish list of the listed heads, held in flops in finish-tag order.
module txs_sorted_list
  import txs_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 scan_en,
  // BYPASS: a candidate of this cycle's selection, inserted at the end of the cycle
  input  logic                 bypass_valid,
  input  logic [TAG_W-1:0]     bypass_start,
  input  logic [TAG_W-1:0]     bypass_finish,
  input  logic [TAG_W-1:0]     bypass_finish_back,    // copy for the back half's compares
  input  logic [FLOW_W-1:0]    bypass_flow,
  input  logic [LEN_W-1:0]     bypass_length,
  input  logic [HANDLE_W-1:0]  bypass_handle,
  // NEW HEAD: inserted at the end of the cycle, never together with the bypass
  input  logic                 head_valid,
  input  logic [TAG_W-1:0]     head_start,
  input  logic [TAG_W-1:0]     head_finish,
  input  logic [TAG_W-1:0]     head_finish_back,      // copy for the back half's compares
  input  logic [FLOW_W-1:0]    head_flow,
  input  logic [LEN_W-1:0]     head_length,
  input  logic [HANDLE_W-1:0]  head_handle,
  // REMOVAL
  // The entry of remove_flow is left out of the selection in the next cycle and leaves the
  // list at the end of it. A request never comes in two consecutive cycles.
  input  logic                 remove_valid,
  input  logic [FLOW_W-1:0]    remove_flow,
  // SELECTION
  // Two copies of the selection time, one for the front half of the entries and the bypass,
  // one for the back half.
  input  logic [TAG_W-1:0]     select_time_front,
  input  logic [TAG_W-1:0]     select_time_back,
  output logic                 found,
  output logic                 found_bypass,
  output logic [TAG_W-1:0]     found_finish,
  output logic [FLOW_W-1:0]    found_flow,
  output logic [LEN_W-1:0]     found_length,
  output logic [HANDLE_W-1:0]  found_handle
);

  localparam int LEVELS = $clog2(FLOWS);
  localparam int LEAVES = 1 << LEVELS;

  typedef struct packed {
    logic                valid;
    logic [TAG_W-1:0]    finish;
    logic [TAG_W-1:0]    start;
    logic [FLOW_W-1:0]   flow;
    logic [LEN_W-1:0]    length;
    logic [HANDLE_W-1:0] handle;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  typedef struct packed {
    logic [TAG_W-1:0]    finish;
    logic [FLOW_W-1:0]   flow;
    logic [LEN_W-1:0]    length;
    logic [HANDLE_W-1:0] handle;
  } choice_t;

  // ENTRIES
  entry_t           entry [FLOWS];
  entry_t           entry_next [FLOWS];
  entry_t           padded [FLOWS+2];    // entries with an empty one at each end
  entry_t           bypass_entry;
  entry_t           head_entry;
  entry_t           insert_entry;
  logic             insert_valid;
  logic [FLOWS-1:0] valid;

  assign bypass_entry = {1'b1, bypass_finish, bypass_start, bypass_flow, bypass_length, bypass_handle};
  assign head_entry = {1'b1, head_finish, head_start, head_flow, head_length, head_handle};
  assign insert_entry = bypass_valid ? bypass_entry : head_entry;
  assign insert_valid = bypass_valid | head_valid;
  assign padded[0] = '0;
  assign padded[FLOWS+1] = '0;

  // LEAVING ENTRY
  logic [FLOWS-1:0] leaving;       // the leaving entry is this one or ahead of it
  logic [FLOWS-1:0] leaving_before;
  logic [FLOWS-1:0] stale;

  assign leaving_before = {leaving[FLOWS-2:0], 1'b0};
  assign stale = leaving & ~leaving_before;

  // PER-ENTRY COMPARES
  // The bypass and the new head each have their own compare, so no select sits in front of
  // the finish-tag broadcast. Each half of the list reads its own copy of the broadcast tags,
  // which halves their fanout.
  logic             removing;
  logic [FLOWS-1:0] bypass_ahead;  // stays ahead of the bypass
  logic [FLOWS-1:0] head_ahead;    // stays ahead of the new head
  logic [FLOWS-1:0] ahead;         // stays ahead of the inserted entry
  logic [FLOWS-1:0] eligible;
  logic [FLOWS-1:0] match;
  choice_t          leaf_choice [FLOWS];

  assign removing = remove_valid & ~srst;

  for (genvar i = 0; i < FLOWS; i++) begin : g_compare
    entry_t           current;
    logic [TAG_W-1:0] select_time;
    logic [TAG_W-1:0] bypass_tag;
    logic [TAG_W-1:0] head_tag;
    logic             before_bypass;
    logic             before_head;
    logic             started;

    assign current = entry[i];
    assign padded[i+1] = current;
    assign valid[i] = current.valid;
    assign select_time = (i < FLOWS / 2) ? select_time_front : select_time_back;
    assign bypass_tag = (i < FLOWS / 2) ? bypass_finish : bypass_finish_back;
    assign head_tag = (i < FLOWS / 2) ? head_finish : head_finish_back;

    txs_tag_compare u_bypass_compare (
      .a  (current.finish),
      .b  (bypass_tag),
      .le (before_bypass)
    );

    txs_tag_compare u_head_compare (
      .a  (current.finish),
      .b  (head_tag),
      .le (before_head)
    );

    txs_tag_compare u_start_compare (
      .a  (current.start),
      .b  (select_time),
      .le (started)
    );

    assign bypass_ahead[i] = current.valid & before_bypass;
    assign head_ahead[i] = current.valid & before_head;
    assign eligible[i] = current.valid & ~stale[i] & started;
    assign match[i] = removing & current.valid & (current.flow == remove_flow);
    assign leaf_choice[i] = {current.finish, current.flow, current.length, current.handle};
  end

  assign ahead = bypass_valid ? bypass_ahead : head_ahead;

  // REQUESTED REMOVAL POSITION
  logic [FLOWS-1:0] requested_prefix [LEVELS+1];
  logic [FLOWS-1:0] requested;     // the requested entry is this one or ahead of it

  assign requested_prefix[0] = match;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign requested_prefix[level+1] = requested_prefix[level] | (requested_prefix[level] << (1 << level));
  end

  assign requested = requested_prefix[LEVELS];

  // SHIFT SELECTS
  // Position i takes entry i+1 past the leaving entry and entry i-1 past the insertion, and
  // otherwise keeps its own entry.
  logic [FLOWS-1:0] kept_ahead;    // ahead, once the leaving entry has closed its gap
  logic [FLOWS-1:0] previous_ahead; // the position before this one stays ahead
  logic [FLOWS-1:0] valid_before;
  logic [FLOWS-1:0] inserting;
  logic [FLOWS-1:0] holding;
  logic [FLOWS-1:0] take_previous;
  logic [FLOWS-1:0] take_following;
  logic [FLOWS-1:0] take_insert;
  logic [FLOWS-1:0] load_previous;
  logic [FLOWS-1:0] load_following;
  logic [FLOWS-1:0] keep;
  logic             changing;      // some entry may change in this cycle

  assign kept_ahead = (leaving & {1'b0, ahead[FLOWS-1:1]}) | (~leaving & ahead);
  assign previous_ahead = {kept_ahead[FLOWS-2:0], 1'b1};
  assign valid_before = {valid[FLOWS-2:0], 1'b0};
  assign inserting = {FLOWS{insert_valid & ~srst}} & ~kept_ahead;
  assign holding = ~{FLOWS{insert_valid | srst}} | (kept_ahead & ~{FLOWS{srst}});
  assign take_following = holding & leaving;
  assign take_insert = inserting & previous_ahead;
  assign take_previous = inserting & ~previous_ahead & ~leaving_before;
  assign load_previous = take_previous & valid_before;
  assign load_following = take_following & valid;
  assign keep = ~({FLOWS{srst}} | load_following | load_previous | take_insert);
  assign changing = srst | insert_valid | leaving[FLOWS-1];

  // ENTRY REGISTERS
  // Odd positions hold their entry inverted. The flops have only an inverted output, and with
  // alternating polarity each neighbour reaches the shift mux without an inverter.
  // An entry's own load decision comes as late as its data, too late for a clock gate, whose
  // clock arrives ahead of its registers. The gates therefore open on any change to the list,
  // and an entry that does not move takes its own value through the shift mux.
  for (genvar i = 0; i < FLOWS; i++) begin : g_entry
    logic   entry_clock;
    entry_t stored;

    assign entry_next[i] = ({ENTRY_W{take_insert[i]}} & insert_entry) | ({ENTRY_W{load_previous[i]}} & padded[i]) | ({ENTRY_W{load_following[i]}} & padded[i+2]) | ({ENTRY_W{keep[i]}} & padded[i+1]);

    txs_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (changing),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= (i % 2 == 1) ? ~entry_next[i] : entry_next[i];
    end

    assign entry[i] = (i % 2 == 1) ? ~stored : stored;
  end

  // LEAVING REGISTER
  // The requested position moves with its entry through this cycle's shift.
  logic [FLOWS-1:0] shifted_in;
  logic [FLOWS-1:0] leaving_next;

  assign shifted_in = take_previous | take_insert;
  assign leaving_next = (take_following & {1'b0, requested[FLOWS-1:1]}) | (shifted_in & {requested[FLOWS-2:0], 1'b0}) | (~take_following & ~shifted_in & requested);

  always_ff @(posedge clk) begin
    leaving <= leaving_next;
  end

  // FIRST ELIGIBLE ENTRY
  logic    node_found [1:2*LEAVES-1];
  choice_t node_choice [1:2*LEAVES-1];

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < FLOWS) begin : g_used
      assign node_found[LEAVES+i] = eligible[i];
      assign node_choice[LEAVES+i] = leaf_choice[i];
    end else begin : g_spare
      assign node_found[LEAVES+i] = 1'b0;
      assign node_choice[LEAVES+i] = '0;
    end
  end

  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    assign node_found[n] = node_found[2*n] | node_found[2*n+1];
    assign node_choice[n] = node_found[2*n] ? node_choice[2*n] : node_choice[2*n+1];
  end

  // BYPASS AS A CANDIDATE
  // It goes after every entry with an equal finish tag, so it wins only when no eligible
  // entry stays ahead of it.
  logic    bypass_started;
  logic    bypass_eligible;
  choice_t best;

  txs_tag_compare u_bypass_start_compare (
    .a  (bypass_start),
    .b  (select_time_front),
    .le (bypass_started)
  );

  assign bypass_eligible = bypass_valid & bypass_started;
  assign found_bypass = bypass_eligible & ~|(eligible & bypass_ahead);
  assign best = node_choice[1];
  assign found = node_found[1] | found_bypass;
  assign found_finish = found_bypass ? bypass_finish : best.finish;
  assign found_flow = found_bypass ? bypass_flow : best.flow;
  assign found_length = found_bypass ? bypass_length : best.length;
  assign found_handle = found_bypass ? bypass_handle : best.handle;

endmodule
