// ==============================================================
// wmc_sm_driver.sv  SM request port driver of one tile
// ==============================================================

module wmc_sm_driver #(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         req_ready,
  output logic         req_valid,
  output logic [1:0]   req_beat,
  output logic [319:0] req_addr,
  output logic [7:0]   req_mask,
  output logic         req_write,
  output logic [3:0]   req_tag
);

  import wmc_tb_pkg::*;

  initial begin
    req_valid = 1'b0;
    req_beat  = '0;
    req_addr  = '0;
    req_mask  = '0;
    req_write = 1'b0;
    req_tag   = '0;
  end

  // --------------------------------------------------------------
  // Tag choice
  // --------------------------------------------------------------

  // Tags rotate so that a tag freed a moment ago is taken last.
  int next_tag = 0;

  function automatic int free_tag();
    for (int k = 0; k < SM_TAGS; k++) begin
      int candidate;
      candidate = (next_tag + k) % SM_TAGS;
      if (!tag_busy[TILE][candidate]) return candidate;
    end
    return -1;
  endfunction

  // --------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------
  wmc_warp warp = null;
  int      step = 0;
  int      idle = 0;

  // A gap delays a beat by that many cycles with valid low.
  always @(posedge clk) begin
    int tag;

    // beat taken
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      step++;
      if (step == warp.beat_order.size()) begin
        warp             = null;
        being_sent[TILE] = null;
      end
      else
        idle = warp.gap[warp.beat_order[step]];
    end

    // next warp
    tag = free_tag();
    if (warp == null && send_queue[TILE].size() != 0 && tag >= 0) begin
      warp             = send_queue[TILE].pop_front();
      warp.tag         = tag[3:0];
      being_sent[TILE] = warp;
      next_tag         = (tag + 1) % SM_TAGS;
      step             = 0;
      idle             = warp.gap[warp.beat_order[0]];
    end

    // port
    #(DRIVE_DELAY);
    if (warp != null && idle == 0) begin
      int b;
      b = warp.beat_order[step];
      req_valid = 1'b1;
      req_beat  = b[1:0];
      req_addr  = warp.beat_addr(b);
      req_mask  = warp.beat_mask(b);
      req_write = warp.write;
      req_tag   = warp.tag;
    end
    else begin
      req_valid = 1'b0;
      if (warp != null) idle--;
    end
  end

endmodule
