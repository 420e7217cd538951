// ============================================================================
// store_writer.sv : writes stored beats into chained pages
// ============================================================================

module store_writer
  import frag_reasm_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                st_valid,
  input  logic                st_first,
  input  logic                st_last,
  input  logic [127:0]        st_data,
  input  logic [CTX_W-1:0]    st_ctx,
  input  logic [SLOT_W-1:0]   st_slot,

  input  logic [PAGE_W-1:0]   free_page,
  output logic                alloc_valid,
  output logic [CTX_W-1:0]    alloc_ctx,
  output logic [SLOT_W-1:0]   alloc_slot,
  output logic                link_valid,
  output logic [PAGE_W-1:0]   link_page,

  output logic                wr_valid,
  output logic [PAGE_W-1:0]   wr_page,
  output logic [3:0]          wr_beat,
  output logic [127:0]        wr_data,

  output logic                written_valid,
  output logic [CTX_W-1:0]    written_ctx,
  output logic [SLOT_W-1:0]   written_slot,
  output logic [PAGE_W-1:0]   written_head
);

  logic [PAGE_W-1:0] page;
  logic [PAGE_W-1:0] head;
  logic [3:0]        beat;
  logic [PAGE_W-1:0] page_used;
  logic [PAGE_W-1:0] head_used;
  logic [3:0]        beat_used;
  logic              page_full;

  // ==========================================================================
  // Page allocation
  // ==========================================================================

  // beat wraps to 0 after the sixteenth beat of a page, so the next beat
  // of the same fragment opens a new page
  assign page_full   = !st_first && (beat == 4'd0);
  assign alloc_valid = st_valid && (st_first || page_full);
  assign alloc_ctx   = st_ctx;
  assign alloc_slot  = st_slot;
  assign link_valid  = st_valid && page_full;
  assign link_page   = page;

  assign page_used = alloc_valid ? free_page : page;
  assign head_used = st_first ? free_page : head;
  assign beat_used = st_first ? 4'd0 : beat;

  always_ff @(posedge clk) begin
    if (st_valid) begin
      page <= page_used;
      head <= head_used;
      beat <= beat_used + 4'd1;
    end
  end

  // ==========================================================================
  // Write port and written flag
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid      <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      wr_valid      <= st_valid;
      written_valid <= st_valid && st_last;
    end
  end

  always_ff @(posedge clk) begin
    wr_page      <= page_used;
    wr_beat      <= beat_used;
    wr_data      <= st_data;
    written_ctx  <= st_ctx;
    written_slot <= st_slot;
    written_head <= head_used;
  end

endmodule
