// ==============================================================
// wmc_scatter.sv  Sector words to waiting threads, one group a cycle
// ==============================================================

module wmc_scatter (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  head_valid,
  input  logic [2:0]            head_slot,
  input  logic [4:0]            head_tag,
  input  logic [1:0]            head_sector,
  input  logic [2:0]            head_entry,
  output logic                  pop,
  output logic                  reserve_release,
  input  logic                  overflow,

  output logic [2:0]            read_entry,
  input  logic [255:0]          read_data,

  output logic [2:0]            read_slot,
  input  logic [3:0][7:0]       read_active,
  input  logic [3:0][7:0][4:0]  read_tag,
  input  logic [3:0][7:0][6:0]  read_offset,
  input  logic [3:0]            slot_tag,

  output logic                  clear,
  output logic [2:0]            clear_slot,
  output logic [1:0]            clear_group,
  output logic [7:0]            clear_mask,

  output logic                  sm_rsp_valid,
  output logic [255:0]          sm_rsp_data,
  output logic [7:0]            sm_rsp_mask,
  output logic [1:0]            sm_rsp_group,
  output logic [3:0]            sm_rsp_tag,

  output logic                  event_unmatched
);

  assign read_slot = head_slot;

  // --------------------------------------------------------------
  // Threads waiting for this sector
  // --------------------------------------------------------------

  logic [3:0][7:0] match;
  logic [3:0]      group_match;
  logic [3:0]      group_first;
  logic [1:0]      group;
  logic [7:0]      lanes;
  logic [7:0][2:0] word;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 8; j++) begin
        match[g][j] = read_active[g][j] & (read_tag[g][j] == head_tag) &
                      (read_offset[g][j][6:5] == head_sector);
      end
      group_match[g] = head_valid & (|match[g]);
    end
  end

  always_comb begin
    group_first = group_match & ~{group_match[2:0], 1'b0} & ~{group_match[1:0], 2'b0} &
                  ~{group_match[0], 3'b0};
    group = '0;
    lanes = '0;
    word  = '0;
    for (int g = 0; g < 4; g++) begin
      if (group_first[g]) begin
        group = group | 2'(g);
        lanes = lanes | match[g];
        for (int j = 0; j < 8; j++) begin
          word[j] = word[j] | read_offset[g][j][4:2];
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Sector completion
  // --------------------------------------------------------------

  logic matched_q;
  logic last;

  assign last            = ~|(group_match & ~group_first);
  assign pop             = head_valid & last;
  assign reserve_release = pop & (matched_q | (|group_match));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched_q <= 1'b0;
    end
    else if (pop) begin
      matched_q <= 1'b0;
    end
    else if (|group_match) begin
      matched_q <= 1'b1;
    end
  end

  assign clear       = |group_match;
  assign clear_slot  = head_slot;
  assign clear_group = group;
  assign clear_mask  = lanes;

  // --------------------------------------------------------------
  // Word select stage
  // --------------------------------------------------------------

  logic            pick_valid;
  logic [2:0]      pick_entry;
  logic [7:0]      pick_lanes;
  logic [1:0]      pick_group;
  logic [3:0]      pick_tag;
  logic [7:0][2:0] pick_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end
    else begin
      pick_valid <= |group_match;
    end
  end

  always_ff @(posedge clk) begin
    if (|group_match) begin
      pick_entry <= head_entry;
      pick_lanes <= lanes;
      pick_group <= group;
      pick_tag   <= slot_tag;
      pick_word  <= word;
    end
  end

  assign read_entry = pick_entry;

  logic [255:0] data_d;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      data_d[32*j +: 32] = read_data[32*pick_word[j] +: 32];
    end
  end

  // --------------------------------------------------------------
  // Return port registers
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sm_rsp_valid    <= 1'b0;
      sm_rsp_mask     <= '0;
      event_unmatched <= 1'b0;
    end
    else begin
      sm_rsp_valid    <= pick_valid;
      sm_rsp_mask     <= pick_valid ? pick_lanes : 8'h00;
      event_unmatched <= (pop & ~matched_q & ~(|group_match)) | overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      sm_rsp_data  <= data_d;
      sm_rsp_group <= pick_group;
      sm_rsp_tag   <= pick_tag;
    end
  end

endmodule
