// ==============================================================
// wmc_warp_slots.sv  Warp slot allocation, SM tags and release
// ==============================================================

module wmc_warp_slots (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       take,
  input  logic [3:0] take_tag,
  output logic       available,
  output logic [2:0] free_slot,

  input  logic       close,
  input  logic [2:0] close_slot,

  input  logic [7:0] slot_active,
  input  logic [7:0] slot_pending,

  input  logic [2:0] read_slot,
  output logic [3:0] read_tag,

  output logic       busy
);

  localparam int SLOTS = wmc_pkg::WARP_SLOTS;

  logic [SLOTS-1:0]      in_use;
  logic [SLOTS-1:0]      closed;
  logic [SLOTS-1:0][3:0] sm_tag;
  logic [SLOTS-1:0]      done;

  // --------------------------------------------------------------
  // Lowest free slot
  // --------------------------------------------------------------

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!in_use[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  assign available = ~&in_use;

  // --------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------

  // A slot is released once its warp is closed, no thread waits for data
  // and no line is left in the issue queue. Stores record no active thread.
  assign done = in_use & closed & ~slot_active & ~slot_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      closed <= '0;
    end
    else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (take && free_slot == 3'(s)) begin
          in_use[s] <= 1'b1;
          closed[s] <= 1'b0;
        end
        else if (done[s]) begin
          in_use[s] <= 1'b0;
          closed[s] <= 1'b0;
        end
        else if (close && close_slot == 3'(s)) begin
          closed[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (take && free_slot == 3'(s)) begin
        sm_tag[s] <= take_tag;
      end
    end
  end

  assign read_tag = sm_tag[read_slot];
  assign busy     = |in_use;

endmodule
