// ==============================================================
// wmc_arbiter.sv  Round-robin grant of one cache port
// ==============================================================

module wmc_arbiter #(
  parameter int REQUESTERS = wmc_pkg::TILES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [REQUESTERS-1:0]         request,
  input  logic                          available,
  output logic [REQUESTERS-1:0]         grant,
  output logic [$clog2(REQUESTERS)-1:0] grant_index,
  output logic                          grant_valid
);

  localparam int INDEX_BITS = $clog2(REQUESTERS);

  // Requesters above the last grant come first. The mask is kept as a
  // register, so the request path is two priority searches and a select.
  logic [REQUESTERS-1:0] upper_mask;
  logic [REQUESTERS-1:0] upper;
  logic [REQUESTERS-1:0] upper_first;
  logic [REQUESTERS-1:0] lower_first;

  assign upper = request & upper_mask;

  // --------------------------------------------------------------
  // Priority search
  // --------------------------------------------------------------

  always_comb begin
    logic upper_seen;
    logic lower_seen;
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      upper_first[index] = upper[index] && !upper_seen;
      lower_first[index] = request[index] && !lower_seen;
      upper_seen         = upper_seen || upper[index];
      lower_seen         = lower_seen || request[index];
    end
  end

  // --------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------

  assign grant_valid = available && (request != '0);
  assign grant       = !available ? '0 : ((upper != '0) ? upper_first : lower_first);

  always_comb begin
    grant_index = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      if (grant[index]) begin
        grant_index = grant_index | INDEX_BITS'(index);
      end
    end
  end

  // --------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------

  logic [REQUESTERS-1:0] granted_below;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      granted_below[index] = seen;
      seen                 = seen || grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '1;
    end else if (grant_valid) begin
      upper_mask <= granted_below;
    end
  end

endmodule
