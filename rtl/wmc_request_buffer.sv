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

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // --------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------

  // The tile pins arrive over a long top wire, so they go straight into
  // flops. The data register has no enable because the tile holds its
  // issue register between requests.
  logic                    arrived_valid;
  logic [REQUEST_BITS-1:0] arrived_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
    end else begin
      arrived_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_request <= in_request;
  end

  // --------------------------------------------------------------
  // Buffer control
  // --------------------------------------------------------------

  // empty and head_valid are flops of their own beside the count, because
  // they start the path through the arbiter to the cache port register.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    empty;
  logic                    push;
  logic                    pop;

  // An empty buffer passes the registered request straight to the arbiter
  assign push = arrived_valid && !(empty && grant);
  assign pop  = grant && !empty;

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
      .enable      (arrived_valid && (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= arrived_request;
    end

    assign entry[index] = stored;
  end

  assign head_request = empty ? arrived_request : entry[read_pointer];

  // --------------------------------------------------------------
  // Pointers and fill count
  // --------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;

  assign write_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next  = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      empty         <= 1'b1;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      count <= count_next;
      empty      <= (count_next == '0);
      head_valid <= (count_next != '0) || in_valid;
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

  logic checks_armed;

  wmc_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(arrived_valid && (count == COUNT_BITS'(DEPTH))));
      assert (!(grant && !head_valid));
      assert (empty == (count == '0));
      assert (head_valid == (!empty || arrived_valid));
    end
  end

endmodule
