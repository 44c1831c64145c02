// ==============================================================
// wmc_tile_input.sv  SM request register, beat sequencing, ready
// ==============================================================

module wmc_tile_input #(
  parameter int WIDTH  = wmc_pkg::SORT_WIDTH,
  parameter int PLACES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_q_n,
  input  logic                    enable,

  input  logic                    sm_req_valid,
  output logic                    sm_req_ready,
  input  logic [1:0]              sm_req_beat,
  input  logic [319:0]            sm_req_addr,
  input  logic [7:0]              sm_req_mask,
  input  logic                    sm_req_write,
  input  logic [3:0]              sm_req_tag,

  input  logic                    step_release,
  output logic                    step_valid,
  output logic [7:0]              step_side,
  output logic [WIDTH-1:0]        step_active,
  output logic [WIDTH-1:0][39:0]  step_addr,

  output logic                    event_warp,
  output logic                    event_dropped,
  output logic                    busy
);

  localparam int STEPS       = wmc_pkg::THREADS / WIDTH;
  localparam int PLACE_BITS  = $clog2(PLACES + 1);

  // --------------------------------------------------------------
  // S0 register
  // --------------------------------------------------------------

  logic         transfer;
  logic         s0_valid;
  logic [1:0]   s0_beat;
  logic [319:0] s0_addr;
  logic [7:0]   s0_mask;
  logic         s0_write;
  logic [3:0]   s0_tag;
  logic         s0_half;

  assign transfer = sm_req_valid & sm_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      s0_valid <= 1'b0;
    end
    else if (transfer) begin
      s0_valid <= 1'b1;
    end
    else if (STEPS == 1 || s0_half) begin
      s0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      s0_beat  <= sm_req_beat;
      s0_addr  <= sm_req_addr;
      s0_mask  <= sm_req_mask;
      s0_write <= sm_req_write;
      s0_tag   <= sm_req_tag;
    end
  end

  // --------------------------------------------------------------
  // Beat sequencing
  // --------------------------------------------------------------

  logic       in_sync;
  logic [1:0] expected_beat;
  logic       first_look;
  logic       in_order;
  logic       keep;
  logic       keep_q;
  logic       warp_write;
  logic [3:0] warp_tag;

  // A beat is judged once, when its first step is presented
  assign first_look = s0_valid & ~s0_half;
  assign in_order   = in_sync ? (s0_beat == expected_beat) : (s0_beat == 2'd0);
  assign keep       = first_look ? in_order : keep_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      in_sync       <= 1'b0;
      expected_beat <= 2'd0;
      keep_q        <= 1'b0;
    end
    else if (first_look) begin
      in_sync       <= in_order;
      expected_beat <= s0_beat + 2'd1;
      keep_q        <= in_order;
    end
  end

  always_ff @(posedge clk) begin
    if (first_look && s0_beat == 2'd0) begin
      warp_write <= s0_write;
      warp_tag   <= s0_tag;
    end
  end

  // --------------------------------------------------------------
  // Step to the sort network
  // --------------------------------------------------------------

  logic       step_write;
  logic [3:0] step_tag;

  assign step_write = (first_look && s0_beat == 2'd0) ? s0_write : warp_write;
  assign step_tag   = (first_look && s0_beat == 2'd0) ? s0_tag : warp_tag;

  if (STEPS == 1) begin : g_full
    assign step_active = s0_mask;
    assign step_addr   = s0_addr;
  end
  else begin : g_split
    assign step_active = s0_half ? s0_mask[7:4] : s0_mask[3:0];
    assign step_addr   = s0_half ? s0_addr[319:160] : s0_addr[159:0];
  end

  assign step_valid = s0_valid & keep;
  assign step_side  = {s0_half, step_tag, step_write, s0_beat};

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      s0_half <= 1'b0;
    end
    else if (STEPS > 1 && s0_valid) begin
      s0_half <= ~s0_half;
    end
  end

  // --------------------------------------------------------------
  // Events
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      event_warp    <= 1'b0;
      event_dropped <= 1'b0;
    end
    else begin
      event_warp    <= first_look & in_order & (s0_beat == 2'd3);
      event_dropped <= first_look & ~in_order;
    end
  end

  // --------------------------------------------------------------
  // Places and ready
  // --------------------------------------------------------------

  // Every accepted beat claims its steps in the beat buffer at once, so the
  // sort pipeline never stalls. A dropped beat gives its places back.
  logic [PLACE_BITS-1:0] places;
  logic [PLACE_BITS-1:0] places_next;
  logic                  ready_next;

  always_comb begin
    places_next = places;
    if (transfer) begin
      places_next = places_next - PLACE_BITS'(STEPS);
    end
    if (first_look && !in_order) begin
      places_next = places_next + PLACE_BITS'(STEPS);
    end
    if (step_release) begin
      places_next = places_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      places <= PLACE_BITS'(PLACES);
    end
    else begin
      places <= places_next;
    end
  end

  assign ready_next = rst_q_n & enable & (places_next >= PLACE_BITS'(STEPS)) & ~(STEPS > 1 && transfer);

  // The ready flop alone is cleared from the raw reset input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sm_req_ready <= 1'b0;
    end
    else begin
      sm_req_ready <= ready_next;
    end
  end

  assign busy = s0_valid | (places != PLACE_BITS'(PLACES));

endmodule
