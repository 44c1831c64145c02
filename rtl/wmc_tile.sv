// ==============================================================
// wmc_tile.sv  Coalescing tile of one SM
// ==============================================================

module wmc_tile #(
  parameter int WIDTH = wmc_pkg::SORT_WIDTH
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,

  input  logic           enable,

  input  logic           sm_req_valid,
  output logic           sm_req_ready,
  input  logic [1:0]     sm_req_beat,
  input  logic [319:0]   sm_req_addr,
  input  logic [7:0]     sm_req_mask,
  input  logic           sm_req_write,
  input  logic [3:0]     sm_req_tag,

  output logic           sm_rsp_valid,
  output logic [255:0]   sm_rsp_data,
  output logic [7:0]     sm_rsp_mask,
  output logic [1:0]     sm_rsp_group,
  output logic [3:0]     sm_rsp_tag,

  output logic           issue0_valid,
  output logic [32:0]    issue0_line,
  output logic [3:0]     issue0_sectors,
  output logic           issue0_write,
  output logic [7:0]     issue0_tag,
  input  logic           issue0_credit,

  output logic           issue1_valid,
  output logic [32:0]    issue1_line,
  output logic [3:0]     issue1_sectors,
  output logic           issue1_write,
  output logic [7:0]     issue1_tag,
  input  logic           issue1_credit,

  input  logic           reply0_valid,
  input  logic [7:0]     reply0_tag,
  input  logic [1:0]     reply0_sector,
  input  logic [255:0]   reply0_data,

  input  logic           reply1_valid,
  input  logic [7:0]     reply1_tag,
  input  logic [1:0]     reply1_sector,
  input  logic [255:0]   reply1_data,

  output logic           event_warp,
  output logic           event_dropped,
  output logic           event_unmatched,
  output logic           busy
);

  localparam int LANE_BITS   = $clog2(WIDTH);
  localparam int LAYERS      = LANE_BITS * (LANE_BITS + 1) / 2;
  localparam int SORT_STAGES = (LAYERS + 1) / 2;
  localparam int LINES       = wmc_pkg::MERGE_LINES;

  // Places cover every step from the port to the merge stage, so the
  // registered ready never overflows the beat buffer at full rate.
  localparam int STEPS       = wmc_pkg::THREADS / WIDTH;
  localparam int PLACES      = SORT_STAGES + 3 + 2 * (STEPS - 1);

  localparam int STEP_BITS   = 8 + (LANE_BITS + 1) + WIDTH * (33 + 4 + 1 + LANE_BITS + 7);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------

  // The ready flop takes the reset input itself, and everything else takes
  // this copy, so no beat is accepted in the cycle the reset takes effect.
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // --------------------------------------------------------------
  // S0 input
  // --------------------------------------------------------------

  logic                           s0_valid;
  logic [7:0]                     s0_side;
  logic [WIDTH-1:0]               s0_active;
  logic [WIDTH-1:0][39:0]         s0_addr;
  logic                           step_release;
  logic                           input_busy;
  logic                           warp_pulse;
  logic                           dropped_pulse;

  wmc_tile_input #(
    .WIDTH         (WIDTH),
    .PLACES        (PLACES)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_q_n       (rst_q_n),
    .enable        (enable),
    .sm_req_valid  (sm_req_valid),
    .sm_req_ready  (sm_req_ready),
    .sm_req_beat   (sm_req_beat),
    .sm_req_addr   (sm_req_addr),
    .sm_req_mask   (sm_req_mask),
    .sm_req_write  (sm_req_write),
    .sm_req_tag    (sm_req_tag),
    .step_release  (step_release),
    .step_valid    (s0_valid),
    .step_side     (s0_side),
    .step_active   (s0_active),
    .step_addr     (s0_addr),
    .event_warp    (warp_pulse),
    .event_dropped (dropped_pulse),
    .busy          (input_busy)
  );

  // --------------------------------------------------------------
  // S1 to S3 sort
  // --------------------------------------------------------------

  logic                           sort_valid;
  logic [7:0]                     sort_side;
  logic [WIDTH-1:0]               sort_active;
  logic [WIDTH-1:0][32:0]         sort_line;
  logic [WIDTH-1:0][4:0]          sort_word;
  logic [WIDTH-1:0][LANE_BITS-1:0] sort_lane;
  logic [WIDTH-1:0][6:0]          sort_offset;

  wmc_sort #(
    .WIDTH      (WIDTH),
    .SIDE_BITS  (8)
  ) u_sort (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .in_valid   (s0_valid),
    .in_side    (s0_side),
    .in_active  (s0_active),
    .in_addr    (s0_addr),
    .out_valid  (sort_valid),
    .out_side   (sort_side),
    .out_active (sort_active),
    .out_line   (sort_line),
    .out_word   (sort_word),
    .out_lane   (sort_lane),
    .out_offset (sort_offset)
  );

  // --------------------------------------------------------------
  // S4 beat merge
  // --------------------------------------------------------------

  logic                            merged_valid;
  logic [7:0]                      merged_side;
  logic [LANE_BITS:0]              merged_count;
  logic [WIDTH-1:0][32:0]          merged_line;
  logic [WIDTH-1:0][3:0]           merged_sectors;
  logic [WIDTH-1:0]                merged_active;
  logic [WIDTH-1:0][LANE_BITS-1:0] merged_index;
  logic [WIDTH-1:0][6:0]           merged_offset;

  wmc_beat_merge #(
    .WIDTH          (WIDTH),
    .SIDE_BITS      (8)
  ) u_beat_merge (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .in_valid       (sort_valid),
    .in_side        (sort_side),
    .in_active      (sort_active),
    .in_line        (sort_line),
    .in_word        (sort_word),
    .in_lane        (sort_lane),
    .in_offset      (sort_offset),
    .merged_valid   (merged_valid),
    .merged_side    (merged_side),
    .merged_count   (merged_count),
    .merged_line    (merged_line),
    .merged_sectors (merged_sectors),
    .merged_active  (merged_active),
    .merged_index   (merged_index),
    .merged_offset  (merged_offset)
  );

  // --------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------

  logic                            head_valid;
  logic [STEP_BITS-1:0]            head_data;
  logic [7:0]                      head_side;
  logic [LANE_BITS:0]              head_count;
  logic [WIDTH-1:0][32:0]          head_line;
  logic [WIDTH-1:0][3:0]           head_sectors;
  logic [WIDTH-1:0]                head_active;
  logic [WIDTH-1:0][LANE_BITS-1:0] head_index;
  logic [WIDTH-1:0][6:0]           head_offset;
  logic                            head_pop;

  wmc_beat_buffer #(
    .BITS       (STEP_BITS),
    .DEPTH      (PLACES)
  ) u_beat_buffer (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .in_valid   (merged_valid),
    .in_data    ({merged_side, merged_count, merged_line, merged_sectors,
                  merged_active, merged_index, merged_offset}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (head_pop)
  );

  assign {head_side, head_count, head_line, head_sectors,
          head_active, head_index, head_offset} = head_data;

  assign step_release = head_pop;

  // --------------------------------------------------------------
  // Lookup ahead of the merge stage
  // --------------------------------------------------------------

  logic [LINES-1:0][32:0]          table_line;
  logic [LINES-1:0]                table_valid;
  logic [LANE_BITS:0]              step_count;
  logic [WIDTH-1:0][32:0]          step_line;
  logic [WIDTH-1:0]                head_hit;
  logic [WIDTH-1:0][3:0]           head_merge;
  logic [WIDTH-1:0][WIDTH-1:0]     head_same;

  wmc_merge_compare #(
    .WIDTH       (WIDTH)
  ) u_merge_compare (
    .head_count  (head_count),
    .head_line   (head_line),
    .table_line  (table_line),
    .table_valid (table_valid),
    .step_count  (step_count),
    .step_line   (step_line),
    .hit         (head_hit),
    .hit_merge   (head_merge),
    .same        (head_same)
  );

  // --------------------------------------------------------------
  // S5 merge table
  // --------------------------------------------------------------

  logic [1:0]                      release_valid;
  logic [1:0][3:0]                 release_entry;
  logic                            slot_available;
  logic [2:0]                      slot_free;
  logic                            slot_take;
  logic [3:0]                      slot_tag;
  logic                            merge_busy;

  logic                            rec_valid;
  logic                            rec_close;
  logic                            rec_close_warp;
  logic [2:0]                      rec_slot;
  logic [1:0]                      rec_beat;
  logic                            rec_half;
  logic                            rec_pass;
  logic                            rec_write;
  logic                            rec_first;
  logic [WIDTH-1:0][32:0]          rec_line;
  logic [WIDTH-1:0][3:0]           rec_sectors;
  logic [WIDTH-1:0]                rec_alloc;
  logic [WIDTH-1:0]                rec_hit;
  logic [WIDTH-1:0][3:0]           rec_merge;
  logic [WIDTH-1:0][3:0]           rec_queue;
  logic [WIDTH-1:0]                rec_active;
  logic [WIDTH-1:0][LANE_BITS-1:0] rec_index;
  logic [WIDTH-1:0][6:0]           rec_offset;

  wmc_merge_table #(
    .WIDTH          (WIDTH)
  ) u_merge_table (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_side      (head_side),
    .head_count     (head_count),
    .head_line      (head_line),
    .head_sectors   (head_sectors),
    .head_active    (head_active),
    .head_index     (head_index),
    .head_offset    (head_offset),
    .head_hit       (head_hit),
    .head_merge     (head_merge),
    .head_same      (head_same),
    .head_pop       (head_pop),
    .table_line     (table_line),
    .table_valid    (table_valid),
    .step_count     (step_count),
    .step_line      (step_line),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .slot_available (slot_available),
    .slot_free      (slot_free),
    .slot_take      (slot_take),
    .slot_tag       (slot_tag),
    .rec_valid      (rec_valid),
    .rec_close      (rec_close),
    .rec_close_warp (rec_close_warp),
    .rec_slot       (rec_slot),
    .rec_beat       (rec_beat),
    .rec_half       (rec_half),
    .rec_pass       (rec_pass),
    .rec_write      (rec_write),
    .rec_first      (rec_first),
    .rec_line       (rec_line),
    .rec_sectors    (rec_sectors),
    .rec_alloc      (rec_alloc),
    .rec_hit        (rec_hit),
    .rec_merge      (rec_merge),
    .rec_queue      (rec_queue),
    .rec_active     (rec_active),
    .rec_index      (rec_index),
    .rec_offset     (rec_offset),
    .busy           (merge_busy)
  );

  // --------------------------------------------------------------
  // S6 thread records
  // --------------------------------------------------------------

  logic [WIDTH-1:0]                write_active;
  logic [WIDTH-1:0][4:0]           write_tag;

  // Stores wait for no data, so their threads are recorded inactive
  always_comb begin
    for (int l = 0; l < WIDTH; l++) begin
      write_active[l] = rec_active[l] & ~rec_write;
      write_tag[l]    = {rec_pass, rec_merge[rec_index[l]]};
    end
  end

  logic                            clear;
  logic [2:0]                      clear_slot;
  logic [1:0]                      clear_group;
  logic [7:0]                      clear_mask;
  logic [2:0]                      read_slot;
  logic [3:0][7:0]                 read_active;
  logic [3:0][7:0][4:0]            read_tag;
  logic [3:0][7:0][6:0]            read_offset;
  logic [7:0]                      slot_active;

  wmc_thread_table #(
    .WIDTH        (WIDTH)
  ) u_thread_table (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .write        (rec_valid),
    .write_first  (rec_first),
    .write_slot   (rec_slot),
    .write_beat   (rec_beat),
    .write_half   (rec_half),
    .write_active (write_active),
    .write_tag    (write_tag),
    .write_offset (rec_offset),
    .clear        (clear),
    .clear_slot   (clear_slot),
    .clear_group  (clear_group),
    .clear_mask   (clear_mask),
    .read_slot    (read_slot),
    .read_active  (read_active),
    .read_tag     (read_tag),
    .read_offset  (read_offset),
    .slot_active  (slot_active)
  );

  // --------------------------------------------------------------
  // Warp slots
  // --------------------------------------------------------------

  logic [7:0]                      slot_pending;
  logic [3:0]                      read_sm_tag;
  logic                            slots_busy;

  wmc_warp_slots u_warp_slots (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .take         (slot_take),
    .take_tag     (slot_tag),
    .available    (slot_available),
    .free_slot    (slot_free),
    .close        (rec_close_warp),
    .close_slot   (rec_slot),
    .slot_active  (slot_active),
    .slot_pending (slot_pending),
    .read_slot    (read_slot),
    .read_tag     (read_sm_tag),
    .busy         (slots_busy)
  );

  // --------------------------------------------------------------
  // Issue queue and S7 issue registers
  // --------------------------------------------------------------

  logic [3:0]                      reserve_free;
  logic [1:0]                      reserve_take;
  logic [1:0][2:0]                 reserve_sectors;
  logic [1:0]                      issue_valid;
  logic [1:0][32:0]                issue_line;
  logic [1:0][3:0]                 issue_sectors;
  logic [1:0]                      issue_write;
  logic [1:0][7:0]                 issue_tag;

  wmc_issue_queue #(
    .WIDTH           (WIDTH)
  ) u_issue_queue (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_close       (rec_close),
    .rec_slot        (rec_slot),
    .rec_pass        (rec_pass),
    .rec_write       (rec_write),
    .rec_alloc       (rec_alloc),
    .rec_hit         (rec_hit),
    .rec_merge       (rec_merge),
    .rec_queue       (rec_queue),
    .rec_line        (rec_line),
    .rec_sectors     (rec_sectors),
    .reserve_free    (reserve_free),
    .reserve_take    (reserve_take),
    .reserve_sectors (reserve_sectors),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .slot_pending    (slot_pending),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .issue_sectors   (issue_sectors),
    .issue_write     (issue_write),
    .issue_tag       (issue_tag),
    .issue_credit    ({issue1_credit, issue0_credit})
  );

  assign issue0_valid   = issue_valid[0];
  assign issue0_line    = issue_line[0];
  assign issue0_sectors = issue_sectors[0];
  assign issue0_write   = issue_write[0];
  assign issue0_tag     = issue_tag[0];

  assign issue1_valid   = issue_valid[1];
  assign issue1_line    = issue_line[1];
  assign issue1_sectors = issue_sectors[1];
  assign issue1_write   = issue_write[1];
  assign issue1_tag     = issue_tag[1];

  // --------------------------------------------------------------
  // Reply buffer
  // --------------------------------------------------------------

  logic                            reply_head_valid;
  logic [2:0]                      reply_head_slot;
  logic [4:0]                      reply_head_tag;
  logic [1:0]                      reply_head_sector;
  logic [2:0]                      reply_head_entry;
  logic [2:0]                      reply_read_entry;
  logic [255:0]                    reply_read_data;
  logic                            reply_pop;
  logic                            reserve_release;
  logic                            reply_overflow;

  wmc_reply_buffer u_reply_buffer (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .scan_en         (scan_en),
    .reply_valid     ({reply1_valid, reply0_valid}),
    .reply_tag       ({reply1_tag, reply0_tag}),
    .reply_sector    ({reply1_sector, reply0_sector}),
    .reply_data      ({reply1_data, reply0_data}),
    .head_valid      (reply_head_valid),
    .head_slot       (reply_head_slot),
    .head_tag        (reply_head_tag),
    .head_sector     (reply_head_sector),
    .head_entry      (reply_head_entry),
    .pop             (reply_pop),
    .read_entry      (reply_read_entry),
    .read_data       (reply_read_data),
    .reserve_take    (reserve_take),
    .reserve_sectors (reserve_sectors),
    .reserve_release (reserve_release),
    .reserve_free    (reserve_free),
    .overflow        (reply_overflow)
  );

  // --------------------------------------------------------------
  // Scatter and return port
  // --------------------------------------------------------------

  wmc_scatter u_scatter (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .head_valid      (reply_head_valid),
    .head_slot       (reply_head_slot),
    .head_tag        (reply_head_tag),
    .head_sector     (reply_head_sector),
    .head_entry      (reply_head_entry),
    .pop             (reply_pop),
    .reserve_release (reserve_release),
    .overflow        (reply_overflow),
    .read_entry      (reply_read_entry),
    .read_data       (reply_read_data),
    .read_slot       (read_slot),
    .read_active     (read_active),
    .read_tag        (read_tag),
    .read_offset     (read_offset),
    .slot_tag        (read_sm_tag),
    .clear           (clear),
    .clear_slot      (clear_slot),
    .clear_group     (clear_group),
    .clear_mask      (clear_mask),
    .sm_rsp_valid    (sm_rsp_valid),
    .sm_rsp_data     (sm_rsp_data),
    .sm_rsp_mask     (sm_rsp_mask),
    .sm_rsp_group    (sm_rsp_group),
    .sm_rsp_tag      (sm_rsp_tag),
    .event_unmatched (event_unmatched)
  );

  // --------------------------------------------------------------
  // Events and busy
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      busy <= 1'b0;
    end
    else begin
      busy <= input_busy | merge_busy | slots_busy;
    end
  end

  assign event_warp    = warp_pulse;
  assign event_dropped = dropped_pulse;

  // Scan inputs reach the flops only after stitching
  logic unused_scan;

  assign unused_scan = ^scan_in;

endmodule
