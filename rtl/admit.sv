// ============================================================================
// admit.sv : fragment admission decision and context update
// ============================================================================

module admit
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 64
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     m1_valid,
  input  lane_beat_t               m1_beat,
  input  logic [OFFSET_W-1:0]      m1_end,
  input  logic                     m1_malformed,

  output logic                     hold,
  output logic                     claim,
  output logic                     owned,
  output logic                     cut_active,
  output logic [CTX_W-1:0]         cut_ctx,

  input  logic                     m2_hit_valid,
  input  logic [CTX_W-1:0]         m2_context_index,
  input  logic                     m2_aborting,
  input  logic                     m2_in_order,
  input  logic                     m2_below,
  input  logic                     m2_grant_stale,
  input  logic                     free_valid,
  output logic                     alloc,
  output logic                     exp_write,
  output logic [OFFSET_W-1:0]      exp_value,
  output logic                     complete,
  output logic                     abort_request,
  output logic [REASON_CODE_W-1:0] abort_reason,
  output logic                     touch,

  input  logic                     m2_duplicate,
  input  logic                     m2_free_valid,
  input  logic [SLOT_W-1:0]        m2_free_slot,
  input  logic                     m2_has_match,
  output logic                     store_valid,
  output logic [SLOT_W-1:0]        store_slot,
  output logic [OFFSET_W-1:0]      store_offset,
  output logic [OFFSET_W-1:0]      store_end,
  output logic [BEATS_W-1:0]       store_beats,
  output logic [3:0]               store_empty,
  output logic                     store_last,
  output logic [31:0]              store_tstamp,

  output logic                     retry_valid,
  output logic [PAGE_COUNT_W-1:0]  retry_pages,
  input  logic                     retry_ok,
  output logic                     unreserve_valid,
  output logic [PAGE_COUNT_W-1:0]  unreserve_pages,

  input  logic                     rq_busy,
  input  logic                     ready_work,
  input  logic                     reader_busy,
  input  logic                     pages_releasing,
  input  logic                     release_pending,
  input  logic                     marker_armed,
  input  logic                     marker_busy,
  output logic                     recovery_request,
  output logic [CTX_W-1:0]         recovery_exclude,

  input  logic                     credit_return,
  input  logic                     reader_credit_take,
  input  logic                     command_credit_take,
  output logic [CREDIT_W-1:0]      credit_free,
  output logic                     command_credit_ok,

  output logic                     command_valid,
  output logic                     command_write,
  output logic [7:0]               command_address,
  output logic [15:0]              command_data,
  input  logic [31:0]              command_value,

  output logic                     count_accepted,
  output logic                     count_cut,
  output logic                     count_stored,
  output logic                     count_dup,
  output logic                     count_malformed,
  output logic                     count_no_resource,
  output logic                     count_framing,
  output logic                     count_done,

  input  logic                     reader_offer_next,
  output logic                     ws_valid,
  output east_beat_t               ws_beat,
  output logic                     st_valid,
  output logic                     st_first,
  output logic                     st_last,
  output logic [127:0]             st_data,
  output logic [CTX_W-1:0]         st_ctx,
  output logic [SLOT_W-1:0]        st_slot
);

  typedef enum logic [1:0] {
    MODE_NONE,
    MODE_CUT,
    MODE_STORE,
    MODE_DROP
  } mode_t;

  // M2 beat
  logic                    m2_valid;
  logic                    m2_fragment;
  logic                    m2_command;
  logic                    m2_command_write;
  logic                    m2_first;
  logic                    m2_last;
  logic                    m2_framing_error;
  logic [127:0]            m2_data;
  logic [OFFSET_W-1:0]     m2_offset;
  logic                    m2_mf;
  logic [31:0]             m2_tstamp;
  logic [BEATS_W-1:0]      m2_beats;
  logic [3:0]              m2_empty;
  logic [PAGE_COUNT_W-1:0] m2_pages;
  logic [OFFSET_W-1:0]     m2_end;
  logic                    m2_malformed;
  logic                    m2_reserved;
  logic                    m2_oversize;
  logic                    advance;
  logic                    m2_clk;

  // Fragment in progress
  mode_t                   mode;
  logic [CTX_W-1:0]        frag_ctx;
  logic [SLOT_W-1:0]       frag_slot;
  logic [OFFSET_W-1:0]     frag_offset;
  logic [31:0]             frag_tstamp;
  logic                    frag_eod;
  logic [3:0]              frag_empty;

  // Decision
  logic                    first_beat;
  logic                    data_beat;
  logic                    command_beat;
  logic                    output_free;
  logic                    retry_taken;
  logic                    pages_ok;
  logic                    pages_coming;
  logic                    looked_up;
  logic                    checked;
  logic                    malformed_drop;
  logic                    full_drop;
  logic                    aborting_drop;
  logic                    stale_wait;
  logic                    dup_drop;
  logic                    in_order;
  logic                    out_of_order;
  logic                    cut;
  logic                    store;
  logic                    hold_for_output;
  logic                    oversize_drop;
  logic                    slot_wait;
  logic                    slot_drop;
  logic                    page_wait;
  logic                    page_drop;
  logic                    first_hold;
  logic                    decided;
  logic                    data_pass;
  logic                    data_cut;
  logic                    command_go;
  logic                    credit_take;

  logic                    pages_unreserved;
  logic                    page_event;
  logic [1:0]              page_event_seen;
  logic                    marker_wait;

  logic [4:0]              credits;
  logic [1:0]              credit_spent;
  logic [3:0][4:0]         credit_option;

  // ==========================================================================
  // M2 register
  // ==========================================================================

  assign advance = !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
    end else if (advance) begin
      m2_valid <= m1_valid;
    end
  end

  // The M2 data registers share a gate on the advance, so that the hold
  // reaches one gate enable and not every flop
  clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_fragment      <= m1_beat.fragment;
    m2_command       <= m1_beat.command;
    m2_command_write <= m1_beat.command_write;
    m2_first         <= m1_beat.first;
    m2_last          <= m1_beat.last;
    m2_framing_error <= m1_beat.framing_error;
    m2_data          <= m1_beat.data;
    m2_offset        <= m1_beat.offset;
    m2_mf            <= m1_beat.mf;
    m2_tstamp        <= m1_beat.tstamp;
    m2_beats         <= m1_beat.beats;
    m2_empty         <= m1_beat.empty;
    m2_pages         <= m1_beat.pages;
    m2_end           <= m1_end;
    m2_malformed     <= m1_malformed;
    m2_oversize      <= (m1_beat.pages > PAGE_COUNT_W'(PAGES));
  end

  // A reservation won while the fragment waits is kept for its decision
  always_ff @(posedge clk) begin
    if (advance) begin
      m2_reserved <= m1_beat.reserved;
    end else if (retry_taken) begin
      m2_reserved <= 1'b1;
    end
  end

  // ==========================================================================
  // Decision on a first beat
  // ==========================================================================

  assign first_beat   = m2_valid && m2_fragment && m2_first;
  assign data_beat    = m2_valid && m2_fragment && !m2_first;
  assign command_beat = m2_valid && m2_command;

  // The retry comes from registers only, so the page count sees it early
  assign retry_valid  = first_beat && !m2_reserved && !m2_malformed && !m2_oversize;
  assign retry_pages  = m2_pages;
  assign retry_taken  = retry_valid && retry_ok;
  assign pages_ok     = m2_reserved || retry_taken;

  // Pages still come back while the reader works or an abort or a release
  // is under way, so a fragment short of pages waits for them. The page
  // count learns of an unreservation two cycles late, and the release flag
  // of the page map does not cover the first of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      pages_unreserved <= 1'b0;
    end else begin
      pages_unreserved <= unreserve_valid;
    end
  end

  // The ready and releasing summaries see a decision two cycles late: a cut
  // that moves the expected offset onto a stored fragment, a store at the
  // expected offset, a completion or an abort request. The two decisions
  // before count as pages coming.
  assign page_event = cut || (store && in_order) || abort_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_event_seen <= '0;
    end else begin
      page_event_seen <= {page_event_seen[0], page_event};
    end
  end

  assign pages_coming = ready_work || rq_busy || reader_busy || pages_releasing || release_pending || pages_unreserved || (|page_event_seen);

  // An armed marker goes ahead of a cut-through decision, and a fragment in
  // order waits for it rather than being stored, because a store would
  // take every later fragment of its datagram out of order
  assign marker_wait = marker_armed || marker_busy;
  assign output_free = !rq_busy && !reader_busy && !marker_armed && (credits != 5'd0);

  // Checks in order: length rule, lookup, aborting context, duplicate, in
  // order, out of order
  assign malformed_drop = first_beat && m2_malformed;
  assign looked_up      = first_beat && !m2_malformed;
  assign full_drop      = looked_up && !m2_hit_valid && !free_valid;
  assign aborting_drop  = looked_up && m2_hit_valid && m2_aborting;
  assign stale_wait     = looked_up && m2_hit_valid && !m2_aborting && m2_grant_stale;
  assign checked        = looked_up && (m2_hit_valid ? (!m2_aborting && !m2_grant_stale) : free_valid);
  assign dup_drop       = checked && (m2_below || m2_duplicate);
  assign in_order       = checked && !m2_below && !m2_duplicate && m2_in_order;
  assign out_of_order   = checked && !m2_below && !m2_duplicate && !m2_in_order;

  assign cut             = in_order && output_free;
  assign hold_for_output = in_order && !output_free && (marker_wait || !(m2_free_valid && pages_ok));
  assign oversize_drop   = out_of_order && m2_oversize;
  assign store           = (in_order && !output_free && !marker_wait && m2_free_valid && pages_ok) || (out_of_order && !m2_oversize && m2_free_valid && pages_ok);
  assign slot_wait       = out_of_order && !m2_oversize && !m2_free_valid && m2_has_match;
  assign slot_drop       = out_of_order && !m2_oversize && !m2_free_valid && !m2_has_match;
  assign page_wait       = out_of_order && !m2_oversize && m2_free_valid && !pages_ok && pages_coming;
  assign page_drop       = out_of_order && !m2_oversize && m2_free_valid && !pages_ok && !pages_coming;

  assign first_hold = stale_wait || hold_for_output || slot_wait || page_wait;
  assign decided    = first_beat && !first_hold;

  // ==========================================================================
  // Data beats and commands
  // ==========================================================================

  // Every cut-through beat takes its credit as it passes. Without one the
  // beat waits in M2, and the output stays owned.
  assign data_cut   = data_beat && (mode == MODE_CUT);
  assign data_pass  = data_beat && !(data_cut && (credits == 5'd0));
  assign command_go = command_beat && !rq_busy && !reader_busy;

  assign hold = (first_beat && first_hold) || (data_beat && !data_pass) || (command_beat && !command_go);

  // Grants stop while M2 wants or owns the output, markers only while it
  // owns it
  assign claim      = (mode == MODE_CUT) || command_beat || (first_beat && m2_in_order);
  assign owned      = (mode == MODE_CUT) || command_beat;
  assign cut_active = (mode == MODE_CUT);
  assign cut_ctx    = frag_ctx;

  // ==========================================================================
  // Context, slot and page updates
  // ==========================================================================

  // A miss takes its entry at the decision. A drop for a shortage takes it
  // too, so that the new context ends with a marker.
  assign alloc         = !m2_hit_valid && (cut || store || oversize_drop || page_drop);
  assign exp_write     = cut && m2_mf;
  assign exp_value     = m2_end;
  assign complete      = cut && !m2_mf;
  assign abort_request = (malformed_drop && m2_hit_valid) || oversize_drop || slot_drop || page_drop;
  assign abort_reason  = malformed_drop ? CODE_LENGTH : CODE_SHORTAGE;
  assign touch         = cut || store || alloc;

  assign store_valid  = store;
  assign store_slot   = m2_free_slot;
  assign store_offset = m2_offset;
  assign store_end    = m2_end;
  assign store_beats  = m2_beats;
  assign store_empty  = m2_empty;
  assign store_last   = !m2_mf;
  assign store_tstamp = m2_tstamp;

  assign unreserve_valid = decided && !store && pages_ok;
  assign unreserve_pages = m2_pages;

  assign recovery_request = page_drop;
  assign recovery_exclude = m2_context_index;

  // ==========================================================================
  // Fragment in progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_NONE;
    end else if (decided && !m2_last) begin
      if (cut) begin
        mode <= MODE_CUT;
      end else if (store) begin
        mode <= MODE_STORE;
      end else begin
        mode <= MODE_DROP;
      end
    end else if (data_pass && m2_last) begin
      mode <= MODE_NONE;
    end
  end

  // Loaded with every first beat, decided or held, so that the late
  // decision stays off the enables. Only the load at the decision is ever
  // read, by the data beats that follow it.
  always_ff @(posedge clk) begin
    if (first_beat) begin
      frag_ctx    <= m2_context_index;
      frag_slot   <= m2_free_slot;
      frag_offset <= m2_offset;
      frag_tstamp <= m2_tstamp;
      frag_eod    <= !m2_mf;
      frag_empty  <= m2_empty;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  assign credit_take = cut || (data_cut && data_pass);

  // The takes of the decision, of P and of the reader all come late, so
  // they only pick one of four counts formed in advance
  always_comb begin
    for (int spent = 0; spent < 4; spent++) begin
      credit_option[spent] = credits + {4'd0, credit_return} - 5'(spent);
    end
  end

  assign credit_spent = {1'b0, credit_take} + {1'b0, command_credit_take} + {1'b0, reader_credit_take};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(CREDITS);
    end else begin
      credits <= credit_option[credit_spent];
    end
  end

  // The reader decides on a credit count that is one cycle old, so a
  // command leaves it room for one beat
  assign credit_free       = {1'b0, credits};
  assign command_credit_ok = (credits >= 5'd3);

  // ==========================================================================
  // Commands and counters
  // ==========================================================================

  assign command_valid   = command_go;
  assign command_write   = m2_command_write;
  assign command_address = m2_data[7:0];
  assign command_data    = m2_data[47:32];

  assign count_accepted    = decided;
  assign count_cut         = cut;
  assign count_stored      = store;
  assign count_dup         = dup_drop;
  assign count_malformed   = malformed_drop;
  assign count_no_resource = full_drop || aborting_drop || oversize_drop || slot_drop || page_drop;
  assign count_framing     = m2_valid && m2_framing_error && advance;
  assign count_done        = complete;

  // ==========================================================================
  // D register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      ws_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      ws_valid <= cut || (data_cut && data_pass) || command_go;
      st_valid <= store || (data_pass && (mode == MODE_STORE));
    end
  end

  // D is zero in the cycle in which the reader offers its beat to the
  // egress, which merges the two by an OR
  always_ff @(posedge clk) begin
    ws_beat <= '0;
    if (!reader_offer_next) begin
      if (command_beat) begin
        ws_beat.data[7:0]   <= m2_data[7:0];
        ws_beat.data[63:32] <= command_value;
        ws_beat.sop         <= 1'b1;
        ws_beat.eop         <= 1'b1;
        ws_beat.kind        <= m2_command_write ? OUT_ACK : OUT_REPORT;
      end else if (first_beat) begin
        ws_beat.data   <= m2_data;
        ws_beat.sop    <= 1'b1;
        ws_beat.eop    <= m2_last;
        ws_beat.empty  <= m2_last ? m2_empty : 4'd0;
        ws_beat.kind   <= OUT_DATA;
        ws_beat.ctx    <= m2_context_index;
        ws_beat.sod    <= (m2_offset == '0);
        ws_beat.eod    <= !m2_mf;
        ws_beat.offset <= m2_offset;
        ws_beat.tstamp <= m2_tstamp;
      end else begin
        ws_beat.data   <= m2_data;
        ws_beat.eop    <= m2_last;
        ws_beat.empty  <= m2_last ? frag_empty : 4'd0;
        ws_beat.kind   <= OUT_DATA;
        ws_beat.ctx    <= frag_ctx;
        ws_beat.sod    <= (frag_offset == '0);
        ws_beat.eod    <= frag_eod;
        ws_beat.offset <= frag_offset;
        ws_beat.tstamp <= frag_tstamp;
      end
    end
  end

  always_ff @(posedge clk) begin
    st_first <= first_beat;
    st_last  <= m2_last;
    st_data  <= m2_data;
    st_ctx   <= first_beat ? m2_context_index : frag_ctx;
    st_slot  <= first_beat ? m2_free_slot : frag_slot;
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (credits <= 5'(CREDITS));
      assert (!(credit_take && (credits == 5'd0)));
      assert (!(command_credit_take && (credits < 5'd3)));
      assert (!(reader_credit_take && (cut || data_cut)));
      assert (!(data_beat && (mode == MODE_NONE)));
      assert (!(first_beat && (mode != MODE_NONE)));
      assert (!(first_beat && (m2_context_index >= CTX_W'(CONTEXTS))));
    end
  end

endmodule
