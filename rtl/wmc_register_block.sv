// ==============================================================
// wmc_register_block.sv  Core side of the register port
// ==============================================================

module wmc_register_block #(
  parameter int TILES       = wmc_pkg::TILES,
  parameter int PORTS       = wmc_pkg::PORTS,
  parameter int CREDIT_BITS = 5
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              request,
  input  logic                              request_write,
  input  logic [5:0]                        request_address,
  input  logic [31:0]                       request_data,
  output logic                              ack_core,
  output logic [31:0]                       read_data_core,
  input  logic                              draining,
  input  logic [TILES-1:0]                  busy,
  input  logic [PORTS-1:0][CREDIT_BITS-1:0] credits,
  input  logic [TILES-1:0]                  unmatched,
  input  logic [TILES-1:0]                  dropped,
  input  logic [PORTS-1:0]                  overflow,
  input  logic [TILES+2*PORTS+1:0][31:0]    counter,
  input  logic [TILES+2*PORTS+1:0]          counter_carry,
  output logic [TILES-1:0]                  enable
);

  localparam int COUNTERS = TILES + 2 * PORTS + 2;

  // --------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------

  logic request_sync;

  wmc_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // --------------------------------------------------------------
  // Access and acknowledge
  // --------------------------------------------------------------

  // ack_core and the read data have no reset. A core reset must not cut
  // short the acknowledge of an access that completed before it, so the
  // acknowledge falls only with the synchronized request. No access is
  // made while the core is in reset.
  logic access;
  logic write;

  assign access = request_sync && !ack_core && rst_n;
  assign write  = access && request_write;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack_core <= 1'b0;
    end else if (access) begin
      ack_core <= 1'b1;
    end
  end

  // --------------------------------------------------------------
  // ENABLE
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '1;
    end else if (write && (request_address == 6'h00)) begin
      enable <= request_data[TILES-1:0];
    end
  end

  // --------------------------------------------------------------
  // ERROR
  // --------------------------------------------------------------

  // A bit that is set and cleared in the same cycle stays set
  logic [TILES-1:0] unmatched_error;
  logic [PORTS-1:0] overflow_error;
  logic [TILES-1:0] dropped_error;
  logic             error_write;

  assign error_write = write && (request_address == 6'h02);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched_error <= '0;
      overflow_error  <= '0;
      dropped_error   <= '0;
    end else begin
      if (error_write) begin
        unmatched_error <= (unmatched_error & ~request_data[7:0]) | unmatched;
        overflow_error  <= (overflow_error & ~request_data[9:8]) | overflow;
        dropped_error   <= (dropped_error & ~request_data[23:16]) | dropped;
      end else begin
        unmatched_error <= unmatched_error | unmatched;
        overflow_error  <= overflow_error | overflow;
        dropped_error   <= dropped_error | dropped;
      end
    end
  end

  // --------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------

  // Counters padded to the 16 words of their address block. The pending
  // carry of the selected counter is added after the select.
  logic [15:0][31:0] counter_word;
  logic [15:0]       counter_word_carry;
  logic [31:0]       counter_raw;
  logic [31:0]       counter_value;
  logic [31:0]       read_value;

  always_comb begin
    counter_word       = '0;
    counter_word_carry = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_word[index]       = counter[index];
      counter_word_carry[index] = counter_carry[index];
    end
  end

  assign counter_raw   = counter_word[request_address[3:0]];
  assign counter_value = {counter_raw[31:16] + 16'(counter_word_carry[request_address[3:0]]), counter_raw[15:0]};

  always_comb begin
    read_value = '0;
    case (request_address)
      6'h00: begin
        read_value[TILES-1:0] = enable;
      end
      6'h01: begin
        read_value[0]     = draining;
        read_value[15:8]  = busy;
        read_value[20:16] = credits[0];
        read_value[25:21] = credits[1];
      end
      6'h02: begin
        read_value[7:0]   = unmatched_error;
        read_value[9:8]   = overflow_error;
        read_value[23:16] = dropped_error;
      end
      default: begin
        if (request_address[5:4] == 2'b01) begin
          read_value = counter_value;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_core <= read_value;
    end
  end

endmodule
