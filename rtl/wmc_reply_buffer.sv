// ==============================================================
// wmc_reply_buffer.sv  Returned sectors waiting for the scatter
// ==============================================================

module wmc_reply_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            reply_valid,
  input  logic [1:0][7:0]       reply_tag,
  input  logic [1:0][1:0]       reply_sector,
  input  logic [1:0][255:0]     reply_data,

  output logic                  head_valid,
  output logic [2:0]            head_slot,
  output logic [4:0]            head_tag,
  output logic [1:0]            head_sector,
  output logic [2:0]            head_entry,
  input  logic                  pop,

  input  logic [2:0]            read_entry,
  output logic [255:0]          read_data,

  input  logic [1:0]            reserve_take,
  input  logic [1:0][2:0]       reserve_sectors,
  input  logic                  reserve_release,
  output logic [3:0]            reserve_free,

  output logic                  overflow
);

  localparam int ENTRIES    = wmc_pkg::REPLY_ENTRIES;
  localparam int PTR_BITS   = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int BITS       = 256 + 8 + 2;

  // --------------------------------------------------------------
  // Reply inputs
  // --------------------------------------------------------------

  // Replies go from the tile pins straight into the entries, which keeps
  // the reservations a cycle shorter. The spine registers them already.
  logic [1:0][BITS-1:0] in_data;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign in_data[p] = {reply_data[p], reply_tag[p], reply_sector[p]};
  end

  // --------------------------------------------------------------
  // Sector FIFO, port 0 ahead of port 1
  // --------------------------------------------------------------

  logic [PTR_BITS:0]            write_ptr;
  logic [PTR_BITS:0]            read_ptr;
  logic [COUNT_BITS-1:0]        count;
  logic [1:0]                   accept;
  logic [PTR_BITS-1:0]          second_ptr;
  logic [ENTRIES-1:0][BITS-1:0] entry;

  // The pointers carry one extra bit, so the fill level comes from registers
  assign count = COUNT_BITS'(write_ptr - read_ptr);

  // Reservations keep the buffer from filling. Only a reply that was never
  // requested can find it full, and that one is dropped.
  assign accept[0]  = reply_valid[0] & (count < COUNT_BITS'(ENTRIES));
  assign accept[1]  = reply_valid[1] & (count + COUNT_BITS'(accept[0]) < COUNT_BITS'(ENTRIES));
  assign second_ptr = write_ptr[PTR_BITS-1:0] + PTR_BITS'(accept[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      overflow  <= 1'b0;
    end
    else begin
      write_ptr <= write_ptr + (PTR_BITS+1)'(accept[0]) + (PTR_BITS+1)'(accept[1]);
      read_ptr  <= read_ptr + (PTR_BITS+1)'(pop);
      overflow  <= |(reply_valid & ~accept);
    end
  end

  // The data select uses the valid pin, not the accept, to keep the fill
  // test off the data path. Nothing is written when port 0 is refused.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic            from_first;
    logic            from_second;
    logic            first_data;
    logic            gated_clk;
    logic [BITS-1:0] data_q;

    assign from_first  = accept[0] & (write_ptr[PTR_BITS-1:0] == PTR_BITS'(e));
    assign from_second = accept[1] & (second_ptr == PTR_BITS'(e));
    assign first_data  = reply_valid[0] & (write_ptr[PTR_BITS-1:0] == PTR_BITS'(e));

    wmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (from_first | from_second),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= first_data ? in_data[0] : in_data[1];
    end

    assign entry[e] = data_q;
  end

  // --------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------

  // Slot, tag and sector of the next head are registered, to keep this mux
  // off the scatter path. When the buffer runs empty, the next head is the
  // first reply arriving now.
  logic [PTR_BITS-1:0] next_entry;
  logic                landing;
  logic [9:0]          head_info;
  logic [9:0]          next_info;

  assign next_entry = read_ptr[PTR_BITS-1:0] + PTR_BITS'(pop);
  assign landing    = (count == COUNT_BITS'(pop));

  always_comb begin
    if (landing) begin
      next_info = reply_valid[0] ? in_data[0][9:0] : in_data[1][9:0];
    end
    else begin
      next_info = entry[next_entry][9:0];
    end
  end

  always_ff @(posedge clk) begin
    head_info <= next_info;
  end

  assign head_valid = (write_ptr != read_ptr);
  assign head_entry = read_ptr[PTR_BITS-1:0];
  assign {head_slot, head_tag, head_sector} = head_info;

  // The scatter reads a sector's words a cycle after it is popped. A new
  // reply can land in that entry no earlier than the end of that cycle.
  assign read_data = entry[read_entry][BITS-1 -: 256];

  // --------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------

  // A finished sector frees its reservation at once. Every sum is formed
  // ahead from the head sector counts, and the late issue and scatter
  // decisions only select one of them.
  logic [COUNT_BITS-1:0]           reserved;
  logic [1:0][COUNT_BITS-1:0]      start;
  logic [1:0][3:0][COUNT_BITS-1:0] sum;

  assign start[0] = reserved;
  assign start[1] = reserved - 1'b1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sum[r][0] = start[r];
      sum[r][1] = start[r] + COUNT_BITS'(reserve_sectors[0]);
      sum[r][2] = start[r] + COUNT_BITS'(reserve_sectors[1]);
      sum[r][3] = start[r] + COUNT_BITS'(reserve_sectors[0]) + COUNT_BITS'(reserve_sectors[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end
    else begin
      reserved <= sum[reserve_release][reserve_take];
    end
  end

  assign reserve_free = COUNT_BITS'(ENTRIES) - reserved;

endmodule
