// ==============================================================
// wmc_register_driver.sv  Four-phase register port master
// ==============================================================

module wmc_register_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import wmc_tb_pkg::*;

  int timeout_cycles = 64;
  int transfers      = 0;
  int aborted        = 0;
  int slowest        = 0;

  // Outside resets the acknowledge must follow the request within six
  // reg_clk cycles each way.
  localparam int HANDSHAKE_LIMIT = 6;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // --------------------------------------------------------------
  // One transfer
  // --------------------------------------------------------------

  // With align clear the request is driven at once, which lets a
  // caller place it in the first reg_clk cycle after a reset.
  task automatic access(input  bit        write,
                        input  bit [5:0]  address,
                        input  bit [31:0] wdata,
                        input  bit        align,
                        output bit [31:0] rdata,
                        output bit        completed);
    int waited;
    bit core_reset;

    completed = 1'b0;
    rdata     = '0;
    if (align) @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req    = 1'b1;
    reg_write  = write;
    reg_addr   = address;
    reg_wdata  = wdata;
    core_reset = rst_n !== 1'b1;

    // acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (rst_n !== 1'b1) core_reset = 1'b1;
      if (reg_rst_n !== 1'b1) begin
        #(DRIVE_DELAY) reg_req = 1'b0;
        aborted++;
        return;
      end
      if (waited == timeout_cycles) begin
        fail($sformatf("register %s of %02h: no acknowledge after %0d reg_clk cycles",
               write ? "write" : "read", address, waited));
        #(DRIVE_DELAY) reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    if (waited > slowest) slowest = waited;
    if (!core_reset && waited > HANDSHAKE_LIMIT + 1)
      fail($sformatf("register %s of %02h: acknowledge rose %0d reg_clk cycles after the request",
             write ? "write" : "read", address, waited - 1));
    rdata = reg_rdata;
    #(DRIVE_DELAY) reg_req = 1'b0;

    // release
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (rst_n !== 1'b1) core_reset = 1'b1;
      if (reg_rst_n !== 1'b1) begin
        aborted++;
        return;
      end
      if (waited == timeout_cycles) begin
        fail($sformatf("register %s of %02h: acknowledge still high %0d reg_clk cycles after the request fell",
               write ? "write" : "read", address, waited));
        return;
      end
    end while (reg_ack !== 1'b0);
    if (!core_reset && waited > HANDSHAKE_LIMIT + 1)
      fail($sformatf("register %s of %02h: acknowledge fell %0d reg_clk cycles after the request",
             write ? "write" : "read", address, waited - 1));
    transfers++;
    completed = 1'b1;
  endtask

  task automatic read(input bit [5:0] address, output bit [31:0] rdata);
    bit completed;
    access(1'b0, address, '0, 1'b1, rdata, completed);
    if (!completed) fail($sformatf("register read of %02h did not complete", address));
  endtask

  task automatic write(input bit [5:0] address, input bit [31:0] wdata);
    bit [31:0] unused;
    bit        completed;
    access(1'b1, address, wdata, 1'b1, unused, completed);
    if (!completed) fail($sformatf("register write of %02h did not complete", address));
  endtask

  // --------------------------------------------------------------
  // Handshake checks
  // --------------------------------------------------------------
  int        reset_age  = 0;
  bit        reset_seen = 1'b0;
  bit        ack_before = 1'b0;
  bit        req_before = 1'b0;
  bit [31:0] data_held  = '0;

  always @(posedge reg_clk) begin
    // The acknowledge falls within four edges of the reset.
    if (reset_age >= 4 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b while the register reset is in effect", reg_ack));

    if (reset_seen && reset_age == 0) begin
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is unknown after reset"));
      if (reg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1)
        fail($sformatf("reg_ack rose with no request"));
      if (reg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1 && reg_req === 1'b1)
        fail($sformatf("reg_ack fell while the request was still high"));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is unknown while reg_ack is high"));
      if (reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== data_held)
        fail($sformatf("reg_rdata changed while reg_ack was high"));
    end

    if (reg_rst_n !== 1'b1) begin
      reset_age++;
      if (reset_age >= 4) reset_seen = 1'b1;
    end
    else
      reset_age = 0;
    ack_before = reg_ack;
    req_before = reg_req;
    data_held  = reg_rdata;
  end

endmodule
