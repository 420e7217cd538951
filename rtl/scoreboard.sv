// ============================================================================
// scoreboard.sv : stored fragment slots and ready compare
// ============================================================================

module scoreboard
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 64
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              hold,
  input  logic [OFFSET_W-1:0]               m1_offset,
  input  logic [CONTEXTS-1:0]               m2_hit_onehot,
  input  logic [CONTEXTS-1:0]               m2_context_onehot,
  input  logic [CONTEXTS-1:0]               m2_target_onehot,
  input  logic                              m2_touched,
  input  logic [CONTEXTS-1:0][OFFSET_W-1:0] expected,
  input  logic [CONTEXTS-1:0]               entry_grantable,

  input  logic                              store_valid,
  input  logic [SLOT_W-1:0]                 store_slot,
  input  logic [OFFSET_W-1:0]               store_offset,
  input  logic [OFFSET_W-1:0]               store_end,
  input  logic [BEATS_W-1:0]                store_beats,
  input  logic [3:0]                        store_empty,
  input  logic                              store_last,
  input  logic [31:0]                       store_tstamp,

  input  logic                              written_valid,
  input  logic [CTX_W-1:0]                  written_ctx,
  input  logic [SLOT_W-1:0]                 written_slot,
  input  logic [PAGE_W-1:0]                 written_head,

  input  logic [CONTEXTS-1:0]               grant,
  input  logic                              granted_valid,
  input  logic [CONTEXTS-1:0]               granted_onehot,
  input  logic                              release_valid,
  input  logic [CTX_W-1:0]                  release_index,

  output logic                              m2_duplicate,
  output logic                              m2_free_valid,
  output logic [SLOT_W-1:0]                 m2_free_slot,
  output logic                              m2_has_match,

  output logic [CONTEXTS-1:0]               slot_request,
  output logic [CONTEXTS-1:0][OFFSET_W-1:0] grant_end,
  output logic [CONTEXTS-1:0]               grant_last,
  output logic [SLOT_W-1:0]                 granted_slot,
  output read_entry_t                       granted_entry,
  output logic [CONTEXTS-1:0]               writing,
  output logic [CONTEXTS-1:0]               holding
);

  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_valid;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_first_free;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_written;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_match;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_ready;
  logic [CONTEXTS-1:0][SLOTS-1:0]                m1_same;
  logic [CONTEXTS-1:0][SLOTS-1:0][OFFSET_W-1:0]  slot_offset;
  logic [CONTEXTS-1:0][SLOTS-1:0][OFFSET_W-1:0]  slot_end;
  logic [CONTEXTS-1:0][SLOTS-1:0][PAGE_W-1:0]    slot_head;
  logic [CONTEXTS-1:0][SLOTS-1:0][BEATS_W-1:0]   slot_beats;
  logic [CONTEXTS-1:0][SLOTS-1:0][3:0]           slot_empty;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_last;
  logic [CONTEXTS-1:0][SLOTS-1:0][31:0]          slot_tstamp;

  logic                                          advance;
  logic [CONTEXTS-1:0][SLOTS-1:0]                m2_same;
  logic [OFFSET_W-1:0]                           m2_offset;
  logic [CONTEXTS-1:0]                           match_any;
  logic [CONTEXTS-1:0]                           match_any_q;
  logic [CONTEXTS-1:0][SLOT_W-1:0]               last_granted;
  logic [CONTEXTS-1:0]                           last_granted_eod;

  logic                                          own_valid;
  logic [CONTEXTS-1:0]                           own_onehot;
  logic [SLOT_W-1:0]                             own_slot;
  logic [OFFSET_W-1:0]                           own_offset;
  logic                                          own_equal;
  logic [SLOTS-1:0]                              hit_valid;
  logic [SLOTS-1:0]                              hit_same;
  logic [SLOTS-1:0]                              own_mask;
  logic [SLOTS-1:0]                              target_free;

  logic [CTX_W-1:0]                              granted_index;
  logic [PAGE_W-1:0]                             granted_head;
  logic [BEATS_W-1:0]                            granted_beats;
  logic [3:0]                                    granted_empty;
  logic [OFFSET_W-1:0]                           granted_offset;
  logic [31:0]                                   granted_tstamp;
  logic                                          granted_last;

  // ==========================================================================
  // Slots
  // ==========================================================================

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic                valid;
      logic                written;
      logic [OFFSET_W-1:0] offset;
      logic [OFFSET_W-1:0] end_offset;
      logic [PAGE_W-1:0]   head;
      logic [BEATS_W-1:0]  beats;
      logic [3:0]          empty;
      logic                last;
      logic [31:0]         tstamp;
      logic                store_here;
      logic                load_here;
      logic                written_here;
      logic                grant_here;
      logic                release_here;
      logic                slot_clk;

      assign store_here   = store_valid && m2_context_onehot[i] && (store_slot == SLOT_W'(s));
      assign load_here    = m2_target_onehot[i] && slot_first_free[i][s];
      assign written_here = written_valid && (written_ctx == CTX_W'(i)) && (written_slot == SLOT_W'(s));
      assign grant_here   = grant[i] && slot_ready[i][s];
      assign release_here = release_valid && (release_index == CTX_W'(i));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load_here || written_here || grant_here || release_here || reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (reset) begin
          valid   <= 1'b0;
          written <= 1'b0;
        end else if (release_here || grant_here) begin
          valid   <= 1'b0;
        end else if (store_here) begin
          valid   <= 1'b1;
          written <= 1'b0;
        end else if (written_here) begin
          written <= 1'b1;
        end
      end

      // The fields of a free slot mean nothing, so the slot that a store
      // would take loads them in every cycle that M2 may decide one. Only
      // valid waits for the decision, which keeps it off the wide enables.
      always_ff @(posedge slot_clk) begin
        if (load_here) begin
          offset     <= store_offset;
          end_offset <= store_end;
          beats      <= store_beats;
          empty      <= store_empty;
          last       <= store_last;
          tstamp     <= store_tstamp;
        end
        if (written_here) begin
          head <= written_head;
        end
      end

      assign slot_valid[i][s]   = valid;
      assign slot_written[i][s] = written;
      assign slot_offset[i][s]  = offset;
      assign slot_end[i][s]     = end_offset;
      assign slot_head[i][s]    = head;
      assign slot_beats[i][s]   = beats;
      assign slot_empty[i][s]   = empty;
      assign slot_last[i][s]    = last;
      assign slot_tstamp[i][s]  = tstamp;

      // Ready compare for the splice loop, and the M1 duplicate precompute
      assign slot_match[i][s] = valid && (offset == expected[i]);
      assign slot_ready[i][s] = slot_match[i][s] && written;
      assign m1_same[i][s]    = (m1_offset == offset);
    end
  end

  // ==========================================================================
  // Per-context summaries
  // ==========================================================================

  // Lowest free slot of each context, which is the one a store takes
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_first_free[i][s] = !slot_valid[i][s];
        for (int t = 0; t < s; t++) begin
          slot_first_free[i][s] = slot_first_free[i][s] && slot_valid[i][t];
        end
      end
    end
  end

  // The duplicate check keeps offsets unique within a context, so at most
  // one slot of a context is ready. An aborting context gets no grant.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      slot_request[i] = entry_grantable[i] && (|slot_ready[i]);
      grant_end[i]    = '0;
      grant_last[i]   = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        grant_end[i]  = grant_end[i] | (slot_end[i][s] & {OFFSET_W{slot_ready[i][s]}});
        grant_last[i] = grant_last[i] | (slot_last[i][s] && slot_ready[i][s]);
      end
      writing[i]   = |(slot_valid[i] & ~slot_written[i]);
      holding[i]   = |slot_valid[i];
      match_any[i] = |slot_match[i];
    end
  end

  // ==========================================================================
  // M2: duplicate, free slot and slot wait
  // ==========================================================================

  assign advance = !hold;

  always_ff @(posedge clk) begin
    if (advance) begin
      m2_same   <= m1_same;
      m2_offset <= m1_offset;
    end
  end

  // The store decided together with the advance into M2 came too late for
  // the M1 precompute, so its slot is compared again here
  always_ff @(posedge clk) begin
    if (reset) begin
      own_valid <= 1'b0;
    end else if (advance) begin
      own_valid <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      own_onehot <= m2_context_onehot;
      own_slot   <= store_slot;
      own_offset <= store_offset;
    end
  end

  assign own_equal = (m2_offset == own_offset);

  always_comb begin
    hit_valid   = '0;
    hit_same    = '0;
    target_free = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      hit_valid   = hit_valid | (slot_valid[i] & {SLOTS{m2_hit_onehot[i]}});
      hit_same    = hit_same | (m2_same[i] & {SLOTS{m2_hit_onehot[i]}});
      target_free = target_free | (~slot_valid[i] & {SLOTS{m2_context_onehot[i]}});
    end
    for (int s = 0; s < SLOTS; s++) begin
      own_mask[s] = own_valid && (own_slot == SLOT_W'(s)) && (|(own_onehot & m2_hit_onehot));
    end
  end

  assign m2_duplicate = |(hit_valid & ((hit_same & ~own_mask) | (own_mask & {SLOTS{own_equal}})));

  always_comb begin
    m2_free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (target_free[s]) begin
        m2_free_slot = SLOT_W'(s);
      end
    end
  end

  assign m2_free_valid = |target_free;

  // The match summary is a cycle old. When the previous decision changed
  // the same context, admit is told that a slot matches, so it waits one
  // cycle instead of dropping on stale information.
  always_ff @(posedge clk) begin
    match_any_q <= match_any;
  end

  assign m2_has_match = m2_touched || (|(m2_hit_onehot & match_any_q));

  // ==========================================================================
  // Granted slot, read in the cycle after the grant
  // ==========================================================================

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_last_granted
    always_ff @(posedge clk) begin
      if (grant[i]) begin
        last_granted[i]     <= {slot_ready[i][2] || slot_ready[i][3], slot_ready[i][1] || slot_ready[i][3]};
        last_granted_eod[i] <= grant_last[i];
      end
    end
  end

  always_comb begin
    granted_index  = '0;
    granted_slot   = '0;
    granted_head   = '0;
    granted_beats  = '0;
    granted_empty  = '0;
    granted_offset = '0;
    granted_tstamp = '0;
    granted_last   = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (granted_onehot[i]) begin
        granted_index  = granted_index | CTX_W'(i);
        granted_slot   = granted_slot | last_granted[i];
        granted_head   = granted_head | slot_head[i][last_granted[i]];
        granted_beats  = granted_beats | slot_beats[i][last_granted[i]];
        granted_empty  = granted_empty | slot_empty[i][last_granted[i]];
        granted_offset = granted_offset | slot_offset[i][last_granted[i]];
        granted_tstamp = granted_tstamp | slot_tstamp[i][last_granted[i]];
        granted_last   = granted_last | last_granted_eod[i];
      end
    end
  end

  always_comb begin
    granted_entry           = '0;
    granted_entry.ctx       = granted_index;
    granted_entry.head_page = granted_head;
    granted_entry.beats     = granted_beats;
    granted_entry.empty     = granted_empty;
    granted_entry.offset    = granted_offset;
    granted_entry.tstamp    = granted_tstamp;
    granted_entry.sod       = (granted_offset == '0);
    granted_entry.eod       = granted_last;
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        assert ((slot_ready[i] & (slot_ready[i] - 1'b1)) == '0);
      end
      assert (!(store_valid && !m2_free_valid));
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (written_valid && (written_ctx == CTX_W'(i)) && (written_slot == SLOT_W'(s))) begin
            assert (slot_valid[i][s] && !slot_written[i][s]);
          end
          if (store_valid && m2_context_onehot[i] && (store_slot == SLOT_W'(s))) begin
            assert (m2_target_onehot[i] && slot_first_free[i][s]);
          end
        end
      end
      assert (!(granted_valid && (granted_onehot == '0)));
    end
  end

endmodule
