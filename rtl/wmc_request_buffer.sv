// ==============================================================
// wmc_request_buffer.sv  Spine request FIFO of one tile port
// ==============================================================

module wmc_request_buffer #(
  parameter int DEPTH        = wmc_pkg::SPINE_DEPTH,
  parameter int REQUEST_BITS = 46
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [REQUEST_BITS-1:0] in_request,
  output logic                    head_valid,
  output logic [REQUEST_BITS-1:0] head_request,
  input  logic                    grant,
  output logic                    credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    push;
  logic                    pop;

  assign empty = (count == '0);

  // An empty buffer passes the incoming request straight to the arbiter
  assign head_valid   = !empty || in_valid;
  assign push         = in_valid && !(empty && grant);
  assign pop          = grant && !empty;

  // --------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------

  // An entry is written whenever a request arrives at the write pointer,
  // also when it passes through. The entry is free then, and the gate
  // enable stays off the arbiter's path.
  logic [DEPTH-1:0][REQUEST_BITS-1:0] entry;
  logic [DEPTH-1:0]                   entry_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [REQUEST_BITS-1:0] stored;

    wmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= in_request;
    end

    assign entry[index] = stored;
  end

  assign head_request = empty ? in_request : entry[read_pointer];

  // --------------------------------------------------------------
  // Pointers and fill count
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // --------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------

  // A request that passes through returns its credit like a popped one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= grant;
    end
  end

  // --------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && (count == (POINTER_BITS + 1)'(DEPTH))));
      assert (!(grant && !head_valid));
    end
  end

endmodule
