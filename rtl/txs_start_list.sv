// Start list of the listed heads, held in flops in start-tag order.
module txs_start_list
  import txs_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 scan_en,
  // ARRIVALS
  // A new head or a bypass waits one cycle in a register and enters at the end of the next
  // cycle, so the insertion compare starts from a flop. A bypass that was picked never enters.
  input  logic                 head_valid,
  input  logic [TAG_W-1:0]     head_start,
  input  logic [FLOW_W-1:0]    head_flow,
  input  logic                 bypass_valid,
  input  logic                 bypass_taken,
  input  logic [TAG_W-1:0]     bypass_start,
  input  logic [FLOW_W-1:0]    bypass_flow,
  output logic                 waiting_valid,
  output logic [TAG_W-1:0]     waiting_start,
  // REMOVAL
  // The entry of remove_flow leaves the list at the end of the next cycle. A request never
  // comes in two consecutive cycles, nor for the waiting entry.
  input  logic                 remove_valid,
  input  logic [FLOW_W-1:0]    remove_flow,
  // SMALLEST START TAG WITHOUT THE REQUESTED ENTRY
  output logic                 first_valid,
  output logic [TAG_W-1:0]     first_start
);

  localparam int LEVELS = $clog2(FLOWS);

  typedef struct packed {
    logic              valid;
    logic [TAG_W-1:0]  start;
    logic [FLOW_W-1:0] flow;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  // WAITING ENTRY
  entry_t waiting;
  entry_t waiting_next;

  assign waiting_next.valid = ~srst & (head_valid | (bypass_valid & ~bypass_taken));
  assign waiting_next.start = head_valid ? head_start : bypass_start;
  assign waiting_next.flow = head_valid ? head_flow : bypass_flow;

  always_ff @(posedge clk) begin
    waiting <= waiting_next;
  end

  assign waiting_valid = waiting.valid;
  assign waiting_start = waiting.start;

  // ENTRIES
  entry_t           entry [FLOWS];
  entry_t           entry_next [FLOWS];
  entry_t           padded [FLOWS+2];    // entries with an empty one at each end
  logic [FLOWS-1:0] valid;

  assign padded[0] = '0;
  assign padded[FLOWS+1] = '0;

  // LEAVING ENTRY
  logic [FLOWS-1:0] leaving;       // the leaving entry is this one or ahead of it
  logic [FLOWS-1:0] leaving_before;

  assign leaving_before = {leaving[FLOWS-2:0], 1'b0};

  // PER-ENTRY COMPARES
  logic             removing;
  logic [FLOWS-1:0] ahead;         // stays ahead of the waiting entry
  logic [FLOWS-1:0] match;
  logic [TAG_W-1:0] start [FLOWS];

  assign removing = remove_valid & ~srst;

  for (genvar i = 0; i < FLOWS; i++) begin : g_compare
    entry_t current;
    logic   before_waiting;

    assign current = entry[i];
    assign padded[i+1] = current;
    assign valid[i] = current.valid;
    assign start[i] = current.start;

    txs_tag_compare u_compare (
      .a  (current.start),
      .b  (waiting.start),
      .le (before_waiting)
    );

    assign ahead[i] = current.valid & before_waiting;
    assign match[i] = removing & current.valid & (current.flow == remove_flow);
  end

  // REQUESTED REMOVAL POSITION
  logic [FLOWS-1:0] requested_prefix [LEVELS+1];
  logic [FLOWS-1:0] requested;     // the requested entry is this one or ahead of it

  assign requested_prefix[0] = match;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign requested_prefix[level+1] = requested_prefix[level] | (requested_prefix[level] << (1 << level));
  end

  assign requested = requested_prefix[LEVELS];

  // SHIFT SELECTS
  // Same rules as the finish list: entries that keep their value are not clocked.
  logic [FLOWS-1:0] kept_ahead;    // ahead, once the leaving entry has closed its gap
  logic [FLOWS-1:0] previous_ahead; // the position before this one stays ahead
  logic [FLOWS-1:0] valid_before;
  logic [FLOWS-1:0] inserting;
  logic [FLOWS-1:0] holding;
  logic [FLOWS-1:0] take_previous;
  logic [FLOWS-1:0] take_following;
  logic [FLOWS-1:0] take_insert;
  logic [FLOWS-1:0] load;

  assign kept_ahead = (leaving & {1'b0, ahead[FLOWS-1:1]}) | (~leaving & ahead);
  assign previous_ahead = {kept_ahead[FLOWS-2:0], 1'b1};
  assign valid_before = {valid[FLOWS-2:0], 1'b0};
  assign inserting = {FLOWS{waiting.valid & ~srst}} & ~kept_ahead;
  assign holding = ~{FLOWS{waiting.valid | srst}} | (kept_ahead & ~{FLOWS{srst}});
  assign take_following = holding & leaving;
  assign take_insert = inserting & previous_ahead;
  assign take_previous = inserting & ~previous_ahead & ~leaving_before;
  assign load = {FLOWS{srst}} | (take_following & valid) | (take_previous & valid_before) | take_insert;

  // ENTRY REGISTERS
  // Odd positions hold their entry inverted, as in the finish list.
  for (genvar i = 0; i < FLOWS; i++) begin : g_entry
    logic   entry_clock;
    entry_t stored;

    assign entry_next[i] = ({ENTRY_W{take_insert[i]}} & waiting) | ({ENTRY_W{take_previous[i]}} & padded[i]) | ({ENTRY_W{take_following[i]}} & padded[i+2]);

    txs_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (load[i]),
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

  // FIRST ENTRY
  assign first_valid = match[0] ? valid[1] : valid[0];
  assign first_start = match[0] ? start[1] : start[0];

endmodule
