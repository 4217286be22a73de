// WF2Q+ transmit sequencer of one 200 GbE port.
module doorway_txs
  import txs_pkg::*;
(
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,

  // ENQUEUE PORT
  input  logic                enq_valid,
  output logic                enq_ready,
  input  logic [DESC_W-1:0]   enq_desc,

  // DEQUEUE PORT
  output logic                deq_valid,
  input  logic                deq_ready,
  output logic [DESC_W-1:0]   deq_desc,

  // REGISTER PORT
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  // SCAN
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,     // chains are stitched after floorplan
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  assign scan_out = '0;

  // RESETS
  logic core_port_rst_n;
  logic srst;
  logic axi_port_rst_n;
  logic axi_srst;

  txs_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .port_rst_n (core_port_rst_n),
    .srst       (srst)
  );

  txs_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .scan_en    (scan_en),
    .port_rst_n (axi_port_rst_n),
    .srst       (axi_srst)
  );

  // SLOT PHASE
  // Set during reset so that the 64 sweep cycles end on an A cycle and the
  // first cycle with enq_ready high is a B cycle.
  logic cycle_a;

  always_ff @(posedge clk) begin
    if (srst) begin
      cycle_a <= 1'b1;
    end else begin
      cycle_a <= ~cycle_a;
    end
  end

  // REGISTER PORT
  logic                req;
  logic                req_write;
  logic [11:2]         req_addr;
  logic [31:0]         req_wdata;
  logic [3:0]          req_wstrb;
  logic                ack;
  logic                ack_error;
  logic [31:0]         ack_rdata;
  logic                core_ready;
  logic [FLOWS-1:0]    flow_enable;
  logic                weight_req;
  logic                weight_write;
  logic [FLOW_W-1:0]   weight_flow;
  logic [WEIGHT_W-1:0] weight_wdata;
  logic                weight_grant;
  logic [WEIGHT_W-1:0] weight_rdata;
  logic                enq_accept;
  logic                discard;
  logic [2:0]          discard_reason;
  logic                deq_transfer;

  txs_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .port_rst_n    (axi_port_rst_n),
    .srst          (axi_srst),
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
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .core_ready    (core_ready)
  );

  logic sweep_done;

  txs_config u_config (
    .clk            (clk),
    .srst           (srst),
    .scan_en        (scan_en),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .core_ready     (core_ready),
    .sweep_done     (sweep_done),
    .flow_enable    (flow_enable),
    .weight_req     (weight_req),
    .weight_write   (weight_write),
    .weight_flow    (weight_flow),
    .weight_wdata   (weight_wdata),
    .weight_grant   (weight_grant),
    .weight_rdata   (weight_rdata),
    .enq_accept     (enq_accept),
    .discard        (discard),
    .discard_reason (discard_reason),
    .deq_transfer   (deq_transfer)
  );

  // ENQUEUE THREAD
  logic                pick_valid;
  logic [FLOW_W-1:0]   pick_flow;
  logic [LEN_W-1:0]    pick_length;
  logic [HANDLE_W-1:0] pick_handle;
  logic [TAG_W-1:0]    pick_finish;
  logic                pick_refill;
  logic                state_read;
  logic [FLOW_W-1:0]   state_read_flow;
  logic                e1_valid;
  logic                e1_front;
  logic [FLOW_W-1:0]   e1_flow;
  logic [LEN_W-1:0]    e1_length;
  logic [HANDLE_W-1:0] e1_handle;
  logic [SLOT_W-1:0]   e1_tail;

  txs_enq_stage u_enq_stage (
    .clk             (clk),
    .srst            (srst),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .cycle_a         (cycle_a),
    .sweep_done      (sweep_done),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_desc        (enq_desc),
    .flow_enable     (flow_enable),
    .pick_valid      (pick_valid),
    .pick_flow       (pick_flow),
    .pick_refill     (pick_refill),
    .state_read      (state_read),
    .state_read_flow (state_read_flow),
    .e1_valid        (e1_valid),
    .e1_front        (e1_front),
    .e1_flow         (e1_flow),
    .e1_length       (e1_length),
    .e1_handle       (e1_handle),
    .enq_accept      (enq_accept),
    .discard         (discard),
    .discard_reason  (discard_reason)
  );

  // FLOW STATE
  logic                sweep_write;
  logic [FLOW_W-1:0]   sweep_address;
  logic [TAG_W-1:0]    vtime;
  logic                refill_read;
  logic [FLOW_W-1:0]   refill_read_flow;
  logic [SLOT_W-1:0]   refill_head;
  logic [FLOW_W-1:0]   front_early_flow;
  logic [FLOW_W-1:0]   front_land_flow;
  logic [TAG_W-1:0]    front_last_finish;
  logic                front_expired;

  txs_flow_state u_flow_state (
    .clk                (clk),
    .srst               (srst),
    .scan_en            (scan_en),
    .cycle_a            (cycle_a),
    .vtime_epoch        (vtime[TAG_W-1 -: 4]),
    .sweep_done         (sweep_done),
    .sweep_write        (sweep_write),
    .sweep_address      (sweep_address),
    .state_read         (state_read),
    .state_read_flow    (state_read_flow),
    .e1_valid           (e1_valid),
    .e1_front           (e1_front),
    .e1_flow            (e1_flow),
    .e1_tail            (e1_tail),
    .pick_valid         (pick_valid),
    .pick_flow          (pick_flow),
    .pick_finish        (pick_finish),
    .pick_refill        (pick_refill),
    .refill_read        (refill_read),
    .refill_read_flow   (refill_read_flow),
    .refill_head        (refill_head),
    .front_early_flow   (front_early_flow),
    .front_land_flow    (front_land_flow),
    .front_last_finish  (front_last_finish),
    .front_expired      (front_expired)
  );

  // QUEUE BANKS
  logic [LEN_W-1:0]    bank_length;
  logic [LEN_W-1:0]    refill_length;
  logic [HANDLE_W-1:0] refill_handle;

  txs_queue_manager u_queue_manager (
    .clk              (clk),
    .srst             (srst),
    .scan_en          (scan_en),
    .cycle_a          (cycle_a),
    .e1_valid         (e1_valid),
    .e1_front         (e1_front),
    .e1_flow          (e1_flow),
    .e1_length        (e1_length),
    .e1_handle        (e1_handle),
    .e1_tail          (e1_tail),
    .refill_read      (refill_read),
    .refill_read_flow (refill_read_flow),
    .refill_head      (refill_head),
    .bank_length      (bank_length),
    .refill_length    (refill_length),
    .refill_handle    (refill_handle)
  );

  // TAGS
  logic                front_land;
  logic [LEN_W-1:0]    front_land_length;
  logic [HANDLE_W-1:0] front_land_handle;
  logic [INC_W-1:0]    front_land_increment;
  logic                front_new_head;
  logic                refill_land;
  logic [FLOW_W-1:0]   refill_land_flow;
  logic [INC_W-1:0]    refill_land_increment;
  logic                head_valid;
  logic [TAG_W-1:0]    head_start;
  logic [TAG_W-1:0]    head_finish;
  logic [TAG_W-1:0]    head_finish_back;
  logic [FLOW_W-1:0]   head_flow;
  logic [LEN_W-1:0]    head_length;
  logic [HANDLE_W-1:0] head_handle;

  txs_tag_unit u_tag_unit (
    .clk                   (clk),
    .srst                  (srst),
    .scan_en               (scan_en),
    .cycle_a               (cycle_a),
    .vtime                 (vtime),
    .sweep_write           (sweep_write),
    .sweep_address         (sweep_address),
    .weight_req            (weight_req),
    .weight_write          (weight_write),
    .weight_flow           (weight_flow),
    .weight_wdata          (weight_wdata),
    .weight_grant          (weight_grant),
    .weight_rdata          (weight_rdata),
    .e1_valid              (e1_valid),
    .e1_front              (e1_front),
    .e1_flow               (e1_flow),
    .e1_length             (e1_length),
    .e1_handle             (e1_handle),
    .refill_read           (refill_read),
    .refill_read_flow      (refill_read_flow),
    .bank_length           (bank_length),
    .front_early_flow      (front_early_flow),
    .front_land            (front_land),
    .front_land_flow       (front_land_flow),
    .front_land_length     (front_land_length),
    .front_land_handle     (front_land_handle),
    .front_land_increment  (front_land_increment),
    .front_new_head        (front_new_head),
    .front_last_finish     (front_last_finish),
    .front_expired         (front_expired),
    .refill_land           (refill_land),
    .refill_land_flow      (refill_land_flow),
    .refill_land_increment (refill_land_increment),
    .head_valid            (head_valid),
    .head_start            (head_start),
    .head_finish           (head_finish),
    .head_finish_back      (head_finish_back),
    .head_flow             (head_flow),
    .head_length           (head_length),
    .head_handle           (head_handle)
  );

  // LOOKAHEAD
  logic                succ_valid;
  logic [LEN_W-1:0]    succ_length;
  logic [HANDLE_W-1:0] succ_handle;
  logic [INC_W-1:0]    succ_inc;

  txs_lookahead u_lookahead (
    .clk                   (clk),
    .srst                  (srst),
    .scan_en               (scan_en),
    .cycle_a               (cycle_a),
    .front_land            (front_land),
    .front_land_flow       (front_land_flow),
    .front_land_length     (front_land_length),
    .front_land_handle     (front_land_handle),
    .front_land_increment  (front_land_increment),
    .front_new_head        (front_new_head),
    .refill_land           (refill_land),
    .refill_land_flow      (refill_land_flow),
    .refill_length         (refill_length),
    .refill_handle         (refill_handle),
    .refill_land_increment (refill_land_increment),
    .pick_valid            (pick_valid),
    .pick_flow             (pick_flow),
    .succ_valid            (succ_valid),
    .succ_length           (succ_length),
    .succ_handle           (succ_handle),
    .succ_inc              (succ_inc)
  );

  // SELECTION
  logic out_room;

  txs_selector u_selector (
    .clk              (clk),
    .srst             (srst),
    .scan_en          (scan_en),
    .cycle_a          (cycle_a),
    .head_valid       (head_valid),
    .head_start       (head_start),
    .head_finish      (head_finish),
    .head_finish_back (head_finish_back),
    .head_flow        (head_flow),
    .head_length      (head_length),
    .head_handle      (head_handle),
    .out_room         (out_room),
    .pick_valid       (pick_valid),
    .pick_flow        (pick_flow),
    .pick_length      (pick_length),
    .pick_handle      (pick_handle),
    .pick_finish      (pick_finish),
    .succ_valid       (succ_valid),
    .succ_length      (succ_length),
    .succ_handle      (succ_handle),
    .succ_inc         (succ_inc),
    .vtime            (vtime)
  );

  // OUTPUT BUFFER
  txs_deq_stage u_deq_stage (
    .clk          (clk),
    .srst         (srst),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .cycle_a      (cycle_a),
    .pick_valid   (pick_valid),
    .pick_flow    (pick_flow),
    .pick_length  (pick_length),
    .pick_handle  (pick_handle),
    .out_room     (out_room),
    .deq_valid    (deq_valid),
    .deq_ready    (deq_ready),
    .deq_desc     (deq_desc),
    .deq_transfer (deq_transfer)
  );

endmodule
