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
  input  logic [CONTEXTS-1:0]               hit_next,
  input  logic                              m2_bypass,
  input  logic                              m2_hit_valid,
  input  logic [CONTEXTS-1:0]               m2_hit_onehot,
  input  logic [CONTEXTS-1:0]               m2_context_onehot,
  input  logic                              free_valid,
  input  logic [CONTEXTS-1:0]               free_onehot,
  input  logic [CONTEXTS-1:0]               m2_target_onehot,
  input  logic                              m2_touched,
  input  logic [CONTEXTS-1:0][OFFSET_W-1:0] expected,
  input  logic [CONTEXTS-1:0]               expected_written,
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
  input  logic                              release_valid,
  input  logic [CTX_W-1:0]                  release_index,

  output logic                              m2_duplicate,
  output logic                              m2_free_valid,
  output logic [SLOT_W-1:0]                 m2_free_slot,
  output logic                              m2_has_match,

  output logic [CONTEXTS-1:0]               slot_request,
  output logic                              ready_any,
  output logic [CONTEXTS-1:0][OFFSET_W-1:0] grant_end,
  output logic [CONTEXTS-1:0]               grant_last,
  output logic [SLOT_W-1:0]                 staged_slot,
  output read_entry_t                       staged_entry,
  output logic [CONTEXTS-1:0]               writing,
  output logic [CONTEXTS-1:0]               holding
);

  // The granted slot is read out in two steps, first within groups of
  // contexts and then across the groups
  localparam int READ_GROUP  = 10;
  localparam int READ_GROUPS = (CONTEXTS + READ_GROUP - 1) / READ_GROUP;

  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_valid;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_first_free;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_written;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_match;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_ready;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_due;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_equal;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_known;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_granted;
  logic [SLOT_W-1:0]                             granted_slot;
  logic [CONTEXTS-1:0][SLOTS-1:0]                m1_same;
  logic [CONTEXTS-1:0][SLOTS-1:0][OFFSET_W-1:0]  slot_offset;
  logic [CONTEXTS-1:0][SLOTS-1:0][OFFSET_W-1:0]  slot_end;
  logic [CONTEXTS-1:0][SLOTS-1:0][PAGE_W-1:0]    slot_head;
  logic [CONTEXTS-1:0][SLOTS-1:0][BEATS_W-1:0]   slot_beats;
  logic [CONTEXTS-1:0][SLOTS-1:0][3:0]           slot_empty;
  logic [CONTEXTS-1:0][SLOTS-1:0]                slot_last;
  logic [CONTEXTS-1:0][SLOTS-1:0][31:0]          slot_tstamp;

  logic                                          advance;
  logic                                          m2_clk;
  logic [CONTEXTS-1:0]                           local_hit_raw;
  logic [CONTEXTS-1:0]                           local_bypass;
  logic [CONTEXTS-1:0]                           local_hit;
  logic [CONTEXTS-1:0][SLOTS-1:0]                m2_same;
  logic [OFFSET_W-1:0]                           m2_offset;
  logic [CONTEXTS-1:0]                           match_any;
  logic [CONTEXTS-1:0]                           match_any_q;
  logic [CONTEXTS-1:0]                           context_due;

  logic                                          own_valid;
  logic [CONTEXTS-1:0]                           own_onehot;
  logic [SLOT_W-1:0]                             own_slot;
  logic [OFFSET_W-1:0]                           own_offset;
  logic                                          own_equal;
  logic [SLOTS-1:0]                              hit_valid;
  logic [SLOTS-1:0]                              hit_same;
  logic [SLOTS-1:0]                              own_mask;
  logic [SLOTS-1:0]                              target_free;

  read_entry_t [READ_GROUPS-1:0]                 group_entry;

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
      logic                compare_clk;
      logic                readout_clk;
      logic                follow_equal;
      logic                known;
      logic                granted;

      assign store_here   = store_valid && m2_context_onehot[i] && (store_slot == SLOT_W'(s));
      assign load_here    = m2_target_onehot[i] && slot_first_free[i][s];
      assign written_here = written_valid && (written_ctx == CTX_W'(i)) && (written_slot == SLOT_W'(s));
      assign grant_here   = grant[i] && slot_ready[i][s];
      assign release_here = release_valid && (release_index == CTX_W'(i));

      // Compare and read-out fields are placed apart, the first beside the
      // offset compares in the west and the second beside the read mux in
      // the east, so each group has its own gate. Only the compare group
      // holds reset state. The last flag joins the compare group, because
      // the grant reads it for the completion beside the compares.
      clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (load_here || written_here || grant_here || release_here || reset),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
      );

      clock_gate u_readout_gate (
        .clk         (clk),
        .enable      (load_here || written_here),
        .test_enable (scan_en),
        .gated_clk   (readout_clk)
      );

      always_ff @(posedge compare_clk) begin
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
      always_ff @(posedge compare_clk) begin
        if (load_here) begin
          offset     <= store_offset;
          end_offset <= store_end;
          last       <= store_last;
        end
      end

      always_ff @(posedge readout_clk) begin
        if (load_here) begin
          beats  <= store_beats;
          empty  <= store_empty;
          tstamp <= store_tstamp;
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

      // Offset compares, and the M1 duplicate precompute
      assign slot_equal[i][s] = (offset == expected[i]);
      assign slot_match[i][s] = valid && slot_equal[i][s];
      assign slot_due[i][s]   = slot_match[i][s] && written;
      assign m1_same[i][s]    = (m1_offset == offset);
      assign follow_equal     = (offset == grant_end[i]);

      // The splice loop reads the offset match from a register, so the
      // compare stays out of it. A grant moves the expected offset to the
      // granted end, which is compared in the same cycle. After an M2 write
      // of the expected offset the register is one cycle stale, and the
      // scheduler passes the context over for that cycle.
      always_ff @(posedge clk) begin
        known   <= grant[i] ? follow_equal : slot_equal[i][s];
        granted <= grant_here;
      end

      assign slot_known[i][s]   = known;
      assign slot_ready[i][s]   = valid && written && known;
      assign slot_granted[i][s] = granted;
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
  // one slot of a context is ready. The scheduler applies the aborting and
  // stale masks beside the arbiter.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      slot_request[i] = |slot_ready[i];
      context_due[i]  = entry_grantable[i] && (|(slot_valid[i] & (slot_known[i] | {SLOTS{expected_written[i]}})));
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

  // Ready work for the page wait. A slot at the expected offset counts while
  // it is still being written, and a stale context counts when it has any
  // slot, which can only make a fragment wait one cycle longer.
  assign ready_any = |context_due;

  // ==========================================================================
  // M2: duplicate, free slot and slot wait
  // ==========================================================================

  assign advance = !hold;

  // The M2 registers share a gate on the advance, so that the hold reaches
  // one gate enable and not every flop. The gate also opens for the reset.
  clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_same      <= m1_same;
    m2_offset    <= m1_offset;
    local_bypass <= free_onehot;
    own_onehot   <= m2_context_onehot;
    own_slot     <= store_slot;
    own_offset   <= store_offset;
  end

  // A copy of the M2 hit vector is kept beside the slots, so that the slot
  // state of the hit context is gathered without a trip to the table. It
  // stands for the hit only while the table reports one.
  always_ff @(posedge m2_clk) begin
    if (reset) begin
      local_hit_raw <= '0;
    end else begin
      local_hit_raw <= hit_next;
    end
  end

  assign local_hit = local_hit_raw | (local_bypass & {CONTEXTS{m2_bypass}});

  // The store decided together with the advance into M2 came too late for
  // the M1 precompute, so its slot is compared again here
  always_ff @(posedge clk) begin
    if (reset) begin
      own_valid <= 1'b0;
    end else if (advance) begin
      own_valid <= store_valid;
    end
  end

  assign own_equal = (m2_offset == own_offset);

  always_comb begin
    hit_valid = '0;
    hit_same  = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      hit_valid = hit_valid | (slot_valid[i] & {SLOTS{local_hit[i]}});
      hit_same  = hit_same | (m2_same[i] & {SLOTS{local_hit[i]}});
    end
    for (int s = 0; s < SLOTS; s++) begin
      own_mask[s] = own_valid && (own_slot == SLOT_W'(s)) && (|(own_onehot & local_hit));
    end
  end

  // A free entry holds no slot, so a new context has all four
  assign target_free  = m2_hit_valid ? ~hit_valid : {SLOTS{free_valid}};
  assign m2_duplicate = m2_hit_valid && (|(hit_valid & ((hit_same & ~own_mask) | (own_mask & {SLOTS{own_equal}}))));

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

  assign m2_has_match = m2_touched || (|(local_hit & match_any_q));

  // ==========================================================================
  // Granted slot, read in the two cycles after the grant
  // ==========================================================================

  always_comb begin
    granted_slot = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_granted[i][s]) begin
          granted_slot = granted_slot | SLOT_W'(s);
        end
      end
    end
  end

  // The slot number goes with the read-out, for the page mark
  always_ff @(posedge clk) begin
    staged_slot <= granted_slot;
  end

  for (genvar g = 0; g < READ_GROUPS; g++) begin : g_read
    read_entry_t gathered;

    always_comb begin
      gathered = '0;
      for (int i = g * READ_GROUP; i < (g + 1) * READ_GROUP; i++) begin
        if (i < CONTEXTS) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_granted[i][s]) begin
              gathered.ctx       = gathered.ctx | CTX_W'(i);
              gathered.head_page = gathered.head_page | slot_head[i][s];
              gathered.beats     = gathered.beats | slot_beats[i][s];
              gathered.empty     = gathered.empty | slot_empty[i][s];
              gathered.offset    = gathered.offset | slot_offset[i][s];
              gathered.tstamp    = gathered.tstamp | slot_tstamp[i][s];
              gathered.eod       = gathered.eod | slot_last[i][s];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      group_entry[g] <= gathered;
    end
  end

  always_comb begin
    staged_entry = '0;
    for (int g = 0; g < READ_GROUPS; g++) begin
      staged_entry = staged_entry | group_entry[g];
    end
    staged_entry.sod = (staged_entry.offset == '0);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (!expected_written[i]) begin
          assert ((slot_ready[i] & (slot_ready[i] - 1'b1)) == '0);
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_valid[i][s] && slot_written[i][s] && !expected_written[i]) begin
            assert (slot_known[i][s] == slot_equal[i][s]);
          end
        end
        if (free_valid && free_onehot[i]) begin
          assert (slot_valid[i] == '0);
        end
      end
      if (m2_hit_valid) begin
        assert (local_hit == m2_hit_onehot);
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
      assert (granted_valid == (|slot_granted));
    end
  end

endmodule
