// ============================================================================
// egress.sv : east stream merge, output FIFO and port register
// ============================================================================

module egress
  import frag_reasm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_q1,
  input  logic                    rst_q2,
  input  logic                    scan_en,

  input  logic                    ws_valid,
  input  east_beat_t              ws_beat,
  input  logic                    rs_valid,
  input  east_beat_t              rs_beat,

  output logic                    out_valid,
  input  logic                    out_ready,
  output east_beat_t              out_beat,
  output logic                    credit_return
);

  localparam int DEPTH  = 16;
  localparam int BEAT_W = $bits(east_beat_t);

  logic [BEAT_W-1:0] decision_bits;
  logic [BEAT_W-1:0] reader_bits;
  logic [BEAT_W-1:0] merge_bits;
  logic              merge_valid;
  east_beat_t        merge_beat;
  logic [4:0]        head;
  logic [4:0]        tail;
  logic              fifo_empty;
  logic              offer;
  east_beat_t        head_beat;
  logic              output_load;
  logic              bypass;
  logic              push;
  logic              pop;
  logic [DEPTH-1:0]  entry_write;
  logic [DEPTH-1:0]  entry_clk;
  east_beat_t        entry [DEPTH];

  // Merge register
  // The two sources are merged into a register, so that the wire from
  // admit and from the reader ends at a register and the cycle after it
  // holds only the FIFO. The sources never offer a beat in the same cycle,
  // and each is zero while the other offers, so an OR merges them without
  // a select.
  assign decision_bits = ws_beat;
  assign reader_bits   = rs_beat;
  assign merge_bits    = decision_bits | reader_bits;

  always_ff @(posedge clk) begin
    if (rst_q2) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= ws_valid || rs_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_beat <= merge_bits;
  end

  // FIFO control
  // out_ready goes straight to the load enable and the FIFO read, so that a
  // transfer is seen in the cycle in which it happens.
  assign fifo_empty  = (head == tail);
  assign output_load = out_ready || !out_valid;
  assign bypass      = output_load && fifo_empty;
  assign push        = merge_valid && !bypass;
  assign pop         = output_load && !fifo_empty;

  always_ff @(posedge clk) begin
    if (rst_q2) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 5'd1;
      end
      if (pop) begin
        head <= head + 5'd1;
      end
    end
  end

  // FIFO entries
  // The tail entry takes every merged beat, also one that bypasses the FIFO,
  // so that out_ready stays off the entry gates' enables. The tail entry is
  // free whenever a beat is merged, since the credits keep a full FIFO from
  // receiving one, and a bypassed beat leaves tail where it was.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = merge_valid && (tail[3:0] == 4'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    east_beat_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= merge_beat;
    end

    assign entry[i] = value;
  end

  // East port register
  // Cleared by both reset stages, so the stale FIFO is never offered again
  // in the cycle after a reset of one edge.
  always_ff @(posedge clk) begin
    if (rst_q1 || rst_q2) begin
      out_valid <= 1'b0;
    end else if (output_load) begin
      out_valid <= offer;
    end
  end

  assign offer     = merge_valid || !fifo_empty;
  assign head_beat = fifo_empty ? merge_beat : entry[head[3:0]];

  // The flags are reset and load only with a beat, so that the stale
  // merge register never puts unknown flags on the port after a reset
  always_ff @(posedge clk) begin
    if (output_load) begin
      out_beat.data   <= head_beat.data;
      out_beat.offset <= head_beat.offset;
      out_beat.tstamp <= head_beat.tstamp;
    end
    if (rst_q1 || rst_q2) begin
      out_beat.sop    <= 1'b0;
      out_beat.eop    <= 1'b0;
      out_beat.empty  <= '0;
      out_beat.kind   <= '0;
      out_beat.ctx    <= '0;
      out_beat.sod    <= 1'b0;
      out_beat.eod    <= 1'b0;
    end else if (output_load && offer) begin
      out_beat.sop    <= head_beat.sop;
      out_beat.eop    <= head_beat.eop;
      out_beat.empty  <= head_beat.empty;
      out_beat.kind   <= head_beat.kind;
      out_beat.ctx    <= head_beat.ctx;
      out_beat.sod    <= head_beat.sod;
      out_beat.eod    <= head_beat.eod;
    end
  end

  always_ff @(posedge clk) begin
    credit_return <= out_valid && out_ready;
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      assert (!(ws_valid && rs_valid));
      assert (rs_valid || (rs_beat == '0));
      assert (!rs_valid || (ws_beat == '0));
      assert (!(push && (tail - head == 5'(DEPTH))));
      assert (!(merge_valid && (tail - head == 5'(DEPTH))));
    end
  end

endmodule
