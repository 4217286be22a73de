// Weight memory, tag increments and the start and finish tags of new heads.
module txs_tag_unit
  import txs_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 scan_en,
  input  logic                 cycle_a,
  input  logic [TAG_W-1:0]     vtime,

  // SWEEP
  input  logic                 sweep_write,
  input  logic [FLOW_W-1:0]    sweep_address,

  // REGISTER PORT ACCESS
  input  logic                 weight_req,
  input  logic                 weight_write,
  input  logic [FLOW_W-1:0]    weight_flow,
  input  logic [WEIGHT_W-1:0]  weight_wdata,
  output logic                 weight_grant,
  output logic [WEIGHT_W-1:0]  weight_rdata,

  // ENQUEUE THREAD
  input  logic                 e1_valid,
  input  logic                 e1_front,
  input  logic [FLOW_W-1:0]    e1_flow,
  input  logic [LEN_W-1:0]     e1_length,
  input  logic [HANDLE_W-1:0]  e1_handle,

  // REFILL
  input  logic                 refill_read,
  input  logic [FLOW_W-1:0]    refill_read_flow,
  input  logic [LEN_W-1:0]     bank_length,

  // FRONT-BOUND LANDING
  output logic [FLOW_W-1:0]    front_early_flow,     // e2 and e3
  output logic                 front_land,
  output logic [FLOW_W-1:0]    front_land_flow,
  output logic [LEN_W-1:0]     front_land_length,
  output logic [HANDLE_W-1:0]  front_land_handle,
  output logic [INC_W-1:0]     front_land_increment,
  input  logic                 front_new_head,
  input  logic [TAG_W-1:0]     front_last_finish,
  input  logic                 front_expired,

  // REFILL LANDING
  output logic                 refill_land,
  output logic [FLOW_W-1:0]    refill_land_flow,
  output logic [INC_W-1:0]     refill_land_increment,

  // NEW HEAD
  output logic                 head_valid,
  output logic [TAG_W-1:0]     head_start,
  output logic [TAG_W-1:0]     head_finish,
  output logic [TAG_W-1:0]     head_finish_back,   // copy for the finish list's back half
  output logic [FLOW_W-1:0]    head_flow,
  output logic [LEN_W-1:0]     head_length,
  output logic [HANDLE_W-1:0]  head_handle
);

  logic cycle_b;

  assign cycle_b = ~cycle_a;

  // WEIGHT MEMORY
  // Front-bound reads take B cycles and refill reads A cycles. The register
  // port gets only the cycles that neither uses.
  logic                front_read;
  logic                refill_weight_read;
  logic                ram_enable;
  logic                ram_write;
  logic [FLOW_W-1:0]   ram_address;
  logic [WEIGHT_W-1:0] ram_wdata;
  logic [WEIGHT_W-1:0] ram_rdata;

  assign front_read = cycle_b & e1_valid & e1_front;
  assign refill_weight_read = cycle_a & refill_read;
  assign weight_grant = weight_req & ~front_read & ~refill_weight_read & ~sweep_write & ~srst;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_address = sweep_address;
    ram_wdata = WEIGHT_RESET;
    if (!sweep_write) begin
      ram_enable = front_read | refill_weight_read | weight_grant;
      ram_write = weight_grant & weight_write;
      ram_wdata = weight_wdata;
      if (front_read) begin
        ram_address = e1_flow;
      end else if (refill_weight_read) begin
        ram_address = refill_read_flow;
      end else begin
        ram_address = weight_flow;
      end
    end
  end

  txs_weight_ram u_weight_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign weight_rdata = ram_rdata;

  // FRONT-BOUND E2 AND E3
  // Stage registers move at the end of B cycles, one descriptor a slot.
  logic                front_early_valid;
  logic [LEN_W-1:0]    front_early_length;
  logic [HANDLE_W-1:0] front_early_handle;
  logic [WEIGHT_W-1:0] front_weight;
  logic                front_early_clock;
  logic                front_weight_clock;

  always_ff @(posedge clk) begin
    if (srst) begin
      front_early_valid <= 1'b0;
    end else if (cycle_b) begin
      front_early_valid <= e1_valid & e1_front;
    end
  end

  txs_clock_gate u_front_early_gate (
    .clk     (clk),
    .enable  (front_read | srst),
    .scan_en (scan_en),
    .gclk    (front_early_clock)
  );

  always_ff @(posedge front_early_clock) begin
    if (srst) begin
      front_early_flow   <= '0;
      front_early_length <= '0;
      front_early_handle <= '0;
    end else begin
      front_early_flow   <= e1_flow;
      front_early_length <= e1_length;
      front_early_handle <= e1_handle;
    end
  end

  txs_clock_gate u_front_weight_gate (
    .clk     (clk),
    .enable  ((cycle_a & front_early_valid) | srst),
    .scan_en (scan_en),
    .gclk    (front_weight_clock)
  );

  always_ff @(posedge front_weight_clock) begin
    if (srst) begin
      front_weight <= '0;
    end else begin
      front_weight <= ram_rdata;
    end
  end

  // FRONT-BOUND MULTIPLY AND E4
  logic                front_late_valid;
  logic [INC_W-1:0]    front_increment;
  logic                front_late_clock;

  assign front_increment = INC_W'((PROD_W'(front_early_length) * PROD_W'(front_weight)) >> FRAC_W);

  always_ff @(posedge clk) begin
    if (srst) begin
      front_late_valid <= 1'b0;
    end else if (cycle_b) begin
      front_late_valid <= front_early_valid;
    end
  end

  txs_clock_gate u_front_late_gate (
    .clk     (clk),
    .enable  ((cycle_b & front_early_valid) | srst),
    .scan_en (scan_en),
    .gclk    (front_late_clock)
  );

  always_ff @(posedge front_late_clock) begin
    if (srst) begin
      front_land_flow      <= '0;
      front_land_length    <= '0;
      front_land_handle    <= '0;
      front_land_increment <= '0;
    end else begin
      front_land_flow      <= front_early_flow;
      front_land_length    <= front_early_length;
      front_land_handle    <= front_early_handle;
      front_land_increment <= front_increment;
    end
  end

  assign front_land = cycle_a & front_late_valid;

  // REFILL WEIGHT
  // The length is captured here as well as in the queue manager, so the
  // multiplier does not wait behind the lookahead table's fanout.
  logic                refill_early;
  logic                refill_late;
  logic [WEIGHT_W-1:0] refill_weight;
  logic [LEN_W-1:0]    refill_length;
  logic                refill_clock;

  always_ff @(posedge clk) begin
    if (srst) begin
      refill_early <= 1'b0;
      refill_late  <= 1'b0;
    end else begin
      refill_early <= refill_weight_read;
      refill_late  <= refill_early;
    end
  end

  txs_clock_gate u_refill_gate (
    .clk     (clk),
    .enable  (refill_early | srst),
    .scan_en (scan_en),
    .gclk    (refill_clock)
  );

  always_ff @(posedge refill_clock) begin
    if (srst) begin
      refill_weight    <= '0;
      refill_length    <= '0;
      refill_land_flow <= '0;
    end else begin
      refill_weight    <= ram_rdata;
      refill_length    <= bank_length;
      refill_land_flow <= refill_read_flow;
    end
  end

  // REFILL MULTIPLY
  assign refill_land_increment = INC_W'((PROD_W'(refill_length) * PROD_W'(refill_weight)) >> FRAC_W);
  assign refill_land = refill_late;

  // NEW HEAD TAGS
  // Only front-bound descriptors form new heads. A refill always finds its
  // flow listed, because a pick that leaves four or more descriptors also
  // leaves the next one in L1 or landing before the refill.
  // Both candidate finish tags are summed from registers, and the start
  // choice selects between them at the end.
  logic [TAG_W-1:0] vtime_finish;
  logic [TAG_W-1:0] last_finish;
  logic             start_at_vtime;
  logic             front_head;
  logic             head_clock;
  logic [TAG_W-1:0] head_finish_next;
  logic [TAG_W-1:0] head_finish_inverted;

  assign vtime_finish = vtime + TAG_W'(front_land_increment);
  assign last_finish = front_last_finish + TAG_W'(front_land_increment);
  assign start_at_vtime = front_expired | tag_le(front_last_finish, vtime);
  assign front_head = front_land & front_new_head;
  assign head_finish_next = start_at_vtime ? vtime_finish : last_finish;

  always_ff @(posedge clk) begin
    if (srst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= front_head;
    end
  end

  txs_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (front_head | srst),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  // The finish tag has a second copy for the back half of the finish list's
  // compares. It is held inverted, so that synthesis keeps it apart.
  always_ff @(posedge head_clock) begin
    if (srst) begin
      head_start           <= '0;
      head_finish          <= '0;
      head_finish_inverted <= '1;
      head_flow            <= '0;
      head_length          <= '0;
      head_handle          <= '0;
    end else begin
      head_start           <= start_at_vtime ? vtime : front_last_finish;
      head_finish          <= head_finish_next;
      head_finish_inverted <= ~head_finish_next;
      head_flow            <= front_land_flow;
      head_length          <= front_land_length;
      head_handle          <= front_land_handle;
    end
  end

  assign head_finish_back = ~head_finish_inverted;

endmodule
