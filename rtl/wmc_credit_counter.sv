// ==============================================================
// wmc_credit_counter.sv  Cache credits of one port
// ==============================================================

module wmc_credit_counter #(
  parameter int CREDITS = wmc_pkg::CACHE_CREDITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         draining,
  input  logic                         credit_in,
  input  logic                         spend,
  output logic [$clog2(CREDITS+1)-1:0] count,
  output logic                         available,
  output logic                         overflow
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // --------------------------------------------------------------
  // Returned credit
  // --------------------------------------------------------------

  // Returns during the drain window belong to requests from before the
  // core reset, so they are dropped at the port register.
  logic returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= credit_in && !draining;
    end
  end

  // --------------------------------------------------------------
  // Count
  // --------------------------------------------------------------

  // A return that would pass CREDITS is not counted and reported instead
  logic                  excess;
  logic [COUNT_BITS-1:0] count_next;

  assign excess = returned && !spend && (count == COUNT_BITS'(CREDITS));

  always_comb begin
    count_next = count;
    if (spend && !returned) begin
      count_next = count - 1'b1;
    end else if (returned && !spend && !excess) begin
      count_next = count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= COUNT_BITS'(CREDITS);
      available <= 1'b1;
      overflow  <= 1'b0;
    end else begin
      count     <= count_next;
      available <= (count_next != '0);
      overflow  <= excess;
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
      assert (!(spend && !available));
    end
  end

endmodule
