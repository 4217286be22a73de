// Self-checking top-level testbench of the WF2Q+ transmit sequencer.
`timescale 1ns/1ps

module doorway_txs_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_DISCARD_FLAGS = 12'h008;
  localparam logic [11:0] REG_OVERHEAD      = 12'h00C;
  localparam logic [11:0] REG_ENQ_COUNT     = 12'h010;
  localparam logic [11:0] REG_DEQ_COUNT     = 12'h014;
  localparam logic [11:0] REG_DISCARD_COUNT = 12'h018;
  localparam logic [11:0] REG_ENABLE0       = 12'h020;
  localparam logic [11:0] REG_ENABLE1       = 12'h024;
  localparam logic [11:0] REG_WEIGHT        = 12'h100;
  localparam logic [11:0] REG_END           = 12'h200;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [20:0] WEIGHT_RESET = 21'h100000;   // 64.0
  localparam logic [20:0] WEIGHT_MAX   = 21'h1FFFFF;
  localparam int          LENGTH_MAX   = 16383;

  // DESCRIPTOR OUTCOMES
  localparam int ACCEPT   = 0;
  localparam int DISABLED = 1;   // flag bit 0
  localparam int RANGE    = 2;   // flag bit 1
  localparam int FULL     = 3;   // flag bit 2

  // HANDLE STATES
  localparam byte UNUSED  = 0;
  localparam byte QUEUED  = 1;
  localparam byte DROPPED = 2;
  localparam byte SENT    = 3;
  localparam byte FLUSHED = 4;

  // SOURCE AND SINK MODES
  localparam int SOURCE_IDLE    = 0;
  localparam int SOURCE_LIST    = 1;
  localparam int SOURCE_RANDOM  = 2;
  localparam int SOURCE_BACKLOG = 3;
  localparam int SOURCE_NEW_HEADS = 4;   // backlogged flows and idle flows in turn
  localparam int SINK_READY  = 0;
  localparam int SINK_STOP   = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_CASE   = 3;

  // LENGTH MIXES
  localparam int MIX_ETHERNET = 0;   // 64 to 1,500 bytes with some jumbo frames
  localparam int MIX_ANY      = 1;   // 0 to 16,383 bytes
  localparam int MIX_LARGEST  = 2;

  // BENCH SIZES
  localparam int FIFO_DEPTH       = 128;
  localparam int HANDLES          = 262144;
  localparam int LIST_SIZE        = 65536;
  localparam int ERROR_LIMIT      = 20;
  localparam int RESET_CYCLES     = 4;    // rst_n minimum, clk cycles
  localparam int AXI_RESET_CYCLES = 4;    // axi_rst_n minimum, axi_clk cycles
  localparam int SWEEP_CYCLES     = 64;
  localparam int READY_LATEST     = 100;  // cycles from rst_n release to enq_ready
  localparam int AXI_TIMEOUT      = 4000; // axi_clk cycles
  localparam int CASE_TAIL        = 200;

  // CLOCKS AND PHASES
  real period_ns;
  real half_ns;
  real ctrl_ns;
  real sample_ns;
  real last_ns;
  logic clk;
  logic axi_clk;
  int   cycle;       // counts clk rising edges; the cycle after edge n is cycle n
  event ctrl_ev;     // a quarter period after the rising edge: test sequences act here
  event sample_ev;   // an eighth of a period before the next edge: transfers are judged here

  // DUT PORTS
  logic        rst_n;
  logic        axi_rst_n;
  logic        enq_valid;
  logic        enq_ready;
  logic [37:0] enq_desc;
  logic        deq_valid;
  logic        deq_ready;
  logic [37:0] deq_desc;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  doorway_txs dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_desc      (enq_desc),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_desc      (deq_desc),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state is public because version 5.046 of Verilator carries a constant assigned in a process past a wait
  // inside an if branch, while another process changes the variable. Public variables escape that optimization.
  /* verilator public_on */

  // RUN SETTINGS
  string test_name;
  string part_name;
  int    group_number;
  int    seed;
  int    errors;
  int    watchdog_cycles;
  bit    running;
  int    flows;            // FLOWS, read from the ID register
  // Loops over these counts are kept rolled, since Verilator copies a task into every call site.
  int    flow_slots = 64;
  int    byte_lanes = 4;

  // RANDOM NUMBERS
  // A bench generator keeps the stimulus equal in every simulator and independent of reseeding.
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  // ERRORS
  // The first error also prints the verdict, so no later fault of the bench can hide it.
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 1) $display("BENCH FAIL: %s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  // CLOCK GENERATION
  // Both clocks change in one statement sequence, so no flop sees the other clock a delta late.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    half_ns = period_ns / 2.0;
    ctrl_ns = period_ns / 4.0;
    sample_ns = period_ns * 3.0 / 8.0;
    last_ns = period_ns - 2.0 * ctrl_ns - sample_ns;
    #(half_ns);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle = cycle + 1;
      #(ctrl_ns);
      -> ctrl_ev;
      #(ctrl_ns);
      clk = 1'b0;
      #(sample_ns);
      -> sample_ev;
      #(last_ns);
    end
  end

  // The next clk rising edge is also an axi_clk rising edge.
  function automatic bit axi_edge_ahead();
    return axi_clk == 1'b0;
  endfunction

  task automatic tick(input int count);
    repeat (count) @(ctrl_ev);
  endtask

  // WATCHDOG
  initial begin
    watchdog_cycles = 200000;
    forever begin
      @(ctrl_ev);
      if (cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
        $display("BENCH FAIL: watchdog in %s", test_name);
        $finish;
      end
    end
  end

  // REGISTER SHADOW
  logic [20:0] weight_shadow [0:63];
  logic [20:0] weight_bound  [0:63];   // largest weight of the run, for the fairness bounds
  logic [63:0] enable_shadow;
  logic [2:0]  flags_shadow;
  int unsigned accepted_count;         // since the last core reset
  int unsigned discarded_count;
  int unsigned sent_count;

  // CORE STATE SEEN AT THE PORTS
  bit core_up;              // enq_ready seen high since rst_n was released, so the sweep is over
  int ready_cycle;          // first cycle with enq_ready high, a B cycle
  int release_cycle;        // cycle in which rst_n was released
  int waiting;              // descriptors taken and not yet at e0, at the start of the cycle
  int core_resets;
  int axi_resets;           // generation of the register port, raised by every axi_rst_n assertion
  int first_enqueues;       // core resets after which a waiting descriptor was taken in the first ready cycle
  int answered_before;      // accesses in flight at a core reset: answered before it
  int answered_okay;        // answered OKAY after it, within the reach of the synchronizer
  int answered_error;       // answered SLVERR after it
  int answered_latest;      // most cycles from the assertion to an OKAY
  int held_responses;       // register port resets that met a response held back by bready or rready

  // SCOREBOARD
  logic [37:0] fifo_desc  [0:63][0:FIFO_DEPTH-1];
  int          fifo_head  [0:63];
  int          fifo_count [0:63];   // taken, accepted and not yet sent
  byte         handle_state [0:HANDLES-1];
  int          taken_cycle  [0:HANDLES-1];
  int          shown_cycle  [0:HANDLES-1];
  longint      bytes_before [0:HANDLES-1];   // bytes sent before the descriptor was taken
  bit          idle_before  [0:HANDLES-1];   // its flow held nothing when it was taken
  int          next_handle;
  bit          scoreboard_on;
  int          queued_total;
  int          backlogged;                   // flows holding three or more descriptors

  // FAIRNESS
  bit     fairness_on;
  int     length_largest;
  longint bytes_sent;
  longint bytes_at_last [0:63];
  longint inc_at_last   [0:63];
  int     last_sent     [0:63];
  bit     has_last      [0:63];
  int     fairness_checks;
  longint increment_sum [0:63];        // tags a flow has covered, a floor on V

  // SOURCE
  int          source_mode;
  int          source_permille;
  int          source_cap;
  int          source_mix;
  int          source_budget;      // descriptors still to make, or -1
  logic [63:0] source_flows;
  bit          offering;
  logic [37:0] offer_desc;
  bit          offer_full;         // the offered descriptor is expected to find its flow full
  int          offer_from;         // first cycle in which the next descriptor may be offered
  int          offer_gap;
  bit          offer_ready;        // a descriptor is chosen and waits for its gap
  logic [37:0] list_desc [0:LIST_SIZE-1];
  int          list_gap  [0:LIST_SIZE-1];
  bit          list_full [0:LIST_SIZE-1];
  int          list_count;
  int          list_next;
  bit          inject_pending;     // one descriptor offered ahead of the mode's own
  logic [37:0] inject_desc;
  int          enq_taken;          // transfers since the run started
  bit          new_head_turn;      // the next descriptor goes to an idle flow
  int          new_head_next;      // where the search for an idle flow starts
  int          new_head_count;     // descriptors offered to idle flows

  // SINK
  int          sink_mode;
  int          sink_permille;
  int          sink_stall_until;
  logic [63:0] sink_mask;
  int          traffic_start;      // traffic cycle 0 of a model case

  // DEQUEUE PORT
  bit          deq_hold;           // deq_valid was high without a transfer at the last edge
  logic [37:0] deq_hold_desc;
  bit          deq_shown;
  int          deq_taken;

  // DEQUEUE LOG
  bit          log_on;
  int          log_count;
  int          log_flow  [0:255];
  int          log_cycle [0:255];

  // MODEL CASE
  logic [37:0] expect_desc  [0:LIST_SIZE-1];
  int          expect_cycle [0:LIST_SIZE-1];
  int          expect_count;
  int          expect_next;
  bit          case_on;

  // MEASUREMENT WINDOWS
  bit measure_on;
  int ready_run;                     // cycles in a row with deq_ready high
  bit window_open;
  int window_start;
  int window_first_deq;
  int window_last_deq;
  int window_deqs;
  int window_first_enq;
  int window_last_enq;
  int window_enqs;
  int window_fewest;
  int best_start;
  int best_end;
  int best_deqs;
  int best_enqs;
  real best_deq_rate;
  real best_enq_rate;
  int  best_fewest;

  // AXI MONITOR
  bit         write_pending;
  bit         read_pending;
  bit         b_hold;
  logic [1:0] b_hold_resp;
  bit         r_hold;
  logic [1:0] r_hold_resp;
  logic [31:0] r_hold_data;
  int         bready_permille;
  int         rready_permille;
  int         last_b_cycle;
  int         last_r_cycle;

  // DESCRIPTORS
  function automatic logic [37:0] make_desc(input int flow, input int length);
    logic [37:0] desc;
    desc = {flow[5:0], length[13:0], next_handle[17:0]};
    next_handle = next_handle + 1;
    return desc;
  endfunction

  function automatic int desc_flow(input logic [37:0] desc);
    return int'(desc[37:32]);
  endfunction

  function automatic int desc_length(input logic [37:0] desc);
    return int'(desc[31:18]);
  endfunction

  function automatic int random_length(input int mix);
    int pick;
    pick = random_range(0, 999);
    if (mix == MIX_LARGEST)
      return LENGTH_MAX;
    if (mix == MIX_ANY) begin
      if (pick < 20) return 0;
      if (pick < 60) return LENGTH_MAX;
      if (pick < 400) return random_range(1, 127);
      return random_range(0, LENGTH_MAX);
    end
    if (pick < 200) return 64;
    if (pick < 350) return 1500;
    if (pick < 900) return random_range(64, 1500);
    if (pick < 980) return random_range(1501, 9000);
    if (pick < 995) return random_range(9001, LENGTH_MAX - 1);
    return LENGTH_MAX;
  endfunction

  function automatic longint increment(input int length, input logic [20:0] weight);
    longint product;
    product = longint'(length) * longint'(weight);
    return product >> 14;
  endfunction

  // Outcome of a taken descriptor, in the order of the acceptance checks.
  function automatic int judge(input logic [37:0] desc, input bit full);
    int flow;
    flow = desc_flow(desc);
    if (flow >= flows) return RANGE;
    if (!enable_shadow[flow]) return DISABLED;
    if (full) return FULL;
    return ACCEPT;
  endfunction

  // SHADOW RESET
  task automatic shadow_reset();
    for (int f = 0; f < flow_slots; f++) begin
      weight_shadow[f] = WEIGHT_RESET;
      if (weight_bound[f] < WEIGHT_RESET) weight_bound[f] = WEIGHT_RESET;
    end

    enable_shadow = '1;
    flags_shadow = '0;
    accepted_count = 0;
    discarded_count = 0;
    sent_count = 0;
  endtask

  // Everything taken before a core reset is gone, and none of it may leave afterwards.
  task automatic scoreboard_flush();
    for (int f = 0; f < flow_slots; f++) begin
      for (int i = 0; i < fifo_count[f]; i++)
        handle_state[fifo_desc[f][(fifo_head[f] + i) % FIFO_DEPTH][17:0]] = FLUSHED;
      fifo_head[f] = 0;
      fifo_count[f] = 0;
      has_last[f] = 1'b0;
      increment_sum[f] = 0;
    end
    queued_total = 0;
    backlogged = 0;
  endtask

  task automatic bounds_restart();
    for (int f = 0; f < flow_slots; f++) weight_bound[f] = weight_shadow[f];
  endtask

  function automatic bit fifo_push(input logic [37:0] desc);
    int flow;
    flow = desc_flow(desc);
    if (fifo_count[flow] >= FIFO_DEPTH) return 1'b0;
    fifo_desc[flow][(fifo_head[flow] + fifo_count[flow]) % FIFO_DEPTH] = desc;
    fifo_count[flow] = fifo_count[flow] + 1;
    queued_total = queued_total + 1;
    if (fifo_count[flow] == 3) backlogged = backlogged + 1;
    return 1'b1;
  endfunction

  task automatic fifo_pop(input int flow);
    if (fifo_count[flow] == 3) backlogged = backlogged - 1;
    fifo_head[flow] = (fifo_head[flow] + 1) % FIFO_DEPTH;
    fifo_count[flow] = fifo_count[flow] - 1;
    queued_total = queued_total - 1;
  endtask

  // Drops a descriptor that left out of order, so one fault gives one error.
  task automatic fifo_remove(input logic [37:0] desc);
    int flow;
    int found;
    flow = desc_flow(desc);
    found = -1;
    for (int i = 0; i < fifo_count[flow]; i++)
      if (found < 0 && fifo_desc[flow][(fifo_head[flow] + i) % FIFO_DEPTH] == desc) found = i;
    if (found < 0) return;
    for (int i = found; i > 0; i--)
      fifo_desc[flow][(fifo_head[flow] + i) % FIFO_DEPTH] = fifo_desc[flow][(fifo_head[flow] + i - 1) % FIFO_DEPTH];
    fifo_pop(flow);
  endtask

  // ENQUEUE TRANSFER
  task automatic enqueue_taken(input logic [37:0] desc, input bit full);
    int handle;
    int outcome;
    int flow;
    handle = int'(desc[17:0]);
    flow = desc_flow(desc);
    enq_taken = enq_taken + 1;
    if (!scoreboard_on) return;
    if (handle_state[handle] != UNUSED)
      fail($sformatf("bench reused handle %05h", handle));
    taken_cycle[handle] = cycle;
    shown_cycle[handle] = -1;
    bytes_before[handle] = bytes_sent;
    idle_before[handle] = fifo_count[flow] == 0;
    outcome = judge(desc, full);
    if (outcome == ACCEPT) begin
      if (fifo_count[flow] >= 64)
        fail($sformatf("bench offered a 65th descriptor to flow %0d without expecting a discard", flow));
      if (!fifo_push(desc))
        fail($sformatf("bench scoreboard of flow %0d overflowed", flow));
      handle_state[handle] = QUEUED;
      accepted_count = accepted_count + 1;
    end else begin
      handle_state[handle] = DROPPED;
      discarded_count = discarded_count + 1;
      flags_shadow[outcome - 1] = 1'b1;
    end
  endtask

  // DEQUEUE TRANSFER
  task automatic dequeue_sent(input logic [37:0] desc);
    int handle;
    int flow;
    int length;
    logic [37:0] head;
    longint others;
    longint bound;
    longint inc;
    handle = int'(desc[17:0]);
    flow = desc_flow(desc);
    length = desc_length(desc);
    deq_taken = deq_taken + 1;
    sent_count = sent_count + 1;
    if (log_on && log_count < 256) begin
      log_flow[log_count] = flow;
      log_cycle[log_count] = cycle;
      log_count = log_count + 1;
    end
    if (case_on) begin
      case_dequeue(desc);
      return;
    end
    if (!scoreboard_on) return;
    head = fifo_desc[flow][fifo_head[flow]];
    if (fifo_count[flow] > 0 && head == desc) begin
      inc = increment(length, weight_bound[flow]);
      if (fairness_on && idle_before[handle]) begin
        // NEW HEAD BOUND
        // A flow served recently restarts at its last finish tag, which V may not have reached yet.
        others = bytes_sent - bytes_before[handle];
        bound = inc + 12 * longint'(length_largest);
        if (has_last[flow] && inc_at_last[flow] > bytes_before[handle] - bytes_at_last[flow])
          bound = bound + inc_at_last[flow] - (bytes_before[handle] - bytes_at_last[flow]);
        if (others > bound)
          fail($sformatf("flow %0d, idle when %h was taken, waited for %0d bytes of other flows (bound %0d)",
                         flow, desc, others, bound));
        fairness_checks = fairness_checks + 1;
      end
      if (fairness_on && has_last[flow] && !idle_before[handle] && taken_cycle[handle] <= last_sent[flow] - 12) begin
        // BACKLOGGED FLOW BOUND
        others = bytes_sent - bytes_at_last[flow];
        bound = inc_at_last[flow] + inc + 2 * longint'(length_largest);
        if (others > bound)
          fail($sformatf("backlogged flow %0d waited for %0d bytes of other flows between two descriptors (bound %0d)",
                         flow, others, bound));
        fairness_checks = fairness_checks + 1;
      end
      if (has_last[flow]) increment_sum[flow] = increment_sum[flow] + inc_at_last[flow];
      fifo_pop(flow);
      handle_state[handle] = SENT;
      bytes_sent = bytes_sent + length;
      bytes_at_last[flow] = bytes_sent;
      inc_at_last[flow] = inc;
      last_sent[flow] = cycle;
      has_last[flow] = 1'b1;
      return;
    end
    case (handle_state[handle])
      UNUSED:  fail($sformatf("dequeued %h was never taken", desc));
      DROPPED: fail($sformatf("dequeued %h had been discarded", desc));
      SENT:    fail($sformatf("dequeued %h a second time", desc));
      FLUSHED: fail($sformatf("dequeued %h, taken before a core reset", desc));
      default: begin
        if (fifo_count[flow] > 0)
          fail($sformatf("dequeued %h out of flow order or altered, flow %0d expected %h next", desc, flow, head));
        else
          fail($sformatf("dequeued %h altered, flow %0d holds nothing", desc, flow));
        fifo_remove(desc);
      end
    endcase
    handle_state[handle] = SENT;
  endtask

  // MODEL CASE CHECK
  string case_name;
  int    case_mismatches;

  task automatic case_dequeue(input logic [37:0] desc);
    int at;
    at = cycle - traffic_start;
    if (case_mismatches >= 3) return;
    if (expect_next >= expect_count) begin
      fail($sformatf("case %s: dequeued %h at traffic cycle %0d after the last expected record", case_name, desc, at));
      case_mismatches = case_mismatches + 1;
      return;
    end
    if (desc !== expect_desc[expect_next] || at != expect_cycle[expect_next]) begin
      fail($sformatf("case %s: record %0d dequeued %h at traffic cycle %0d, expected %h at %0d", case_name,
                     expect_next, desc, at, expect_desc[expect_next], expect_cycle[expect_next]));
      case_mismatches = case_mismatches + 1;
      if (case_mismatches == 3)
        $display("NOTE case %s: later records are not compared", case_name);
    end
    expect_next = expect_next + 1;
  endtask

  // SOURCE CHOICE
  function automatic int random_flow();
    int flow;
    for (int i = 0; i < 16; i++) begin
      flow = random_range(0, 63);
      if (source_flows[flow] && fifo_count[flow] < source_cap) return flow;
    end
    flow = random_range(0, 63);
    for (int i = 0; i < 64; i++)
      if (source_flows[(flow + i) % 64] && fifo_count[(flow + i) % 64] < source_cap) return (flow + i) % 64;
    return -1;
  endfunction

  function automatic int emptiest_flow();
    int start;
    int best;
    int flow;
    start = random_range(0, 63);
    best = -1;
    for (int i = 0; i < 64; i++) begin
      flow = (start + i) % 64;
      if (source_flows[flow] && fifo_count[flow] < source_cap && (best < 0 || fifo_count[flow] < fifo_count[best]))
        best = flow;
    end
    return best;
  endfunction

  // The next idle flow outside source_flows, in turn.
  function automatic int idle_flow();
    int flow;
    for (int i = 0; i < flow_slots; i++) begin
      flow = (new_head_next + i) % flows;
      if (!source_flows[flow] && fifo_count[flow] == 0) begin
        new_head_next = (flow + 1) % flows;
        new_head_count = new_head_count + 1;
        return flow;
      end
    end
    return -1;
  endfunction

  task automatic source_choose();
    int flow;
    int length;
    offer_full = 1'b0;
    offer_gap = 0;
    if (inject_pending) begin
      offer_desc = inject_desc;
      inject_pending = 1'b0;
      offer_ready = 1'b1;
      return;
    end
    if (source_mode == SOURCE_LIST) begin
      if (list_next < list_count) begin
        offer_desc = list_desc[list_next];
        offer_gap = list_gap[list_next];
        offer_full = list_full[list_next];
        list_next = list_next + 1;
        offer_ready = 1'b1;
      end
      return;
    end
    if (source_budget == 0) return;
    if (source_mode == SOURCE_RANDOM) begin
      if (!chance(source_permille)) return;
      flow = random_flow();
    end else if (source_mode == SOURCE_BACKLOG)
      flow = emptiest_flow();
    else if (source_mode == SOURCE_NEW_HEADS) begin
      flow = new_head_turn ? idle_flow() : emptiest_flow();
      new_head_turn = !new_head_turn;
    end else
      return;
    if (flow < 0) return;
    length = random_length(source_mix);
    offer_desc = make_desc(flow, length);
    offer_ready = 1'b1;
    if (source_budget > 0) source_budget = source_budget - 1;
  endtask

  // STREAM DRIVERS
  logic [63:0] garbage;

  always @(negedge clk) begin
    if (running) begin
      if (!offering) begin
        if (!offer_ready) source_choose();
        if (offer_ready && cycle >= offer_from + offer_gap) begin
          offering = 1'b1;
          offer_ready = 1'b0;
          if (desc_length(offer_desc) > length_largest) length_largest = desc_length(offer_desc);
        end
      end
      enq_valid = offering;
      garbage = {random32(), random32()};
      enq_desc = offering ? offer_desc : garbage[37:0];
      case (sink_mode)
        SINK_READY:  deq_ready = 1'b1;
        SINK_STOP:   deq_ready = 1'b0;
        SINK_RANDOM: deq_ready = chance(sink_permille);
        default:     deq_ready = cycle >= traffic_start && cycle - traffic_start >= sink_stall_until
                                 && sink_mask[(cycle - traffic_start) % 64];
      endcase
    end
  end

  // PORT MONITOR
  bit late_reported;

  always @(sample_ev) begin
    bit enq_transfer;
    bit deq_transfer;
    bit expected_ready;
    bit e0;
    if (running) begin
      // RESET PINS
      if (rst_n !== 1'b1 && (enq_ready !== 1'b0 || deq_valid !== 1'b0))
        fail("enq_ready or deq_valid is high while rst_n is asserted");
      if (axi_rst_n !== 1'b1 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                                 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("a register port handshake output is high while axi_rst_n is asserted");

      // SWEEP END
      if (rst_n === 1'b1 && !core_up && enq_ready === 1'b1) begin
        core_up = 1'b1;
        ready_cycle = cycle;
        waiting = 0;
        if (cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("enq_ready rose %0d cycles after rst_n was released, before a 64-cycle sweep", cycle - release_cycle));
      end
      if (rst_n === 1'b1 && !core_up && !late_reported && cycle - release_cycle > READY_LATEST) begin
        fail($sformatf("enq_ready has not risen %0d cycles after rst_n was released", READY_LATEST));
        late_reported = 1'b1;
      end

      // ENQUEUE READY RULE
      enq_transfer = enq_valid && enq_ready === 1'b1;
      if (core_up && rst_n === 1'b1) begin
        expected_ready = waiting <= 1;
        if (enq_ready !== expected_ready)
          fail($sformatf("enq_ready is %b with %0d taken descriptors waiting at the start of the cycle", enq_ready, waiting));
        e0 = (cycle - ready_cycle) % 2 == 1 && waiting > 0;
        waiting = waiting - int'(e0) + int'(enq_transfer);
      end

      // DEQUEUE HOLD RULE
      if (deq_hold && rst_n === 1'b1 && (deq_valid !== 1'b1 || deq_desc !== deq_hold_desc))
        fail($sformatf("deq_valid or deq_desc changed before the transfer of %h", deq_hold_desc));
      deq_transfer = deq_valid === 1'b1 && deq_ready;
      if (deq_valid === 1'b1 && !deq_shown) begin
        deq_shown = 1'b1;
        if (scoreboard_on && handle_state[deq_desc[17:0]] == QUEUED && shown_cycle[deq_desc[17:0]] < 0)
          shown_cycle[deq_desc[17:0]] = cycle;
      end
      deq_hold = deq_valid === 1'b1 && !deq_ready;
      deq_hold_desc = deq_desc;
      if (deq_transfer) deq_shown = 1'b0;

      // TRANSFERS
      if (enq_transfer && core_up && cycle == ready_cycle && core_resets > 1) first_enqueues = first_enqueues + 1;
      if (enq_transfer) begin
        offering = 1'b0;
        offer_from = cycle + 1;
        enqueue_taken(offer_desc, offer_full);
      end
      if (deq_transfer) dequeue_sent(deq_desc);
      measure_step(enq_transfer, deq_transfer);
      if (axi_edge_ahead()) axi_monitor();
    end
  end

  // MEASUREMENT WINDOW
  task automatic measure_step(input bit enq_transfer, input bit deq_transfer);
    bit counted;
    if (deq_ready) ready_run = ready_run + 1;
    else ready_run = 0;
    counted = measure_on && core_up && backlogged >= 8 && ready_run > 16 && enq_valid;
    if (counted && !window_open) begin
      window_open = 1'b1;
      window_start = cycle;
      window_deqs = 0;
      window_enqs = 0;
      window_fewest = 64;
    end
    if (counted) begin
      if (deq_transfer) begin
        if (window_deqs == 0) window_first_deq = cycle;
        window_last_deq = cycle;
        window_deqs = window_deqs + 1;
      end
      if (enq_transfer) begin
        if (window_enqs == 0) window_first_enq = cycle;
        window_last_enq = cycle;
        window_enqs = window_enqs + 1;
      end
      if (backlogged < window_fewest) window_fewest = backlogged;
    end
    if (!counted && window_open) window_close();
  endtask

  task automatic window_close();
    window_open = 1'b0;
    if (window_deqs < 2 || window_enqs < 2) return;
    if (cycle - window_start <= best_end - best_start) return;
    best_start = window_start;
    best_end = cycle;
    best_deqs = window_deqs;
    best_enqs = window_enqs;
    best_fewest = window_fewest;
    best_deq_rate = real'(window_last_deq - window_first_deq) / real'(window_deqs - 1);
    best_enq_rate = real'(window_last_enq - window_first_enq) / real'(window_enqs - 1);
  endtask

  // Prints the two rate figures of the longest window, which must hold 100 or more dequeues.
  task automatic report_rates();
    if (window_open) window_close();
    if (best_deqs < 100) begin
      fail($sformatf("no window of 100 dequeues with eight flows backlogged and no output stall (longest %0d)", best_deqs));
      return;
    end
    $display("window: cycles %0d to %0d, %0d dequeues and %0d enqueues, at least %0d flows with three or more descriptors",
             best_start, best_end, best_deqs, best_enqs, best_fewest);
    $display("FIGURE deq_cycles_per_descriptor %0.4f", best_deq_rate);
    $display("FIGURE enq_cycles_per_descriptor %0.4f", best_enq_rate);
    if (best_deq_rate > 2.0 + 1.0e-9)
      fail($sformatf("%0.4f cycles per dequeue with eight or more flows backlogged, above 2.0", best_deq_rate));
    if (best_enq_rate > 2.0 + 1.0e-9)
      fail($sformatf("%0.4f cycles per enqueue with the source always offering, above 2.0", best_enq_rate));
  endtask

  // AXI MONITOR
  task automatic axi_monitor();
    bit aw_transfer;
    bit w_transfer;
    bit ar_transfer;
    bit b_transfer;
    bit r_transfer;
    if (axi_rst_n !== 1'b1) begin
      write_pending = 1'b0;
      read_pending = 1'b0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      return;
    end
    if (s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    aw_transfer = s_axi_awvalid && s_axi_awready === 1'b1;
    w_transfer = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_transfer = s_axi_arvalid && s_axi_arready === 1'b1;
    b_transfer = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_transfer = s_axi_rvalid === 1'b1 && s_axi_rready;
    if (aw_transfer != w_transfer)
      fail("write address and write data were taken at different edges");
    if (s_axi_bvalid === 1'b1 && !write_pending)
      fail("s_axi_bvalid without a write in flight");
    if (s_axi_rvalid === 1'b1 && !read_pending)
      fail("s_axi_rvalid without a read in flight");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
      fail($sformatf("write response code %b", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
      fail($sformatf("read response code %b", s_axi_rresp));
    if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp))
      fail("the write response changed before it was taken");
    if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_hold_resp || s_axi_rdata !== r_hold_data))
      fail("the read response changed before it was taken");
    b_hold = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_hold_resp = s_axi_bresp;
    r_hold = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_hold_resp = s_axi_rresp;
    r_hold_data = s_axi_rdata;
    if (b_transfer) write_pending = 1'b0;
    if (r_transfer) read_pending = 1'b0;
    if (aw_transfer) write_pending = 1'b1;
    if (ar_transfer) read_pending = 1'b1;
  endtask

  // REGISTER PORT NOISE
  // Address, data and strobes change in every cycle in which their valid is low, and right after each handshake,
  // so only their values at the handshake edge can be right. They draw from a generator of their own, so the rest of
  // the stimulus is the same as without them.
  int unsigned noise_state = 32'h2545_F491;

  function automatic int unsigned noise32();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  task automatic address_noise();
    s_axi_awaddr = 12'(noise32());
  endtask

  task automatic data_noise();
    s_axi_wdata = noise32();
    s_axi_wstrb = 4'(noise32());
  endtask

  task automatic read_noise();
    s_axi_araddr = 12'(noise32());
  endtask

  always @(ctrl_ev) begin
    if (running) begin
      if (!s_axi_awvalid) address_noise();
      if (!s_axi_wvalid) data_noise();
      if (!s_axi_arvalid) read_noise();
    end
  end

  // AXI MASTER
  // The write and read channels are driven by processes of their own, so a write and a read can be offered
  // together and no call site carries a copy of the channel logic. An axi_rst_n assertion raises axi_resets, and a
  // channel that sees it gives up its access with done low, since the master is reset with the port.
  int          write_asked;
  int          write_served;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  int          write_address_delay;
  int          write_data_delay;
  logic [1:0]  write_resp;
  bit          write_done;
  int          read_asked;
  int          read_served;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  bit          read_done;
  bit          write_check;         // judge the response with the register model
  int          read_check;
  logic [31:0] read_expected;
  logic [1:0]  read_expected_resp;

  localparam int CHECK_NONE    = 0;
  localparam int CHECK_MODEL   = 1;
  localparam int CHECK_VALUE   = 2;
  localparam int CHECK_COUNTER = 3;

  task automatic write_channel();
    int generation;
    int edges;
    bit address_taken;
    bit data_taken;
    generation = axi_resets;
    write_done = 1'b0;
    write_resp = 2'b11;
    address_taken = 1'b0;
    data_taken = 1'b0;
    edges = 0;
    if (axi_rst_n !== 1'b1) return;
    forever begin
      if (!address_taken) begin
        s_axi_awvalid = edges >= write_address_delay;
        if (s_axi_awvalid) s_axi_awaddr = write_addr;
      end
      if (!data_taken) begin
        s_axi_wvalid = edges >= write_data_delay;
        if (s_axi_wvalid) begin
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobes;
        end
      end
      @(sample_ev);
      if (generation != axi_resets) return;
      if (axi_edge_ahead()) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
        edges = edges + 1;
        if (edges > AXI_TIMEOUT) begin
          fail($sformatf("write to %03h was not taken", write_addr));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          return;
        end
      end
      @(negedge clk);
      if (generation != axi_resets) return;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_noise();
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_noise();
      end
      if (address_taken && data_taken) break;
    end
    edges = 0;
    forever begin
      s_axi_bready = chance(bready_permille);
      @(sample_ev);
      if (generation != axi_resets) return;
      if (axi_edge_ahead()) begin
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_resp = s_axi_bresp;
          last_b_cycle = cycle;
          write_done = 1'b1;
          return;
        end
        edges = edges + 1;
        if (edges > AXI_TIMEOUT) begin
          fail($sformatf("no response to the write to %03h", write_addr));
          return;
        end
      end
      @(negedge clk);
      if (generation != axi_resets) return;
    end
  endtask

  task automatic read_channel();
    int generation;
    int edges;
    generation = axi_resets;
    read_done = 1'b0;
    read_resp = 2'b11;
    read_data = '0;
    edges = 0;
    if (axi_rst_n !== 1'b1) return;
    s_axi_araddr = read_addr;
    s_axi_arvalid = 1'b1;
    forever begin
      @(sample_ev);
      if (generation != axi_resets) return;
      if (axi_edge_ahead()) begin
        if (s_axi_arready === 1'b1) break;
        edges = edges + 1;
        if (edges > AXI_TIMEOUT) begin
          fail($sformatf("read of %03h was not taken", read_addr));
          s_axi_arvalid = 1'b0;
          return;
        end
      end
      @(negedge clk);
      if (generation != axi_resets) return;
    end
    @(negedge clk);
    if (generation != axi_resets) return;
    s_axi_arvalid = 1'b0;
    read_noise();
    edges = 0;
    forever begin
      s_axi_rready = chance(rready_permille);
      @(sample_ev);
      if (generation != axi_resets) return;
      if (axi_edge_ahead()) begin
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_resp = s_axi_rresp;
          read_data = s_axi_rdata;
          last_r_cycle = cycle;
          read_done = 1'b1;
          return;
        end
        edges = edges + 1;
        if (edges > AXI_TIMEOUT) begin
          fail($sformatf("no response to the read of %03h", read_addr));
          return;
        end
      end
      @(negedge clk);
      if (generation != axi_resets) return;
    end
  endtask

  initial begin
    bit allowed;
    forever begin
      @(negedge clk);
      if (running && write_asked != write_served) begin
        allowed = write_allowed(write_addr, write_strobes);
        write_channel();
        if (write_check) write_judge(allowed);
        write_served = write_asked;
      end
    end
  end

  initial begin
    logic [31:0] expected;
    logic [1:0] expected_resp;
    bit allowed;
    longint low;
    forever begin
      @(negedge clk);
      if (running && read_asked != read_served) begin
        expected = read_expected;
        expected_resp = read_expected_resp;
        if (read_check == CHECK_MODEL) begin
          expected_read(read_addr, expected, allowed);
          expected_resp = allowed ? OKAY : SLVERR;
        end
        low = longint'(counter_value(read_addr)) - (read_addr == REG_DEQ_COUNT ? 0 : 2);
        read_channel();
        if (read_check != CHECK_NONE) read_judge(expected, expected_resp, low);
        read_served = read_asked;
      end
    end
  end

  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int address_delay, input int data_delay,
                                 output logic [1:0] resp, output bit done);
    write_addr = addr;
    write_data = data;
    write_strobes = strb;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_check = 1'b0;
    post_write();
    resp = write_resp;
    done = write_done;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    axi_write_timed(addr, data, strb, 0, 0, resp, done);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
    read_addr = addr;
    read_check = CHECK_NONE;
    post_read();
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  // REGISTER MODEL
  function automatic logic [31:0] enable_mask(input int word);
    int bits;
    bits = flows - 32 * word;
    if (bits >= 32) return '1;
    if (bits <= 0) return '0;
    return (32'h1 << bits) - 32'h1;
  endfunction

  function automatic logic [11:0] weight_address(input int flow);
    return REG_WEIGHT + 12'(flow * 4);
  endfunction

  // Expected read of a quiet design: OKAY with data, or SLVERR.
  task automatic expected_read(input logic [11:0] addr, output logic [31:0] data, output bit allowed);
    logic [11:0] word;
    int flow;
    word = {addr[11:2], 2'b00};
    data = '0;
    allowed = 1'b0;
    if (!core_up || word >= REG_END) return;
    if (word >= REG_WEIGHT) begin
      flow = int'(word - REG_WEIGHT) / 4;
      if (flow >= flows) return;
      data = {11'd0, weight_shadow[flow]};
      allowed = 1'b1;
      return;
    end
    case (word)
      REG_ID:            data = {16'h5458, 8'd1, 8'(flows)};
      REG_STATUS:        data = 32'd1;
      REG_DISCARD_FLAGS: data = {29'd0, flags_shadow};
      REG_ENQ_COUNT:     data = accepted_count;
      REG_DEQ_COUNT:     data = sent_count;
      REG_DISCARD_COUNT: data = discarded_count;
      REG_ENABLE0:       data = enable_shadow[31:0] & enable_mask(0);
      REG_ENABLE1:       data = enable_shadow[63:32] & enable_mask(1);
      default:           data = '0;
    endcase
    allowed = 1'b1;
  endtask

  // Expected response of a write: 1 for OKAY.
  function automatic bit write_allowed(input logic [11:0] addr, input logic [3:0] strb);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (!core_up || word >= REG_END) return 1'b0;
    if (word >= REG_WEIGHT) return int'(word - REG_WEIGHT) / 4 < flows && strb[2:0] == 3'b111;
    return 1'b1;
  endfunction

  task automatic write_apply(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [11:0] word;
    logic [31:0] low_mask;
    logic [31:0] high_mask;
    int flow;
    word = {addr[11:2], 2'b00};
    low_mask = enable_mask(0);
    high_mask = enable_mask(1);
    if (word >= REG_WEIGHT) begin
      flow = int'(word - REG_WEIGHT) / 4;
      weight_shadow[flow] = data[20:0];
      if (data[20:0] > weight_bound[flow]) weight_bound[flow] = data[20:0];
      return;
    end
    for (int b = 0; b < byte_lanes; b++) begin
      if (strb[b]) begin
        if (word == REG_ENABLE0) enable_shadow[b * 8 +: 8] = data[b * 8 +: 8] & low_mask[b * 8 +: 8];
        if (word == REG_ENABLE1) enable_shadow[32 + b * 8 +: 8] = data[b * 8 +: 8] & high_mask[b * 8 +: 8];
      end
    end
    if (word == REG_DISCARD_FLAGS && strb[0]) flags_shadow = flags_shadow & ~data[2:0];
  endtask

  // REGISTER ACCESS
  // The channel processes also judge the answer, so a call site only posts the access.
  function automatic int unsigned counter_value(input logic [11:0] addr);
    if (addr == REG_ENQ_COUNT) return accepted_count;
    if (addr == REG_DEQ_COUNT) return sent_count;
    return discarded_count;
  endfunction

  task automatic write_judge(input bit allowed);
    if (!write_done) begin
      fail($sformatf("write of %08h to %03h did not complete", write_data, write_addr));
      return;
    end
    if (write_resp !== (allowed ? OKAY : SLVERR))
      fail($sformatf("write of %08h to %03h with strobes %b answered %0d, expected %0d", write_data, write_addr,
                     write_strobes, write_resp, allowed ? OKAY : SLVERR));
    if (allowed) write_apply(write_addr, write_data, write_strobes);
  endtask

  // A counter read in traffic lies between the counts seen at the ports around the access.
  // ENQ_COUNT and DISCARD_COUNT count at e0, up to two descriptors after the port.
  task automatic read_judge(input logic [31:0] expected, input logic [1:0] expected_resp, input longint low);
    longint high;
    if (!read_done) begin
      fail($sformatf("read of %03h did not complete", read_addr));
      return;
    end
    if (read_check == CHECK_COUNTER) begin
      high = longint'(counter_value(read_addr));
      if (read_resp !== OKAY || longint'(read_data) < low || longint'(read_data) > high)
        fail($sformatf("counter %03h read %0d with response %0d, expected %0d to %0d", read_addr, read_data,
                       read_resp, low, high));
      return;
    end
    if (read_resp !== expected_resp || read_data !== (expected_resp == OKAY ? expected : 32'd0))
      fail($sformatf("read of %03h gave %08h with response %0d, expected %08h with %0d", read_addr, read_data,
                     read_resp, expected_resp == OKAY ? expected : 32'd0, expected_resp));
  endtask

  task automatic post_write();
    int number;
    write_asked = write_asked + 1;
    number = write_asked;
    wait (write_served == number);
  endtask

  task automatic post_read();
    int number;
    read_asked = read_asked + 1;
    number = read_asked;
    wait (read_served == number);
  endtask

  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    write_addr = addr;
    write_data = data;
    write_strobes = strb;
    write_address_delay = 0;
    write_data_delay = 0;
    write_check = 1'b1;
    post_write();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_write_strobe(addr, data, 4'hF);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    read_addr = addr;
    read_check = CHECK_VALUE;
    read_expected = expected;
    read_expected_resp = expected_resp;
    post_read();
  endtask

  // Compares a read with the register model; counters only where the design is quiet.
  task automatic reg_check(input logic [11:0] addr);
    read_addr = addr;
    read_check = CHECK_MODEL;
    post_read();
  endtask

  task automatic counter_check(input logic [11:0] addr);
    read_addr = addr;
    read_check = CHECK_COUNTER;
    post_read();
  endtask

  // RESETS
  task automatic check_core_handshakes();
    if (enq_ready !== 1'b0 || deq_valid !== 1'b0)
      fail("enq_ready or deq_valid did not fall as soon as rst_n was asserted");
  endtask

  task automatic check_axi_handshakes();
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
        || s_axi_rvalid !== 1'b0)
      fail("a register port handshake output did not fall as soon as axi_rst_n was asserted");
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_resets = core_resets + 1;
    core_up = 1'b0;
    late_reported = 1'b0;
    waiting = 0;
    deq_hold = 1'b0;
    deq_shown = 1'b0;
    scoreboard_flush();
    shadow_reset();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic axi_reset_assert();
    axi_rst_n = 1'b0;
    axi_resets = axi_resets + 1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // A pulse of exactly the minimum length, asserted at the next control point.
  task automatic core_reset_pulse();
    tick(1);
    core_reset_assert();
    #(period_ns / 8.0);
    check_core_handshakes();
    tick(RESET_CYCLES);
    core_reset_release();
  endtask

  task automatic wait_core_up();
    int limit;
    limit = cycle + READY_LATEST + 8;
    while (!core_up && cycle < limit) tick(1);
    if (!core_up) begin
      $display("BENCH FAIL: enq_ready never rose after the core reset in %s", test_name);
      $finish;
    end
    tick(1);
  endtask

  // Waits for the next control point after an axi_clk rising edge.
  task automatic axi_align();
    tick(1);
    if (axi_clk !== 1'b1) tick(1);
  endtask

  // First reset at power-up: both pins fall after time zero, so their flops see an edge.
  task automatic power_up();
    #(period_ns / 8.0);
    core_reset_assert();
    axi_reset_assert();
    running = 1'b1;
    tick(2 * AXI_RESET_CYCLES + 1);
    core_reset_release();
    axi_rst_n = 1'b1;
    wait_core_up();
    read_id();
  endtask

  task automatic read_id();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(REG_ID, data, resp, done);
    if (!done || resp !== OKAY) begin
      $display("BENCH FAIL: the ID register could not be read");
      $finish;
    end
    flows = int'(data[7:0]);
    $display("ID %08h: FLOWS is %0d", data, flows);
    if (data[31:16] !== 16'h5458 || data[15:8] !== 8'd1)
      fail($sformatf("ID reads %08h, expected 5458 and version 1 above FLOWS", data));
    if (flows < 48 || flows > 64) begin
      $display("BENCH FAIL: FLOWS %0d is outside 48 to 64", flows);
      $finish;
    end
    reg_check(REG_STATUS);
  endtask

  // TRAFFIC SETUP
  task automatic list_push(input logic [37:0] desc, input int gap, input bit full);
    list_desc[list_count] = desc;
    list_gap[list_count] = gap;
    list_full[list_count] = full;
    list_count = list_count + 1;
  endtask

  task automatic list_start();
    list_count = 0;
    list_next = 0;
    offer_from = cycle;
    source_mode = SOURCE_LIST;
  endtask

  task automatic wait_list_taken(input int limit);
    int last;
    last = cycle + limit;
    while ((list_next < list_count || offering || offer_ready) && cycle < last) tick(1);
    if (list_next < list_count || offering || offer_ready)
      fail($sformatf("%0d listed descriptors were not taken within %0d cycles", list_count - list_next + int'(offering),
                     limit));
  endtask

  task automatic wait_taken(input int count, input int limit);
    int last;
    last = cycle + limit;
    while (enq_taken < count && cycle < last) tick(1);
    if (enq_taken < count)
      fail($sformatf("only %0d of %0d descriptors were taken within %0d cycles", enq_taken, count, limit));
  endtask

  // Stops the source and waits until every accepted descriptor has left.
  task automatic drain(input int limit);
    int last;
    source_mode = SOURCE_IDLE;
    last = cycle + limit;
    while ((queued_total > 0 || offering || offer_ready || deq_valid === 1'b1) && cycle < last) tick(1);
    if (queued_total > 0 || offering || offer_ready || deq_valid === 1'b1)
      fail($sformatf("%0d accepted descriptors did not leave within %0d cycles", queued_total, limit));
  endtask

  function automatic logic [63:0] flows_below(input int count);
    if (count >= 64) return '1;
    return (64'h1 << count) - 64'h1;
  endfunction

  // Counters, flags and enables, once the design is quiet.
  task automatic check_quiet_registers();
    tick(8);
    reg_check(REG_ENQ_COUNT);
    reg_check(REG_DEQ_COUNT);
    reg_check(REG_DISCARD_COUNT);
    reg_check(REG_DISCARD_FLAGS);
    reg_check(REG_ENABLE0);
    reg_check(REG_ENABLE1);
  endtask

  task automatic finish_run();
    if (scoreboard_on && queued_total != 0)
      fail($sformatf("%0d accepted descriptors never left", queued_total));
    $display("%s: %0d descriptors taken, %0d sent, %0d fairness checks, %0d core resets, %0d register port resets, cycle %0d",
             test_name, enq_taken, deq_taken, fairness_checks, core_resets, axi_resets, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // WORKLOAD
  // Sixteen flows spread over the banks, shares 3 x 1/8, 1/12, 1/24, 5 x 1/16 and 6 x 1/32, summing to one.
  function automatic int workload_flow(input int index);
    case (index)
      0: return 0;
      1: return 16;
      2: return 32;
      3: return 1;
      4: return 17;
      5: return 33;
      6: return 5;
      7: return 21;
      8: return 9;
      9: return 41;
      10: return 13;
      11: return 14;
      12: return 30;
      13: return 47;
      14: return 7;
      default: return 10;
    endcase
  endfunction

  function automatic logic [20:0] workload_weight(input int index);
    if (index < 3) return 21'h20000;    // 8.0
    if (index == 3) return 21'h30000;   // 12.0
    if (index == 4) return 21'h60000;   // 24.0
    if (index < 10) return 21'h40000;   // 16.0
    return 21'h80000;                   // 32.0
  endfunction

  // Moves the shares round by shift flows. Shares fall before others rise, so their sum stays at most the target.
  task automatic workload_weights(input int shift, input bit half);
    logic [20:0] weight;
    int flow;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 16; i++) begin
        flow = workload_flow(i);
        weight = workload_weight((i + shift) % 16) << int'(half);
        if ((pass == 0 && weight > weight_shadow[flow]) || (pass == 1 && weight < weight_shadow[flow]))
          reg_write(weight_address(flow), {11'd0, weight});
      end
    end
  endtask

  task automatic run_workload(input bit half);
    int start;
    logic [63:0] mask;
    power_up();
    fairness_on = 1'b1;
    workload_weights(0, half);
    bounds_restart();
    mask = '0;
    for (int i = 0; i < 16; i++) mask[workload_flow(i)] = 1'b1;

    // PRELOAD
    source_flows = mask;
    source_cap = 60;
    source_mix = MIX_ETHERNET;
    sink_mode = SINK_STOP;
    source_budget = 96;
    source_mode = SOURCE_BACKLOG;
    wait_taken(96, 400);

    // TRAFFIC
    measure_on = 1'b1;
    sink_mode = SINK_READY;
    source_budget = -1;
    start = cycle;
    tick(300);
    workload_weights(5, half);
    counter_check(REG_ENQ_COUNT);
    counter_check(REG_DEQ_COUNT);
    for (int i = 0; i < 16; i += 5) reg_check(weight_address(workload_flow(i)));
    while (cycle < start + 1000) tick(1);
    workload_weights(11, half);
    counter_check(REG_DISCARD_COUNT);
    for (int i = 1; i < 16; i += 5) reg_check(weight_address(workload_flow(i)));
    while (cycle < start + 2000) tick(1);

    // DRAIN
    drain(4000);
    measure_on = 1'b0;
    check_quiet_registers();
    report_rates();
  endtask

  // IDLE LATENCY
  task automatic run_idle();
    int flow;
    int latency;
    int expected;
    int longest;
    int handle;
    int last;
    power_up();
    reg_write(weight_address(3), 32'h1FFFFF);
    reg_write(weight_address(16), 32'h4000);
    sink_mode = SINK_READY;
    list_start();
    longest = 0;
    for (int i = 0; i < 24; i++) begin
      flow = (i * 13 + 3) % flows;
      tick(random_range(2, 24));
      while ((cycle - ready_cycle) % 2 != i % 2) tick(1);
      list_push(make_desc(flow, random_length(MIX_ANY)), 0, 1'b0);
      handle = int'(list_desc[list_count - 1][17:0]);
      offer_from = cycle;
      last = cycle + 100;
      while (handle_state[handle] != SENT && cycle < last) tick(1);
      if (handle_state[handle] != SENT) begin
        fail($sformatf("the descriptor to idle flow %0d did not leave within 100 cycles", flow));
        continue;
      end
      latency = shown_cycle[handle] - taken_cycle[handle];
      expected = (taken_cycle[handle] - ready_cycle) % 2 == 0 ? 9 : 10;
      $display("idle flow %0d: taken in cycle %0d (%s cycle), deq_valid %0d cycles later", flow, taken_cycle[handle],
               expected == 9 ? "B" : "A", latency);
      if (latency > 12)
        fail($sformatf("idle latency %0d cycles for flow %0d, above the limit of 12", latency, flow));
      else if (latency != expected)
        fail($sformatf("idle latency %0d cycles for flow %0d, the specification gives %0d for this slot phase", latency,
                       flow, expected));
      if (latency > longest) longest = latency;
    end
    drain(200);
    check_quiet_registers();
    $display("FIGURE idle_latency_cycles %0d", longest);
  endtask

  // MODEL CASES
  logic [63:0] case_words [0:LIST_SIZE-1];

  // Case names by group, as the reference model's generator writes them.
  function automatic string case_group(input int group);
    case (group)
      0: return "dr1_mixed,drain,hazards,wrap,first_heads,jumps";
      1: return "halfshare,discards,random_1,full_list,expiry,epochs";
      default: return "random_2,random_3,random_4,positions,near_tags";
    endcase
  endfunction

  task automatic run_cases();
    string names;
    string name;
    int start;
    if (!$value$plusargs("cases=%s", names)) names = case_group(group_number);
    power_up();
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        start = i + 1;
        if (name.len() > 0) run_case(name);
      end
    end
  endtask

  task automatic run_case(input string name);
    string path;
    int file;
    int writes;
    int enqueues;
    int dequeues;
    int first;
    int words;
    int discards;
    int last;
    logic [63:0] word;
    path = {"tests/cases/", name, ".mem"};
    case_name = name;
    case_mismatches = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < LIST_SIZE; i++) case_words[i] = 64'hBAD0_BAD0_BAD0_BAD0;
    $readmemh(path, case_words);

    // HEADER
    word = case_words[0];
    writes = int'(word[47:32]);
    enqueues = int'(word[31:16]);
    dequeues = int'(word[15:0]);
    words = 3 + writes + enqueues + dequeues;
    if (word[63:48] !== 16'hCA5E || words > LIST_SIZE) begin
      fail($sformatf("case file %s has no valid header (%h)", path, word));
      return;
    end
    for (int i = 0; i < words; i++)
      if (case_words[i] === 64'hBAD0_BAD0_BAD0_BAD0 || $isunknown(case_words[i])) begin
        fail($sformatf("case file %s ends at word %0d of %0d", path, i, words));
        return;
      end
    if (words < LIST_SIZE && case_words[words] !== 64'hBAD0_BAD0_BAD0_BAD0) begin
      fail($sformatf("case file %s holds more words than its header gives", path));
      return;
    end
    discards = int'(case_words[1][31:0]);
    if (dequeues != enqueues - discards)
      fail($sformatf("case file %s: %0d dequeues for %0d enqueues and %0d discards", path, dequeues, enqueues, discards));
    sink_stall_until = int'(case_words[1][63:32]);
    sink_mask = case_words[2];
    $display("case %s: %0d register writes, %0d descriptors, %0d dequeues, %0d discards", name, writes, enqueues,
             dequeues, discards);

    // RESET AND REGISTERS
    source_mode = SOURCE_IDLE;
    sink_mode = SINK_STOP;
    scoreboard_on = 1'b0;
    core_reset_pulse();
    wait_core_up();
    for (int i = 0; i < writes; i++) begin
      word = case_words[3 + i];
      if (word[63:56] !== 8'h01) begin
        fail($sformatf("case file %s: word %0d is not a register write", path, 3 + i));
        return;
      end
      reg_write(word[43:32], word[31:0]);
    end

    // TRAFFIC
    first = ready_cycle + 2;
    if (writes > 0)
      while (first <= last_b_cycle) first = first + 2;
    if (cycle >= first) begin
      fail($sformatf("case %s: traffic cycle 0 passed before the bench could start it", name));
      return;
    end
    list_count = 0;
    list_next = 0;
    last = 0;
    for (int i = 0; i < enqueues; i++) begin
      word = case_words[3 + writes + i];
      if (word[47:38] != 0) begin
        fail($sformatf("case file %s: enqueue record %0d has bits set in 47:38", path, i));
        return;
      end
      list_push(word[37:0], int'(word[63:48]), 1'b0);
      last = last + int'(word[63:48]) + 3;
    end
    expect_count = dequeues;
    expect_next = 0;
    // The cycle sits in bits 63:48, as the gap does, because bits 37:32 carry the flow.
    for (int i = 0; i < dequeues; i++) begin
      word = case_words[3 + writes + enqueues + i];
      expect_desc[i] = word[37:0];
      expect_cycle[i] = int'(word[63:48]);
      if (word[47:38] != 0) begin
        fail($sformatf("case file %s: dequeue record %0d has bits set in 47:38", path, i));
        return;
      end
    end
    traffic_start = first;
    offer_from = first;
    case_on = 1'b1;
    sink_mode = SINK_CASE;
    source_mode = SOURCE_LIST;
    if (dequeues > 0 && expect_cycle[dequeues - 1] > last) last = expect_cycle[dequeues - 1];
    last = first + last + CASE_TAIL;
    while ((list_next < list_count || offering || expect_next < expect_count) && cycle < last && case_mismatches < 3)
      tick(1);
    if (case_mismatches == 0 && (list_next < list_count || offering))
      fail($sformatf("case %s: %0d of %0d descriptors were taken", name, list_next - int'(offering), enqueues));
    if (case_mismatches == 0 && expect_next < expect_count)
      fail($sformatf("case %s: %0d of %0d expected dequeues by traffic cycle %0d", name, expect_next, expect_count,
                     cycle - first));
    tick(CASE_TAIL);
    source_mode = SOURCE_IDLE;
    case_on = 1'b0;

    // COUNTERS
    if (case_mismatches >= 3) return;
    reg_expect(REG_DISCARD_COUNT, discards, OKAY);
    reg_expect(REG_ENQ_COUNT, enqueues - discards, OKAY);
    reg_expect(REG_DEQ_COUNT, dequeues, OKAY);
    if (expect_next == expect_count && case_mismatches == 0)
      $display("case %s: every dequeue matched, the last in traffic cycle %0d", name,
               dequeues > 0 ? expect_cycle[dequeues - 1] : 0);
  endtask

  // RESETS
  localparam int RESET_CORE = 1;
  localparam int RESET_AXI  = 2;
  localparam int RESET_BOTH = 3;

  int response_edges [1:4] = '{0, 0, 0, 0};   // responses in flight at a core reset, by the edge at which they rose
  int refused_taken = 0;                       // accesses taken once the refusal began

  // The first axi_clk rising edge after a clk edge. The clocks start together at cycle 0, so axi_clk rises at the clk
  // edges of even cycles.
  function automatic int axi_edge_after(input int clk_edge);
    return clk_edge + 1 + (clk_edge + 1) % 2;
  endfunction

  // Follows one register access at the axi_clk edges: the clk edge that took its address and the edge at which its
  // response rose. Both stay -1 when that edge is not seen.
  task automatic watch_access(input bit reading, output int taken, output int rose);
    int edges;
    taken = -1;
    rose = -1;
    edges = 0;
    while (rose < 0 && edges <= AXI_TIMEOUT) begin
      @(sample_ev);
      if (axi_edge_ahead()) begin
        if (taken >= 0 && (reading ? s_axi_rvalid : s_axi_bvalid) === 1'b1) rose = cycle - 1;
        if (taken < 0 && (reading ? s_axi_arvalid && s_axi_arready === 1'b1 : s_axi_awvalid && s_axi_awready === 1'b1))
          taken = cycle + 1;
        edges = edges + 1;
      end
    end
  endtask

  function automatic logic [31:0] random_weight_word();
    int pick;
    logic [31:0] word;
    pick = random_range(0, 9);
    word = random32();
    if (pick < 3) return {word[31:21], 21'(random_range(21'h4000, 21'h20000))};
    if (pick < 5) return {word[31:21], WEIGHT_MAX};
    return word;
  endfunction

  // The four highest flows stay disabled, so the enables differ from their reset value.
  task automatic disable_top_flows();
    logic [63:0] enables;
    enables = flows_below(flows - 4);
    reg_write(REG_ENABLE0, enables[31:0]);
    reg_write(REG_ENABLE1, enables[63:32]);
  endtask

  // Random traffic on the enabled flows and random register accesses.
  task automatic background(input int duration);
    int last;
    int pick;
    int flow;
    source_flows = flows_below(flows - 4);
    source_cap = 40;
    source_mix = MIX_ANY;
    source_permille = 450;
    source_budget = -1;
    source_mode = SOURCE_RANDOM;
    sink_permille = 700;
    sink_mode = SINK_RANDOM;
    last = cycle + duration;
    while (cycle < last) begin
      pick = random_range(0, 11);
      flow = random_range(0, flows - 1);
      if (pick < 2) reg_check(weight_address(flow));
      else if (pick < 4) reg_write(weight_address(flow), random_weight_word());
      else if (pick == 4) counter_check(REG_ENQ_COUNT + 12'(4 * random_range(0, 2)));
      else if (pick == 5) reg_check(flow % 2 == 0 ? REG_ENABLE1 : REG_DISCARD_FLAGS);
      else tick(random_range(1, 6));
    end
  endtask

  // One register access with a reset asserted offset cycles after it starts. With held set, bready and rready stay
  // low from the access until well after the reset, so a response that was waiting when the reset came must not
  // return on its own.
  task automatic reset_in_access(input int which, input bit reading, input int offset, input bit held);
    int flow;
    int asserted;
    int answered;
    int other;
    int taken;
    int rose;
    int reach;
    int expected;
    logic [31:0] value;
    logic [31:0] old_weight;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit served;
    string label;
    background(random_range(16, 120));
    label = $sformatf("%s reset %0d cycles into a %s", which == RESET_CORE ? "core" : which == RESET_AXI ? "register port"
                      : "double", offset, reading ? "read" : "write");
    flow = random_range(0, flows - 1);
    value = random_weight_word();
    old_weight = {11'd0, weight_shadow[flow]};
    done = 1'b0;
    answered = 0;
    asserted = 0;
    if (held) begin
      bready_permille = 0;
      rready_permille = 0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
    // A core reset part starts each access on an axi_clk edge, so an even offset puts edge 0 between axi_clk edges
    // and an odd one on an axi_clk edge.
    if (which == RESET_CORE) axi_align();
    else tick(1);
    fork
      begin
        if (reading) begin
          axi_read(weight_address(flow), data, resp, done);
          answered = last_r_cycle;
        end else begin
          axi_write(weight_address(flow), value, 4'hF, resp, done);
          answered = last_b_cycle;
        end
      end
      begin
        if (which == RESET_CORE) watch_access(reading, taken, rose);
      end
      begin
        tick(offset);
        asserted = cycle;
        if (held && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) held_responses++;
        if (which != RESET_AXI) core_reset_assert();
        if (which != RESET_CORE) axi_reset_assert();
        #(period_ns / 8.0);
        if (which != RESET_AXI) check_core_handshakes();
        if (which != RESET_CORE) check_axi_handshakes();
        tick(RESET_CYCLES);
        if (which != RESET_AXI) core_reset_release();
        if (which != RESET_CORE) begin
          tick(2 * AXI_RESET_CYCLES - RESET_CYCLES);
          axi_rst_n = 1'b1;
        end
      end
    join

    // QUIET AFTER THE RESET
    // The port monitor fails any response that appears here, since no access is in flight.
    if (held) begin
      tick(16);
      bready_permille = 1000;
      rready_permille = 1000;
    end

    // ACCESS IN FLIGHT
    // Edges count from edge 0, the first clk edge with rst_n low. A response that rose up to edge 2 is the core's
    // own. From the first axi_clk edge after edge 2 the port refuses by itself: an access taken before that edge is
    // answered SLVERR at it, one taken at it or later at the next axi_clk edge.
    if (which == RESET_CORE) begin
      reach = asserted + 3;
      expected = taken < axi_edge_after(reach) ? axi_edge_after(reach) : taken + 2;
      if (!done || taken < 0 || rose < 0)
        fail($sformatf("%s: no response", label));
      else if (rose <= reach && resp !== OKAY)
        fail($sformatf("%s: answered %0d at edge %0d, before the core reset acted", label, resp, rose - asserted - 1));
      else if (rose <= reach && reading && data !== old_weight)
        fail($sformatf("%s: OKAY with %08h, expected %08h", label, data, old_weight));
      else if (rose > reach && resp !== SLVERR)
        fail($sformatf("%s: OKAY at edge %0d, after the core reset acted at edge 2", label, rose - asserted - 1));
      else if (rose > reach && rose != expected)
        fail($sformatf("%s: SLVERR at edge %0d, expected at edge %0d for an address taken at edge %0d", label,
                       rose - asserted - 1, expected - asserted - 1, taken - asserted - 1));
      else if (rose > reach && reading && data !== 32'd0)
        fail($sformatf("%s: SLVERR with data %08h", label, data));
      if (done && taken < axi_edge_after(reach) && rose - asserted - 1 inside {[1:4]})
        response_edges[rose - asserted - 1]++;
      if (done && taken >= axi_edge_after(reach)) refused_taken++;
      if (done && answered < asserted) answered_before++;
      else if (done && resp === OKAY) begin
        answered_okay++;
        if (answered - asserted > answered_latest) answered_latest = answered - asserted;
      end
      else if (done) answered_error++;
    end
    if (which == RESET_AXI && done) begin
      if (resp !== OKAY)
        fail($sformatf("%s: answered %0d before the reset", label, resp));
      else if (reading && data !== old_weight)
        fail($sformatf("%s: read %08h before the reset, expected %08h", label, data, old_weight));
      else if (!reading)
        write_apply(weight_address(flow), value, 4'hF);
    end

    if (which == RESET_AXI) begin
      // FIRST ACCESS
      axi_align();
      axi_read(weight_address(flow), data, resp, served);
      if (!served || resp !== OKAY)
        fail($sformatf("%s: the first access after the reset was not served", label));
      else if (!reading && !done) begin
        if (data !== old_weight && data !== {11'd0, value[20:0]})
          fail($sformatf("%s: weight %08h after a write that may or may not have landed, expected %08h or %08h", label,
                         data, old_weight, {11'd0, value[20:0]}));
        else if (data !== old_weight)
          write_apply(weight_address(flow), data, 4'hF);
      end else if (data !== {11'd0, weight_shadow[flow]})
        fail($sformatf("%s: weight %08h, expected %08h", label, data, {11'd0, weight_shadow[flow]}));

      // CONFIGURATION KEPT
      reg_check(REG_ENABLE0);
      reg_check(REG_ENABLE1);
      for (int i = 0; i < 3; i++) reg_check(weight_address(random_range(0, flows - 1)));
      counter_check(REG_DEQ_COUNT);
      return;
    end

    // ACCESS DURING SWEEP
    if (which == RESET_BOTH) axi_align();
    other = random_range(0, flows - 1);
    fork
      reg_write(weight_address(other), random_weight_word());
      watch_access(1'b0, taken, rose);
    join
    if (rose != taken + 2)
      fail($sformatf("%s: a write during the sweep was answered %0d cycles after its address was taken, expected 2",
                     label, rose - taken));
    reg_check(REG_STATUS);
    if (core_up)
      fail($sformatf("%s: the sweep ended before the bench could test an access during it", label));

    // FIRST ACCESS AFTER THE SWEEP
    wait_core_up();
    reg_check(weight_address(flow));
    reg_check(weight_address(other));
    reg_check(REG_ENABLE0);
    reg_check(REG_ENABLE1);
    reg_check(REG_DISCARD_FLAGS);
    counter_check(REG_ENQ_COUNT);
    disable_top_flows();
  endtask

  // A core reset asserted offset cycles after one descriptor is offered to an idle design.
  task automatic reset_in_enqueue(input int offset, input bit phase);
    drain(2000);
    sink_mode = SINK_READY;
    tick(random_range(1, 4));
    while ((cycle - ready_cycle) % 2 != int'(phase)) tick(1);
    list_start();
    list_push(make_desc(random_range(0, flows - 5), random_length(MIX_ANY)), 0, 1'b0);
    tick(offset);
    core_reset_pulse();
    wait_core_up();
    disable_top_flows();
    drain(200);
  endtask

  task automatic run_resets();
    power_up();
    disable_top_flows();
    // Each assertion offset is swept over a write and over a read; the core part then sweeps enqueues. The register
    // port part sweeps each reset twice, the second time with the response held back across it.
    for (int trial = 0; trial < (part_name == "axi" ? 192 : 48); trial++)
      reset_in_access(part_name != "axi" ? RESET_CORE : trial % 96 < 48 ? RESET_AXI : RESET_BOTH, trial % 48 >= 24,
                      trial % 24, trial >= 96);
    for (int trial = 0; trial < (part_name == "axi" ? 0 : 28); trial++)
      reset_in_enqueue(trial % 14, trial >= 14);
    background(200);
    sink_mode = SINK_READY;
    drain(4000);
    check_quiet_registers();
    $display("resets: a descriptor waiting through %0d core resets was taken in the first ready cycle", first_enqueues);
    if (part_name == "axi") begin
      $display("resets: %0d register port resets met a response held back by the master", held_responses);
      if (held_responses < 8) fail("too few register port resets met a response held back by the master");
    end
    if (part_name != "axi") begin
      $display("resets: of the accesses in flight at a core reset, %0d were answered before it, %0d with OKAY (at most %0d cycles) and %0d with SLVERR after it",
               answered_before, answered_okay, answered_latest, answered_error);
      $display("resets: responses in flight at edges 1 to 4 after rst_n was asserted: %0d, %0d OKAY, %0d, %0d SLVERR; %0d accesses taken once the port refused",
               response_edges[1], response_edges[2], response_edges[3], response_edges[4], refused_taken);
      if (response_edges[1] == 0 || response_edges[2] == 0 || response_edges[3] == 0 || response_edges[4] == 0
          || refused_taken == 0)
        fail("the core resets missed an edge at which the response to an access in flight is decided");
    end
  endtask

  // REGISTERS
  // Sends 65 descriptors to one flow behind a stalled output: the 65th finds the flow full.
  task automatic fill_flow(input int blocker, input int flow);
    sink_mode = SINK_STOP;
    list_start();
    list_push(make_desc(blocker, 64), 0, 1'b0);
    list_push(make_desc(blocker, 64), 0, 1'b0);
    wait_list_taken(100);
    tick(30);
    if (deq_valid !== 1'b1)
      fail("the output buffer holds nothing after two descriptors to an idle design");
    for (int i = 0; i < 65; i++) list_push(make_desc(flow, random_length(MIX_ANY)), 0, i == 64);
    wait_list_taken(400);
    tick(10);
  endtask

  // Two flows with shares 1/2 and 1/64, then swapped. The favoured flow must take most of the first slots.
  task automatic weights_in_effect(input int first, input int second);
    int favoured;
    int count;
    for (int round = 0; round < 2; round++) begin
      favoured = round == 0 ? first : second;
      reg_write(weight_address(first), round == 0 ? 32'h8000 : 32'h100000);
      reg_write(weight_address(second), round == 0 ? 32'h100000 : 32'h8000);
      sink_mode = SINK_STOP;
      list_start();
      for (int i = 0; i < 16; i++) begin
        list_push(make_desc(first, 1000), 0, 1'b0);
        list_push(make_desc(second, 1000), 0, 1'b0);
      end
      wait_list_taken(200);
      tick(20);
      log_count = 0;
      log_on = 1'b1;
      sink_mode = SINK_READY;
      drain(400);
      log_on = 1'b0;
      count = 0;
      for (int i = 0; i < 12; i++) count += int'(log_flow[i] == favoured);
      $display("weights: flow %0d with share 1/2 took %0d of the first 12 dequeues", favoured, count);
      if (count < 8)
        fail($sformatf("flow %0d with share 1/2 took %0d of the first 12 dequeues against share 1/64", favoured, count));
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_done;
    bit read_done;
    logic [11:0] address;
    power_up();

    // RESET VALUES
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_DISCARD_FLAGS);
    reg_check(REG_OVERHEAD);
    reg_check(REG_ENQ_COUNT);
    reg_check(REG_DEQ_COUNT);
    reg_check(REG_DISCARD_COUNT);
    reg_check(REG_ENABLE0);
    reg_check(REG_ENABLE1);
    for (int f = 0; f < 64; f++) reg_check(weight_address(f));
    if (flows == 64)
      $display("registers: FLOWS is 64, so no WEIGHT address is out of range");
    else begin
      reg_write(weight_address(flows), 32'h4000);
      reg_write(weight_address(63), 32'h4000);
      reg_check(weight_address(flows));
      reg_check(weight_address(flows - 1));
    end

    // RESERVED ADDRESSES
    reg_check(12'h01C);
    for (int a = 'h028; a < 'h100; a += 4) reg_check(12'(a));
    reg_write(12'h01C, 32'hFFFFFFFF);
    reg_write(12'h028, 32'hFFFFFFFF);
    reg_write(12'h07C, 32'hFFFFFFFF);
    reg_write(12'h0FC, 32'hFFFFFFFF);
    reg_check(12'h01C);
    reg_check(12'h028);
    reg_check(12'h07C);
    reg_check(12'h0FC);

    // READ-ONLY REGISTERS
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_OVERHEAD, 32'hFFFFFFFF);
    reg_write(REG_ENQ_COUNT, 32'h12345678);
    reg_write(REG_DEQ_COUNT, 32'h12345678);
    reg_write(REG_DISCARD_COUNT, 32'h12345678);
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_OVERHEAD);
    reg_check(REG_ENQ_COUNT);
    reg_check(REG_DEQ_COUNT);
    reg_check(REG_DISCARD_COUNT);

    // ABOVE THE MAP
    reg_check(12'h200);
    reg_check(12'h204);
    reg_check(12'h300);
    reg_check(12'h3FC);
    reg_check(12'h400);
    reg_check(12'h800);
    reg_check(12'hFFC);
    reg_write(12'h220, 32'h0);
    reg_write(12'h224, 32'h0);
    reg_write(12'h300, 32'h0);
    reg_write(12'h3FC, 32'h0);
    reg_write(12'h208, 32'hFFFFFFFF);
    reg_write(12'h900, 32'h0);
    reg_write(12'hFFC, 32'h0);
    reg_check(REG_ENABLE0);
    reg_check(REG_ENABLE1);
    reg_check(weight_address(0));
    reg_check(weight_address(flows - 1));

    // ADDRESS BITS 1:0
    reg_write(REG_WEIGHT + 12'h007, 32'h0001_2345);
    reg_check(REG_WEIGHT + 12'h005);
    reg_check(REG_WEIGHT + 12'h006);
    reg_write(REG_ENABLE0 + 12'h002, 32'hFFFF_FFFE);
    reg_check(REG_ENABLE0 + 12'h001);
    reg_write(REG_ENABLE0, 32'hFFFF_FFFF);

    // WEIGHT BITS
    for (int b = 0; b < 21; b++) begin
      reg_write(weight_address(7), 32'h1 << b);
      reg_check(weight_address(7));
    end
    reg_write(weight_address(7), 32'hFFFFFFFF);
    reg_check(weight_address(7));
    reg_write(weight_address(7), 32'hFFE00000);
    reg_check(weight_address(7));
    for (int f = 0; f < flows; f++)
      reg_write(weight_address(f), {random32() >> 21, 21'((f * 32'h7FF1 + 32'h123) & 32'h1FFFFF)});
    for (int f = 0; f < 64; f++) reg_check(weight_address(f));

    // WEIGHT STROBES
    for (int strobes = 0; strobes < 16; strobes++) begin
      reg_write_strobe(weight_address(9), random32(), 4'(strobes));
      reg_check(weight_address(9));
    end

    // ENABLE STROBES
    for (int b = 0; b < 4; b++) begin
      reg_write_strobe(REG_ENABLE0, 32'h0, 4'(1 << b));
      reg_check(REG_ENABLE0);
      reg_write_strobe(REG_ENABLE1, 32'h0, 4'(1 << b));
      reg_check(REG_ENABLE1);
      reg_write(REG_ENABLE0, 32'hFFFFFFFF);
      reg_write(REG_ENABLE1, 32'hFFFFFFFF);
    end
    reg_write_strobe(REG_ENABLE0, 32'hA5C3_5A3C, 4'b0101);
    reg_check(REG_ENABLE0);
    reg_write_strobe(REG_ENABLE1, 32'h5A3C_A5C3, 4'b1010);
    reg_check(REG_ENABLE1);
    reg_write(REG_ENABLE0, 32'hFFFFFFFF);
    reg_write(REG_ENABLE1, 32'hFFFFFFFF);
    reg_check(REG_ENABLE1);

    // WRITE AND READ OFFERED TOGETHER
    for (int i = 0; i < 6; i++) begin
      address = i % 3 == 2 ? REG_ENABLE1 : weight_address(11 + i);
      value = i % 3 == 2 ? 32'h0F0F_F0F0 : random32();
      fork
        axi_write(address, value, 4'hF, write_resp, write_done);
        axi_read(address, data, read_resp, read_done);
      join
      if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY)
        fail($sformatf("write and read of %03h offered together did not both complete with OKAY", address));
      else begin
        write_apply(address, value, 4'hF);
        expected_read(address, value, read_done);
        if (data !== value)
          fail($sformatf("read offered with a write to %03h gave %08h, expected the written %08h", address, data, value));
        if (last_b_cycle > last_r_cycle)
          fail($sformatf("read offered with a write to %03h was answered before the write", address));
      end
      tick(i);
    end
    reg_write(REG_ENABLE1, 32'hFFFFFFFF);

    // ADDRESS AND DATA APART
    for (int i = 0; i < 4; i++) begin
      value = random32();
      axi_write_timed(weight_address(20 + i), value, 4'hF, i % 2 == 0 ? 0 : i + 1, i % 2 == 0 ? i + 1 : 0, write_resp,
                      write_done);
      if (!write_done || write_resp !== OKAY)
        fail($sformatf("write to %03h with address and data apart did not complete with OKAY", weight_address(20 + i)));
      else
        write_apply(weight_address(20 + i), value, 4'hF);
      reg_check(weight_address(20 + i));
    end

    // RESPONSE BACKPRESSURE
    bready_permille = 250;
    rready_permille = 250;
    for (int i = 0; i < 8; i++) begin
      reg_write(weight_address(30 + i), random32());
      reg_check(weight_address(30 + i));
    end
    bready_permille = 1000;
    rready_permille = 1000;

    // DISCARD FLAGS AND COUNTERS
    reg_write(REG_ENABLE0, 32'hFFFF_FFFB);
    sink_mode = SINK_READY;
    list_start();
    for (int i = 0; i < 12; i++) list_push(make_desc(i % 3 == 0 ? 2 : 4, random_length(MIX_ANY)), random_range(0, 3), 1'b0);
    if (flows < 64) begin
      list_push(make_desc(63, 100), 0, 1'b0);
      list_push(make_desc(flows, 100), 0, 1'b0);
    end
    wait_list_taken(200);
    drain(400);
    fill_flow(6, 8);
    sink_mode = SINK_READY;
    drain(400);
    check_quiet_registers();
    reg_write(REG_DISCARD_FLAGS, 32'h0);
    reg_check(REG_DISCARD_FLAGS);
    reg_write_strobe(REG_DISCARD_FLAGS, 32'h7, 4'b1110);
    reg_check(REG_DISCARD_FLAGS);
    reg_write(REG_DISCARD_FLAGS, 32'h1);
    reg_check(REG_DISCARD_FLAGS);
    reg_write(REG_DISCARD_FLAGS, 32'hFFFFFFFF);
    reg_check(REG_DISCARD_FLAGS);
    reg_write(REG_ENABLE0, 32'hFFFFFFFF);

    // COUNTERS IN TRAFFIC
    source_flows = flows_below(flows);
    source_cap = 40;
    source_mix = MIX_ANY;
    source_permille = 400;
    source_budget = -1;
    source_mode = SOURCE_RANDOM;
    sink_permille = 600;
    sink_mode = SINK_RANDOM;
    for (int i = 0; i < 12; i++) counter_check(REG_ENQ_COUNT + 12'(4 * (i % 3)));
    sink_mode = SINK_READY;
    drain(1000);
    check_quiet_registers();

    // WEIGHT IN EFFECT
    weights_in_effect(40, 41);

    // ACCESS DURING THE SWEEP
    core_reset_pulse();
    reg_check(REG_STATUS);
    reg_write(weight_address(5), 32'h1234);
    reg_write(REG_ENABLE0, 32'h0);
    if (core_up) fail("the sweep ended before the bench could test accesses during it");
    wait_core_up();
    reg_check(REG_STATUS);
    reg_check(weight_address(5));
    reg_check(weight_address(40));
    reg_check(REG_ENABLE0);
    check_quiet_registers();
  endtask

  // FLOWS
  task automatic run_flows();
    int flow;
    int gaps;
    logic [63:0] enables;
    power_up();

    // FULL FLOW
    fill_flow(11, 27);

    // DISABLED BEFORE FULL
    reg_write(REG_ENABLE0, 32'hF7FF_FFFF);
    list_push(make_desc(27, 1500), 0, 1'b0);
    wait_list_taken(50);
    tick(6);
    reg_write(REG_ENABLE0, 32'hFFFF_FFFF);
    list_push(make_desc(27, 1500), 0, 1'b1);
    wait_list_taken(50);
    sink_mode = SINK_READY;
    drain(600);
    check_quiet_registers();
    reg_write(REG_DISCARD_FLAGS, 32'h7);

    // EVERY FLOW FULL
    // Two descriptors of flow 27, filled above, take the held output. Every other flow then takes 64 and discards a
    // 65th, so each flow's full state is seen once.
    sink_mode = SINK_STOP;
    list_start();
    list_push(make_desc(27, 64), 0, 1'b0);
    list_push(make_desc(27, 64), 0, 1'b0);
    wait_list_taken(100);
    tick(30);
    for (int i = 0; i < 65; i++)
      for (int f = 0; f < flows; f++)
        if (f != 27) list_push(make_desc(f, random_length(MIX_ANY)), 0, i == 64);
    wait_list_taken(2 * 65 * flows + 100);
    tick(10);
    reg_check(REG_DISCARD_COUNT);
    sink_mode = SINK_READY;
    drain(2 * 65 * flows + 400);
    check_quiet_registers();
    reg_write(REG_DISCARD_FLAGS, 32'h7);

    // DISABLED FLOWS IN TRAFFIC
    enables = ~(64'h1 << 5);
    if (flows > 37) enables[37] = 1'b0;
    enables[flows - 1] = 1'b0;
    reg_write(REG_ENABLE0, enables[31:0]);
    reg_write(REG_ENABLE1, enables[63:32]);
    source_flows = flows_below(flows);
    source_cap = 40;
    source_mix = MIX_ANY;
    source_permille = 500;
    source_budget = -1;
    source_mode = SOURCE_RANDOM;
    sink_permille = 650;
    sink_mode = SINK_RANDOM;
    tick(500);
    sink_mode = SINK_READY;
    drain(1000);
    check_quiet_registers();
    reg_write(REG_ENABLE0, 32'hFFFFFFFF);
    reg_write(REG_ENABLE1, 32'hFFFFFFFF);
    list_start();
    list_push(make_desc(5, 64), 0, 1'b0);
    list_push(make_desc(flows - 1, 64), 0, 1'b0);
    wait_list_taken(50);
    drain(200);

    // OUT OF RANGE
    if (flows == 64)
      $display("flows: FLOWS is 64, so no flow number is out of range");
    else begin
      source_flows = '1;
      source_mode = SOURCE_RANDOM;
      sink_mode = SINK_RANDOM;
      tick(300);
      sink_mode = SINK_READY;
      drain(1000);
    end
    check_quiet_registers();
    reg_write(REG_DISCARD_FLAGS, 32'h7);
    reg_check(REG_DISCARD_FLAGS);

    // ONE FLOW AT EVERY SPACING
    sink_mode = SINK_READY;
    for (int gap = 0; gap < 16; gap++) begin
      list_start();
      for (int i = 0; i < 4; i++) list_push(make_desc(19, random_length(MIX_ETHERNET)), i == 0 ? 0 : gap, 1'b0);
      wait_list_taken(100);
      drain(200);
    end

    // ONE FLOW DRAINS AT ONE DESCRIPTOR A SLOT
    flow = 44;
    sink_mode = SINK_STOP;
    list_start();
    for (int i = 0; i < 40; i++) list_push(make_desc(flow, random_length(MIX_ETHERNET)), 0, 1'b0);
    wait_list_taken(200);
    tick(20);
    log_count = 0;
    log_on = 1'b1;
    sink_mode = SINK_READY;
    drain(300);
    log_on = 1'b0;
    gaps = 0;
    for (int i = 3; i < log_count; i++)
      if (log_cycle[i] - log_cycle[i - 1] != 2) gaps++;
    if (log_count != 40 || gaps != 0)
      fail($sformatf("one backlogged flow drained %0d descriptors with %0d spacings other than one slot", log_count, gaps));
    check_quiet_registers();
  endtask

  // WRAPAROUND
  // Four flows at the largest weight and one at 16.0 send the largest length, so V jumps and the 24-bit tags wrap
  // many times. Two flows at 4.0 wake now and then, idle long enough for their tags to expire.
  task automatic run_wrap();
    int start;
    int next_wake;
    int sleeper;
    longint floor;
    logic [63:0] mask;
    power_up();
    fairness_on = 1'b1;
    mask = '0;
    for (int i = 0; i < 4; i++) begin
      mask[4 + 16 * i > flows - 1 ? 12 : 4 + 16 * i] = 1'b1;
      reg_write(weight_address(4 + 16 * i > flows - 1 ? 12 : 4 + 16 * i), 32'hFFFFFFFF);
    end
    mask[28] = 1'b1;
    reg_write(weight_address(28), 32'h40000);
    reg_write(weight_address(13), 32'h10000);
    reg_write(weight_address(29), 32'h10000);
    bounds_restart();

    source_flows = mask;
    source_cap = 8;
    source_mix = MIX_LARGEST;
    sink_mode = SINK_STOP;
    source_budget = 30;
    source_mode = SOURCE_BACKLOG;
    wait_taken(30, 200);
    sink_mode = SINK_READY;
    source_budget = -1;
    start = cycle;
    next_wake = cycle + random_range(40, 200);
    sleeper = 13;
    while (cycle < start + 1600) begin
      if (cycle >= next_wake && !inject_pending) begin
        inject_desc = make_desc(sleeper, LENGTH_MAX);
        inject_pending = 1'b1;
        sleeper = sleeper == 13 ? 29 : 13;
        next_wake = cycle + random_range(60, 260);
      end
      tick(1);
    end
    drain(2000);
    floor = 0;
    for (int f = 0; f < 64; f++)
      if (mask[f] && weight_shadow[f] == WEIGHT_MAX && increment_sum[f] > floor) floor = increment_sum[f];
    $display("wrap: V advanced by at least %0d, %0d times 2^24", floor, floor >> 24);
    if (floor >> 24 < 2)
      fail("the wraparound run did not carry V past 2^24 twice");
    check_quiet_registers();
  endtask

  // NEW HEADS
  // Eight flows at large reciprocal weights stay backlogged, and every other descriptor goes to the next idle flow,
  // at a small reciprocal weight. That flow is listed as a new head, picked within a slot or two and idle again, so
  // new heads and their weight reads meet the register port's weight accesses in every slot.
  localparam logic [20:0] HEAVY_LOW  = 21'h100000;   // 64.0
  localparam logic [20:0] HEAVY_HIGH = 21'h1FC000;   // 127.0
  localparam logic [20:0] LIGHT_LOW  = 21'h10000;    // 4.0
  localparam logic [20:0] LIGHT_HIGH = 21'h20000;    // 8.0

  task automatic run_new_heads();
    int start;
    int flow;
    int writes;
    logic [63:0] heavy;
    logic [20:0] weight;
    power_up();
    fairness_on = 1'b1;
    heavy = '0;
    for (int i = 0; i < 8; i++) heavy[(i * 9) % flows] = 1'b1;
    for (int f = 0; f < flows; f++) reg_write(weight_address(f), {11'd0, heavy[f] ? HEAVY_HIGH : LIGHT_LOW});
    bounds_restart();

    // PRELOAD
    source_flows = heavy;
    source_cap = 60;
    source_mix = MIX_ETHERNET;
    sink_mode = SINK_STOP;
    source_budget = 64;
    source_mode = SOURCE_BACKLOG;
    wait_taken(64, 400);

    // TRAFFIC
    new_head_turn = 1'b1;
    new_head_next = 0;
    measure_on = 1'b1;
    sink_mode = SINK_READY;
    source_budget = -1;
    source_mode = SOURCE_NEW_HEADS;
    start = cycle;
    writes = 0;
    while (cycle < start + 2400) begin
      flow = random_range(0, flows - 1);
      if (heavy[flow]) weight = 21'(random_range(int'(HEAVY_LOW), int'(HEAVY_HIGH)));
      else weight = 21'(random_range(int'(LIGHT_LOW), int'(LIGHT_HIGH)));
      reg_write(weight_address(flow), {random32() >> 21, weight});
      writes = writes + 1;
      reg_check(weight_address(random_range(0, flows - 1)));
      if (chance(250)) counter_check(REG_ENQ_COUNT + 12'(4 * random_range(0, 2)));
      tick(random_range(4, 60));
    end

    // DRAIN
    drain(2000);
    measure_on = 1'b0;
    check_quiet_registers();
    $display("newheads: %0d descriptors to idle flows, %0d weight writes during the traffic", new_head_count, writes);
    report_rates();
  endtask

  // RUN
  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    enq_valid = 1'b0;
    enq_desc = '0;
    deq_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    running = 1'b0;
    flows = 64;
    core_up = 1'b0;
    ready_cycle = 0;
    release_cycle = 0;
    waiting = 0;
    core_resets = 0;
    axi_resets = 0;
    first_enqueues = 0;
    answered_before = 0;
    answered_okay = 0;
    answered_error = 0;
    answered_latest = 0;
    late_reported = 1'b0;
    next_handle = 0;
    scoreboard_on = 1'b1;
    fairness_on = 1'b0;
    fairness_checks = 0;
    length_largest = 0;
    bytes_sent = 0;
    source_mode = SOURCE_IDLE;
    source_permille = 0;
    source_cap = 40;
    source_mix = MIX_ANY;
    source_budget = -1;
    source_flows = '0;
    offering = 1'b0;
    offer_desc = '0;
    offer_full = 1'b0;
    offer_from = 0;
    offer_gap = 0;
    offer_ready = 1'b0;
    inject_pending = 1'b0;
    inject_desc = '0;
    new_head_turn = 1'b0;
    new_head_next = 0;
    new_head_count = 0;
    held_responses = 0;
    list_count = 0;
    list_next = 0;
    enq_taken = 0;
    sink_mode = SINK_STOP;
    sink_permille = 1000;
    sink_stall_until = 0;
    sink_mask = '0;
    traffic_start = 0;
    deq_hold = 1'b0;
    deq_hold_desc = '0;
    deq_shown = 1'b0;
    deq_taken = 0;
    log_on = 1'b0;
    log_count = 0;
    expect_count = 0;
    expect_next = 0;
    case_on = 1'b0;
    case_mismatches = 0;
    measure_on = 1'b0;
    ready_run = 0;
    window_open = 1'b0;
    window_start = 0;
    window_deqs = 0;
    window_enqs = 0;
    best_start = 0;
    best_end = 0;
    best_deqs = 0;
    best_enqs = 0;
    best_deq_rate = 0.0;
    best_enq_rate = 0.0;
    best_fewest = 0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    bready_permille = 1000;
    rready_permille = 1000;
    last_b_cycle = 0;
    last_r_cycle = 0;
    write_asked = 0;
    write_served = 0;
    read_asked = 0;
    read_served = 0;
    for (int f = 0; f < 64; f++) begin
      weight_bound[f] = WEIGHT_RESET;
      fifo_head[f] = 0;
      fifo_count[f] = 0;
      has_last[f] = 1'b0;
      bytes_at_last[f] = 0;
      inc_at_last[f] = 0;
      last_sent[f] = 0;
      increment_sum[f] = 0;
    end
    for (int h = 0; h < HANDLES; h++) begin
      handle_state[h] = UNUSED;
      taken_cycle[h] = 0;
      shown_cycle[h] = -1;
      bytes_before[h] = 0;
      idle_before[h] = 1'b0;
    end
    queued_total = 0;
    backlogged = 0;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("part=%s", part_name)) part_name = "core";
    if (!$value$plusargs("group=%d", group_number)) group_number = 0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "workload") run_workload(1'b0);
    else if (test_name == "halfshare") run_workload(1'b1);
    else if (test_name == "idle") run_idle();
    else if (test_name == "cases") run_cases();
    else if (test_name == "resets") run_resets();
    else if (test_name == "registers") run_registers();
    else if (test_name == "flows") run_flows();
    else if (test_name == "wrap") run_wrap();
    else if (test_name == "newheads") run_new_heads();
    else begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    finish_run();
  end

  /* verilator public_off */

endmodule
