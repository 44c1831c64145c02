// ==============================================================
// wmc_thread_table.sv  Request tag and offset of every thread
// ==============================================================

module wmc_thread_table #(
  parameter int WIDTH = wmc_pkg::SORT_WIDTH
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         write,
  input  logic                         write_first,
  input  logic [2:0]                   write_slot,
  input  logic [1:0]                   write_beat,
  input  logic                         write_half,
  input  logic [WIDTH-1:0]             write_active,
  input  logic [WIDTH-1:0][4:0]        write_tag,
  input  logic [WIDTH-1:0][6:0]        write_offset,

  input  logic                         clear,
  input  logic [2:0]                   clear_slot,
  input  logic [1:0]                   clear_group,
  input  logic [7:0]                   clear_mask,

  input  logic [2:0]                   read_slot,
  output logic [3:0][7:0]              read_active,
  output logic [3:0][7:0][4:0]         read_tag,
  output logic [3:0][7:0][6:0]         read_offset,

  output logic [7:0]                   slot_active
);

  localparam int THREADS = wmc_pkg::THREADS;
  localparam int STEPS   = THREADS / WIDTH;
  localparam int ENTRIES = wmc_pkg::WARP_SLOTS * wmc_pkg::BEATS;

  logic [ENTRIES-1:0][7:0]      active;
  logic [ENTRIES-1:0][7:0][4:0] tag;
  logic [ENTRIES-1:0][7:0][6:0] offset;

  // --------------------------------------------------------------
  // Entries, one per slot and beat
  // --------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic hit_write;
    logic hit_first;
    logic hit_clear;

    assign hit_write = write & ({write_slot, write_beat} == 5'(e));
    assign hit_first = write & write_first & (write_slot == 3'(e / 4));
    assign hit_clear = clear & ({clear_slot, clear_group} == 5'(e));

    // Active bits
    for (genvar t = 0; t < THREADS; t++) begin : g_thread
      localparam int HALF = t / WIDTH;
      localparam int LANE = t % WIDTH;

      logic written;

      assign written = hit_write & (STEPS == 1 || 32'(write_half) == HALF);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          active[e][t] <= 1'b0;
        end
        else if (written) begin
          active[e][t] <= write_active[LANE];
        end
        else if (hit_first || (hit_clear && clear_mask[t])) begin
          active[e][t] <= 1'b0;
        end
      end
    end

    // Tags and offsets, one clock gate per step
    for (genvar h = 0; h < STEPS; h++) begin : g_step
      logic                   load;
      logic                   gated_clk;
      logic [WIDTH-1:0][4:0]  tag_q;
      logic [WIDTH-1:0][6:0]  offset_q;

      assign load = hit_write & (STEPS == 1 || 32'(write_half) == h);

      wmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        tag_q    <= write_tag;
        offset_q <= write_offset;
      end

      for (genvar l = 0; l < WIDTH; l++) begin : g_lane
        assign tag[e][h*WIDTH+l]    = tag_q[l];
        assign offset[e][h*WIDTH+l] = offset_q[l];
      end
    end
  end

  // --------------------------------------------------------------
  // Read port of one slot
  // --------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_active[g] = active[{read_slot, 2'(g)}];
      read_tag[g]    = tag[{read_slot, 2'(g)}];
      read_offset[g] = offset[{read_slot, 2'(g)}];
    end
  end

  always_comb begin
    for (int s = 0; s < wmc_pkg::WARP_SLOTS; s++) begin
      slot_active[s] = |{active[4*s], active[4*s+1], active[4*s+2], active[4*s+3]};
    end
  end

endmodule
