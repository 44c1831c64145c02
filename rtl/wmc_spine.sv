// ==============================================================
// wmc_spine.sv  Arbiters, credits, reply fan-out and registers
// ==============================================================

module wmc_spine
  import wmc_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           reg_clk,
  input  logic                                           reg_rst_n,
  input  logic                                           scan_en,
  input  logic                                           test_mode,

  output logic                                           tile_rst_n,
  output logic [TILES-1:0]                               tile_enable,
  input  logic [TILES-1:0][PORTS-1:0]                    issue_valid,
  input  logic [TILES-1:0][PORTS-1:0][LINE_BITS-1:0]     issue_line,
  input  logic [TILES-1:0][PORTS-1:0][3:0]               issue_sectors,
  input  logic [TILES-1:0][PORTS-1:0]                    issue_write,
  input  logic [TILES-1:0][PORTS-1:0][TILE_TAG_BITS-1:0] issue_tag,
  output logic [TILES-1:0][PORTS-1:0]                    issue_credit,
  output logic [PORTS-1:0][TILES-1:0]                    reply_valid,
  output logic [PORTS-1:0][TILE_TAG_BITS-1:0]            reply_tag,
  output logic [PORTS-1:0][1:0]                          reply_sector,
  output logic [PORTS-1:0][SECTOR_BITS-1:0]              reply_data,
  input  logic [TILES-1:0]                               event_warp,
  input  logic [TILES-1:0]                               event_dropped,
  input  logic [TILES-1:0]                               event_unmatched,
  input  logic [TILES-1:0]                               busy,

  output logic [PORTS-1:0]                               cache_req_valid,
  output logic [PORTS-1:0][LINE_BITS-1:0]                cache_req_line,
  output logic [PORTS-1:0][3:0]                          cache_req_sectors,
  output logic [PORTS-1:0]                               cache_req_write,
  output logic [PORTS-1:0][CACHE_TAG_BITS-1:0]           cache_req_tag,
  input  logic [PORTS-1:0]                               cache_req_credit,
  input  logic [PORTS-1:0]                               cache_rsp_valid,
  input  logic [PORTS-1:0][CACHE_TAG_BITS-1:0]           cache_rsp_tag,
  input  logic [PORTS-1:0][1:0]                          cache_rsp_sector,
  input  logic [PORTS-1:0][SECTOR_BITS-1:0]              cache_rsp_data,

  input  logic                                           reg_req,
  input  logic                                           reg_write,
  input  logic [5:0]                                     reg_addr,
  input  logic [31:0]                                    reg_wdata,
  output logic                                           reg_ack,
  output logic [31:0]                                    reg_rdata
);

  localparam int TILE_BITS    = $clog2(TILES);
  localparam int REQUEST_BITS = LINE_BITS + 4 + 1 + TILE_TAG_BITS;
  localparam int CREDIT_BITS  = $clog2(CACHE_CREDITS + 1);
  localparam int COUNTERS     = TILES + 2 * PORTS + 2;

  // --------------------------------------------------------------
  // Core reset and drain window
  // --------------------------------------------------------------

  logic core_rst_n;
  logic draining;

  wmc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign tile_rst_n = core_rst_n;

  wmc_drain_counter u_drain (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .draining (draining)
  );

  // --------------------------------------------------------------
  // Tile events and status
  // --------------------------------------------------------------

  logic [TILES-1:0] warp_seen;
  logic [TILES-1:0] dropped_seen;
  logic [TILES-1:0] unmatched_seen;
  logic [TILES-1:0] busy_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      warp_seen      <= '0;
      dropped_seen   <= '0;
      unmatched_seen <= '0;
      busy_seen      <= '0;
    end else begin
      warp_seen      <= event_warp;
      dropped_seen   <= event_dropped;
      unmatched_seen <= event_unmatched;
      busy_seen      <= busy;
    end
  end

  // --------------------------------------------------------------
  // Cache request ports
  // --------------------------------------------------------------

  logic [PORTS-1:0][CREDIT_BITS-1:0] credits;
  logic [PORTS-1:0]                  credit_overflow;
  logic [PORTS-1:0]                  request_sent;
  logic [PORTS-1:0]                  reply_received;

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    // Request buffers
    logic [TILES-1:0]                   head_valid;
    logic [TILES-1:0][REQUEST_BITS-1:0] head_request;
    logic [TILES-1:0]                   grant;

    for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
      wmc_request_buffer #(
        .REQUEST_BITS (REQUEST_BITS)
      ) u_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .in_valid     (issue_valid[tile][port]),
        .in_request   ({issue_line[tile][port], issue_sectors[tile][port], issue_write[tile][port], issue_tag[tile][port]}),
        .head_valid   (head_valid[tile]),
        .head_request (head_request[tile]),
        .grant        (grant[tile]),
        .credit       (issue_credit[tile][port])
      );
    end

    // Arbiter and cache credits
    logic                 available;
    logic                 grant_valid;
    logic [TILE_BITS-1:0] grant_index;

    wmc_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .request     (head_valid),
      .available   (available),
      .grant       (grant),
      .grant_index (grant_index),
      .grant_valid (grant_valid)
    );

    wmc_credit_counter u_credits (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .draining  (draining),
      .credit_in (cache_req_credit[port]),
      .spend     (grant_valid),
      .count     (credits[port]),
      .available (available),
      .overflow  (credit_overflow[port])
    );

    // Port register
    logic [REQUEST_BITS-1:0] granted_request;
    logic                    sent_valid;
    logic [REQUEST_BITS-1:0] sent_request;
    logic [TILE_BITS-1:0]    sent_tile;

    always_comb begin
      granted_request = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        granted_request = granted_request | (head_request[tile] & {REQUEST_BITS{grant[tile]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        sent_valid <= 1'b0;
      end else begin
        sent_valid <= grant_valid;
      end
    end

    // The request fields load in every cycle, without the grant as an
    // enable, to keep a gate off the arbiter's path. They are zero while
    // cache_req_valid is low.
    always_ff @(posedge clk) begin
      sent_request <= granted_request;
      sent_tile    <= grant_index;
    end

    assign cache_req_valid[port]   = sent_valid;
    assign cache_req_line[port]    = sent_request[REQUEST_BITS-1 -: LINE_BITS];
    assign cache_req_sectors[port] = sent_request[TILE_TAG_BITS+1 +: 4];
    assign cache_req_write[port]   = sent_request[TILE_TAG_BITS];
    assign cache_req_tag[port]     = {sent_tile, sent_request[TILE_TAG_BITS-1:0]};
    assign request_sent[port]      = sent_valid;

    // Replies
    wmc_reply_fanout u_reply (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .draining     (draining),
      .rsp_valid    (cache_rsp_valid[port]),
      .rsp_tag      (cache_rsp_tag[port]),
      .rsp_sector   (cache_rsp_sector[port]),
      .rsp_data     (cache_rsp_data[port]),
      .reply_valid  (reply_valid[port]),
      .reply_tag    (reply_tag[port]),
      .reply_sector (reply_sector[port]),
      .reply_data   (reply_data[port]),
      .received     (reply_received[port])
    );
  end

  // --------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_carry;

  wmc_event_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .warp          (warp_seen),
    .dropped       (dropped_seen),
    .unmatched     (unmatched_seen),
    .request       (request_sent),
    .reply         (reply_received),
    .counter       (counter),
    .counter_carry (counter_carry)
  );

  // --------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        ack_core;
  logic [31:0] read_data_core;
  logic [TILES-1:0] enable_mask;

  wmc_register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_core        (ack_core),
    .read_data_core  (read_data_core)
  );

  wmc_register_block #(
    .CREDIT_BITS (CREDIT_BITS)
  ) u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_core        (ack_core),
    .read_data_core  (read_data_core),
    .draining        (draining),
    .busy            (busy_seen),
    .credits         (credits),
    .unmatched       (unmatched_seen),
    .dropped         (dropped_seen),
    .overflow        (credit_overflow),
    .counter         (counter),
    .counter_carry   (counter_carry),
    .enable          (enable_mask)
  );

  // --------------------------------------------------------------
  // Tile enable
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_enable <= '0;
    end else begin
      tile_enable <= enable_mask & {TILES{!draining}};
    end
  end

endmodule
