// ============================================================================
// splice_reader.sv : reads granted fragments and markers out of pages
// ============================================================================

module splice_reader
  import frag_reasm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_q2,

  input  logic          rq_valid,
  input  read_entry_t   rq_entry,
  output logic          rq_pop,

  input  logic [5:0]    credit_free,
  output logic          reader_credit_take,

  output logic [6:0]    next_page_query,
  input  logic [6:0]    next_page_answer,
  output logic          release_valid,
  output logic [6:0]    release_page,
  output logic          reader_busy,
  output logic [6:0]    reader_ctx,

  output logic          rd_valid,
  output logic [6:0]    rd_page,
  output logic [3:0]    rd_beat,
  input  logic [127:0]  rd_data,

  output logic          offer_next,
  output logic          rs_valid,
  output east_beat_t    rs_beat,
  output logic          marker_done
);

  typedef struct packed {
    logic        marker;
    logic        sop;
    logic        eop;
    logic [3:0]  empty;
    logic [6:0]  ctx;
    logic        sod;
    logic        eod;
    logic [12:0] offset;
    logic [31:0] tstamp;
  } beat_tag_t;

  logic        unit_valid;
  logic        unit_marker;
  logic        unit_first;
  logic [6:0]  unit_page;
  logic [3:0]  unit_beat;
  logic [10:0] unit_left;
  logic [6:0]  unit_ctx;
  logic [3:0]  unit_empty;
  logic [12:0] unit_offset;
  logic [31:0] unit_tstamp;
  logic        unit_sod;
  logic        unit_eod;
  logic        credit_ok;
  logic        fire;
  logic        unit_last;
  logic        page_last;
  logic        load;
  beat_tag_t   issue_tag;
  logic [2:0]  tag_valid;
  beat_tag_t   tag [3];

  // Issue
  // The credit check is registered so that the path from the credit counter
  // ends here. It holds back the credit taken in the same cycle.
  assign fire      = unit_valid && credit_ok;
  assign page_last = (unit_beat == 4'd15);
  assign load      = rq_valid && (!unit_valid || (fire && unit_last));

  assign rq_pop             = load;
  assign reader_credit_take = fire;
  assign next_page_query    = unit_page;
  assign reader_ctx         = unit_ctx;

  always_ff @(posedge clk) begin
    if (rst_q2) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= (credit_free > {5'd0, fire});
    end
  end

  // Unit registers
  always_ff @(posedge clk) begin
    if (rst_q2) begin
      unit_valid <= 1'b0;
    end else if (load) begin
      unit_valid <= 1'b1;
    end else if (fire && unit_last) begin
      unit_valid <= 1'b0;
    end
  end

  // A marker keeps its reason in the empty field up to the output stage.
  // The last-beat flag is kept in a register, so that the queue pop does
  // not wait for the beat count compare.
  always_ff @(posedge clk) begin
    if (load) begin
      unit_marker <= rq_entry.is_marker;
      unit_first  <= 1'b1;
      unit_page   <= rq_entry.head_page;
      unit_beat   <= 4'd0;
      unit_left   <= rq_entry.beats;
      unit_ctx    <= rq_entry.ctx;
      unit_empty  <= rq_entry.is_marker ? rq_entry.reason : rq_entry.empty;
      unit_offset <= rq_entry.offset;
      unit_tstamp <= rq_entry.tstamp;
      unit_sod    <= rq_entry.sod;
      unit_eod    <= rq_entry.eod;
      unit_last   <= rq_entry.is_marker || (rq_entry.beats == 11'd1);
    end else if (fire) begin
      unit_first <= 1'b0;
      unit_beat  <= unit_beat + 4'd1;
      unit_left  <= unit_left - 11'd1;
      unit_last  <= unit_marker || (unit_left == 11'd2);
      if (page_last) begin
        unit_page <= next_page_answer;
      end
    end
  end

  // Read request and page release
  always_ff @(posedge clk) begin
    if (rst_q2) begin
      rd_valid      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      rd_valid      <= fire && !unit_marker;
      release_valid <= fire && !unit_marker && (page_last || unit_last);
    end
  end

  always_ff @(posedge clk) begin
    rd_page      <= unit_page;
    rd_beat      <= unit_beat;
    release_page <= unit_page;
  end

  // Beat tags
  // The tags follow the read through the macro and the capture register.
  always_comb begin
    issue_tag.marker = unit_marker;
    issue_tag.sop    = unit_first;
    issue_tag.eop    = unit_last;
    issue_tag.empty  = unit_last ? unit_empty : 4'd0;
    issue_tag.ctx    = unit_ctx;
    issue_tag.sod    = unit_sod;
    issue_tag.eod    = unit_eod;
    issue_tag.offset = unit_offset;
    issue_tag.tstamp = unit_tstamp;
  end

  // offer_next copies tag_valid[2] for admit, which lies far from the
  // reader, so that the copy can be placed beside the D register
  always_ff @(posedge clk) begin
    if (rst_q2) begin
      tag_valid   <= '0;
      offer_next  <= 1'b0;
      rs_valid    <= 1'b0;
      marker_done <= 1'b0;
    end else begin
      tag_valid   <= {tag_valid[1:0], fire};
      offer_next  <= tag_valid[1];
      rs_valid    <= tag_valid[2];
      marker_done <= tag_valid[2] && tag[2].marker;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= issue_tag;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  // Output beat
  // A marker issues no read, so the page store gives zeros above its reason.
  // The beat is zero between beats, and under reset with its valid, because
  // the egress merges it with the admission beat by an OR.
  always_ff @(posedge clk) begin
    rs_beat <= '0;
    if (tag_valid[2] && !rst_q2) begin
      rs_beat.data   <= {rd_data[127:4], tag[2].marker ? tag[2].empty : rd_data[3:0]};
      rs_beat.sop    <= tag[2].sop;
      rs_beat.eop    <= tag[2].eop;
      rs_beat.empty  <= tag[2].marker ? 4'd0 : tag[2].empty;
      rs_beat.kind   <= tag[2].marker ? OUT_MARKER : OUT_DATA;
      rs_beat.ctx    <= tag[2].ctx;
      rs_beat.sod    <= tag[2].sod;
      rs_beat.eod    <= tag[2].eod;
      rs_beat.offset <= tag[2].offset;
      rs_beat.tstamp <= tag[2].tstamp;
    end
  end

  // Busy from the pop until the last beat has been offered to the egress
  always_ff @(posedge clk) begin
    if (rst_q2) begin
      reader_busy <= 1'b0;
    end else begin
      reader_busy <= load || unit_valid || (tag_valid != 3'd0);
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      assert (offer_next == tag_valid[2]);
      assert (!(load && !rq_entry.is_marker && (rq_entry.beats == 11'd0)));
      assert (!(unit_valid && !unit_marker && (unit_left == 11'd0)));
      assert (!unit_valid || (unit_last == (unit_marker || (unit_left == 11'd1))));
    end
  end

endmodule
