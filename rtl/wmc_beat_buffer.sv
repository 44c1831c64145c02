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

  // One place is the head register, the rest form the body behind it
  localparam int BODY       = DEPTH - 1;
  localparam int PTR_BITS   = $clog2(BODY);
  localparam int COUNT_BITS = $clog2(BODY + 1);

  logic                  head_full;
  logic [BITS-1:0]       head_q;
  logic [COUNT_BITS-1:0] count;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic                  body_empty;
  logic [BITS-1:0]       oldest;

  // --------------------------------------------------------------
  // Head, with fall-through when empty
  // --------------------------------------------------------------

  // The head is a register of its own, so only its full flag steers the
  // step into the lookup and the body's read mux stays off that path
  assign head_valid = head_full | in_valid;
  assign head_data  = head_full ? head_q : in_data;

  assign body_empty = (count == '0);

  logic head_load;
  logic head_clk;
  logic push;
  logic pull;

  // The head reloads when it is taken or when a step waits in an empty
  // buffer. It takes the oldest body step, else the arriving one.
  assign head_load = head_full ? (pop & (~body_empty | in_valid)) : (in_valid & ~pop);
  assign pull      = head_full & pop & ~body_empty;
  assign push      = in_valid & head_full & ~(pop & body_empty);

  wmc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (head_full & ~body_empty) ? oldest : in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
    end
    else begin
      head_full <= head_full ? (~pop | ~body_empty | in_valid) : (in_valid & ~pop);
    end
  end

  // --------------------------------------------------------------
  // Body pointers
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end
    else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pull);
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(BODY - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pull) begin
        read_ptr <= (read_ptr == PTR_BITS'(BODY - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------
  // Body entries
  // --------------------------------------------------------------

  logic [BODY-1:0][BITS-1:0] entry;

  for (genvar i = 0; i < BODY; i++) begin : g_entry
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

  always_comb begin
    oldest = '0;
    for (int i = 0; i < BODY; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        oldest = entry[i];
      end
    end
  end

  // --------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------

  logic checks_armed;

  wmc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(push && !pull && count == COUNT_BITS'(BODY)));
    end
  end

endmodule
