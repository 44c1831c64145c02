// ==============================================================
// wmc_beat_buffer.sv  Step FIFO ahead of the merge table
// ==============================================================

module wmc_beat_buffer #(
  parameter int BITS  = 64,
  parameter int DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            in_valid,
  input  logic [BITS-1:0] in_data,

  output logic            head_valid,
  output logic [BITS-1:0] head_data,
  input  logic            pop
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic                  empty;
  logic                  push;
  logic                  pull;

  // --------------------------------------------------------------
  // Head, with fall-through when empty
  // --------------------------------------------------------------

  logic [DEPTH-1:0][BITS-1:0] entry;
  logic [BITS-1:0]            oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        oldest = entry[i];
      end
    end
  end

  assign head_valid = empty ? in_valid : 1'b1;
  assign head_data  = empty ? in_data : oldest;

  assign push = in_valid & ~(empty & pop);
  assign pull = pop & ~empty;

  // --------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------

  // The empty flag is a register of its own, since it steers the head into
  // the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      empty     <= 1'b1;
      write_ptr <= '0;
      read_ptr  <= '0;
    end
    else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pull);
      empty <= (count + COUNT_BITS'(push) - COUNT_BITS'(pull)) == '0;
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pull) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            load;
    logic            gated_clk;
    logic [BITS-1:0] data_q;

    assign load = push & (write_ptr == PTR_BITS'(i));

    wmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= in_data;
    end

    assign entry[i] = data_q;
  end

  // --------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pull && count == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
