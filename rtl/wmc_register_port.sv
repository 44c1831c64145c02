// ==============================================================
// wmc_register_port.sv  Register port handshake on reg_clk
// ==============================================================

module wmc_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        ack_core,
  input  logic [31:0] read_data_core
);

  // --------------------------------------------------------------
  // Register-domain reset
  // --------------------------------------------------------------

  logic rst_n;

  wmc_reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // --------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------

  // The host holds write, address and data while reg_req is high, so the
  // core reads them only after the synchronized request has risen.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    request_write   <= reg_write;
    request_address <= reg_addr;
    request_data    <= reg_wdata;
  end

  // --------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------

  logic ack_sync;

  wmc_sync2 #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (reg_clk),
    .d   (ack_core),
    .q   (ack_sync)
  );

  // A reset of this domain that meets its minimum length outlasts the
  // core's acknowledge of an access in flight, so no old acknowledge is
  // passed on after it.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_sync;
      if (ack_sync && !reg_ack) begin
        reg_rdata <= read_data_core;
      end
    end
  end

endmodule
