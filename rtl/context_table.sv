// ============================================================================
// context_table.sv : context entries with static hierarchical AND match
// ============================================================================

module context_table
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS   = 64,
  parameter int KEY_COPIES = (CONTEXTS + KEY_GROUP - 1) / KEY_GROUP
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   hold,
  input  logic                                   m1_first,
  input  logic [KEY_W-1:0]                       m1_key,
  input  logic [KEY_COPIES-1:0][KEY_W-1:0]       m1_key_copy,
  input  logic [OFFSET_W-1:0]                    m1_offset,

  input  logic                                   alloc,
  input  logic                                   exp_write,
  input  logic [OFFSET_W-1:0]                    exp_value,
  input  logic                                   complete,
  input  logic                                   abort_request,
  input  logic [REASON_CODE_W-1:0]               abort_reason,
  input  logic                                   touch,

  input  logic [CONTEXTS-1:0]                    grant,
  input  logic [CONTEXTS-1:0][OFFSET_W-1:0]      grant_end,
  input  logic [CONTEXTS-1:0]                    grant_last,

  input  logic                                   release_valid,
  input  logic [CTX_W-1:0]                       release_index,
  input  logic [CONTEXTS-1:0]                    timeout,
  input  logic                                   recovery_valid,
  input  logic [CTX_W-1:0]                       recovery_index,

  output logic [CONTEXTS-1:0]                    hit_next,
  output logic                                   m2_bypass,
  output logic                                   m2_hit_valid,
  output logic [CONTEXTS-1:0]                    m2_hit_onehot,
  output logic [CONTEXTS-1:0]                    m2_context_onehot,
  output logic [CONTEXTS-1:0]                    m2_target_onehot,
  output logic [CTX_W-1:0]                       m2_context_index,
  output logic                                   m2_aborting,
  output logic                                   m2_in_order,
  output logic                                   m2_below,
  output logic                                   m2_grant_stale,
  output logic                                   m2_touched,
  output logic                                   free_valid,
  output logic [CONTEXTS-1:0]                    free_onehot,
  output logic [CONTEXTS-1:0]                    allocate_onehot,
  output logic [CONTEXTS-1:0]                    expected_written,

  output logic [CONTEXTS-1:0]                    entry_valid,
  output logic [CONTEXTS-1:0]                    entry_aborting,
  output logic [CONTEXTS-1:0]                    entry_cleanup,
  output logic [CONTEXTS-1:0]                    entry_grantable,
  output logic [CONTEXTS-1:0][OFFSET_W-1:0]      expected,
  output logic [CONTEXTS-1:0][REASON_CODE_W-1:0] reason
);

  localparam int QUADS  = (KEY_W + 3) / 4;
  localparam int GROUPS = (QUADS + 3) / 4;

  logic [CONTEXTS-1:0]            entry_clk;
  logic [CONTEXTS-1:0]            key_clk;
  logic                           m2_clk;
  logic [CONTEXTS-1:0]            entry_write;
  logic [CONTEXTS-1:0]            release_onehot;
  logic [CONTEXTS-1:0]            recovery_onehot;
  logic [CONTEXTS-1:0]            completion;
  logic [CONTEXTS-1:0]            abort_set;

  logic [CONTEXTS-1:0]            m1_match;
  logic [CONTEXTS-1:0]            m1_equal;
  logic [CONTEXTS-1:0]            m1_below;
  logic                           bypass_equal;
  logic                           advance;

  logic [CONTEXTS-1:0]            m2_hit_raw;
  logic [KEY_COPIES-1:0]          m2_bypass_group;
  logic [CONTEXTS-1:0]            m2_bypass_onehot;
  logic [CTX_W-1:0]               m2_bypass_index;
  logic                           m2_raw_found;
  logic                           m2_bypass_found;
  logic [CTX_W-1:0]               free_index;
  logic [CONTEXTS-1:0]            m2_hit_any;
  logic [KEY_W-1:0]               m2_key;
  logic [OFFSET_W-1:0]            m2_offset;
  logic [CONTEXTS-1:0]            m2_pre_equal;
  logic [CONTEXTS-1:0]            m2_pre_below;
  logic                           m2_fresh;
  logic                           m2_lookup;

  logic [CONTEXTS-1:0]            own_write;
  logic [OFFSET_W-1:0]            own_value;
  logic [CONTEXTS-1:0]            touched;
  logic [CONTEXTS-1:0]            granted;
  logic                           recalc_equal;
  logic                           recalc_below;
  logic [OFFSET_W-1:0]            hit_expected;
  logic [OFFSET_W-1:0]            hit_stored;
  logic [CONTEXTS-1:0][OFFSET_W-1:0] stored_offset;

  logic                           own_on_hit;
  logic                           own_equal;
  logic                           own_below;
  logic                           fresh_equal;
  logic                           fresh_below;
  logic                           known_equal;
  logic                           known_below;

  logic [CONTEXTS-1:0]            free_entries;
  logic [CONTEXTS-1:0]            first_free;
  logic [CONTEXTS-1:0]            second_free;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Static hierarchical AND: XNOR per bit, then AND trees of four inputs
  function automatic logic key_equal(input logic [KEY_W-1:0] stored, input logic [KEY_W-1:0] probe);
    logic [4*QUADS-1:0]  bit_equal;
    logic [4*GROUPS-1:0] quad_equal;
    logic [GROUPS-1:0]   group_equal;
    bit_equal  = '1;
    quad_equal = '1;
    bit_equal[KEY_W-1:0] = ~(stored ^ probe);
    for (int q = 0; q < QUADS; q++) begin
      quad_equal[q] = &bit_equal[4*q +: 4];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_equal[g] = &quad_equal[4*g +: 4];
    end
    return &group_equal;
  endfunction

  // Lowest set bit through a prefix OR of logarithmic depth
  function automatic logic [CONTEXTS-1:0] lowest_one(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] seen;
    seen = bits;
    for (int distance = 1; distance < CONTEXTS; distance = distance * 2) begin
      for (int i = CONTEXTS - 1; i >= distance; i--) begin
        seen[i] = seen[i] | seen[i - distance];
      end
    end
    return bits & ~{seen[CONTEXTS-2:0], 1'b0};
  endfunction

  function automatic logic [CTX_W-1:0] encode(input logic [CONTEXTS-1:0] onehot);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (onehot[i]) begin
        index = index | CTX_W'(i);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // M1: match, offset precompute, bypass compare
  // ==========================================================================

  assign advance = !hold;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      m1_equal[i] = (m1_offset == expected[i]);
      m1_below[i] = (m1_offset < expected[i]);
    end
  end

  assign bypass_equal = key_equal(m2_key, m1_key);

  assign hit_next = m1_first ? m1_match : '0;

  // ==========================================================================
  // M2 registers
  // ==========================================================================

  // The M2 registers share a gate on the advance, so that the hold reaches
  // one gate enable and not every flop. The gate also opens for the reset.
  clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_fresh <= 1'b0;
    end else begin
      m2_fresh <= advance;
    end
  end

  // The entry allocated in this cycle is still free in the match, so the
  // bypass adds it when the keys agree. It is kept beside the hit vector, so
  // that the allocation does not reach the hit registers. Each key group
  // of entries gets its own copy of the bypass flag, to keep the wide
  // fan-out off the M2 select.
  always_ff @(posedge m2_clk) begin
    if (reset) begin
      m2_hit_raw      <= '0;
      m2_bypass       <= 1'b0;
      m2_bypass_group <= '0;
      m2_lookup       <= 1'b0;
    end else begin
      m2_hit_raw      <= hit_next;
      m2_bypass       <= m1_first && alloc && bypass_equal;
      m2_bypass_group <= {KEY_COPIES{m1_first && alloc && bypass_equal}};
      m2_lookup       <= m1_first;
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      m2_hit_any[i] = m2_hit_raw[i] || (m2_bypass_onehot[i] && m2_bypass_group[i / KEY_GROUP]);
    end
  end

  always_ff @(posedge m2_clk) begin
    m2_key           <= m1_key;
    m2_offset        <= m1_offset;
    m2_pre_equal     <= m1_equal;
    m2_pre_below     <= m1_below;
    m2_bypass_onehot <= free_onehot;
    m2_bypass_index  <= free_index;
  end

  // Updates of the previous cycle, for the correction of the precompute
  always_ff @(posedge clk) begin
    if (reset) begin
      own_write <= '0;
      touched   <= '0;
      granted   <= '0;
    end else begin
      own_write <= m2_context_onehot & {CONTEXTS{alloc || exp_write}};
      touched   <= m2_context_onehot & {CONTEXTS{touch}};
      granted   <= grant;
    end
  end

  always_ff @(posedge clk) begin
    own_value <= exp_write ? exp_value : '0;
  end

  // A fragment that M2 holds compares against the expected offset as it was
  // in the previous cycle. After a grant to its entry admit waits one cycle.
  always_comb begin
    hit_stored = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      hit_stored = hit_stored | (stored_offset[i] & {OFFSET_W{m2_hit_any[i]}});
    end
  end

  assign hit_expected = (|(m2_hit_any & own_write)) ? own_value : hit_stored;

  always_ff @(posedge clk) begin
    recalc_equal <= (m2_offset == hit_expected);
    recalc_below <= (m2_offset < hit_expected);
  end

  // ==========================================================================
  // M2 select
  // ==========================================================================

  // The hit and its index are formed apart for the match and the bypass,
  // so that the bypass flag joins them at the last gate
  assign m2_raw_found    = |(m2_hit_raw & entry_valid);
  assign m2_bypass_found = m2_bypass && (|(m2_bypass_onehot & entry_valid));

  assign m2_hit_onehot  = m2_hit_any & entry_valid;
  assign m2_hit_valid   = m2_raw_found || m2_bypass_found;
  assign m2_aborting    = |(m2_hit_onehot & entry_aborting);
  assign m2_grant_stale = |(m2_hit_onehot & granted);
  assign m2_touched     = |(m2_hit_onehot & touched);

  assign own_on_hit  = |(m2_hit_onehot & own_write);
  assign own_equal   = (m2_offset == own_value);
  assign own_below   = (m2_offset < own_value);
  assign fresh_equal = own_on_hit ? own_equal : |(m2_hit_onehot & m2_pre_equal);
  assign fresh_below = own_on_hit ? own_below : |(m2_hit_onehot & m2_pre_below);
  assign known_equal = m2_fresh ? fresh_equal : recalc_equal;
  assign known_below = m2_fresh ? fresh_below : recalc_below;

  assign m2_in_order = m2_hit_valid ? known_equal : (m2_offset == '0);
  assign m2_below    = m2_hit_valid && known_below;

  assign m2_context_onehot = m2_hit_valid ? m2_hit_onehot : free_onehot;
  assign m2_context_index  = m2_raw_found ? encode(m2_hit_raw) : (m2_bypass_found ? m2_bypass_index : free_index);

  // Every entry that the decision may pick, from registers only
  assign m2_target_onehot  = m2_hit_any | (free_onehot & {CONTEXTS{m2_lookup}});
  assign allocate_onehot   = free_onehot & {CONTEXTS{alloc}};
  assign expected_written  = own_write;

  // ==========================================================================
  // Free entry pick
  // ==========================================================================

  // The pick is registered. An allocation in this cycle takes the current
  // pick, so the next one is the lowest other free entry.
  assign free_entries = ~entry_valid & ~entry_cleanup;
  assign free_index   = encode(free_onehot);
  assign first_free   = lowest_one(free_entries);
  assign second_free  = lowest_one(free_entries & ~free_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_onehot <= '0;
      free_valid  <= 1'b0;
    end else if (alloc) begin
      free_onehot <= second_free;
      free_valid  <= |second_free;
    end else begin
      free_onehot <= first_free;
      free_valid  <= |first_free;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign entry_grantable = entry_valid & ~entry_aborting;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      release_onehot[i]  = release_valid && (release_index == CTX_W'(i));
      recovery_onehot[i] = recovery_valid && (recovery_index == CTX_W'(i));
      completion[i]      = (m2_context_onehot[i] && complete) || (grant[i] && grant_last[i]);
      abort_set[i]       = (m2_context_onehot[i] && abort_request) || timeout[i] || recovery_onehot[i];
      entry_write[i]     = release_onehot[i] || allocate_onehot[i] || completion[i] || abort_set[i] || grant[i] || own_write[i];
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry
    logic                     valid;
    logic                     aborting;
    logic                     cleanup;
    logic [KEY_W-1:0]         key;
    logic [OFFSET_W-1:0]      offset;
    logic [REASON_CODE_W-1:0] code;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    // The key has a gate of its own, so its flops carry no enable
    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk[i])
    );

    // Release first: the executor acts only on an entry that nothing else
    // is touching. A completion beats an abort request in the same cycle.
    // A new context can be completed or aborted by its first decision.
    always_ff @(posedge entry_clk[i]) begin
      if (reset) begin
        valid    <= 1'b0;
        aborting <= 1'b0;
        cleanup  <= 1'b0;
      end else if (release_onehot[i]) begin
        valid    <= 1'b0;
        aborting <= 1'b0;
        cleanup  <= aborting;
      end else if (allocate_onehot[i]) begin
        valid    <= !complete;
        aborting <= abort_request;
        cleanup  <= complete;
      end else if (completion[i]) begin
        valid    <= 1'b0;
        cleanup  <= 1'b1;
      end else if (abort_set[i] && valid) begin
        aborting <= 1'b1;
      end
    end

    always_ff @(posedge key_clk[i]) begin
      key <= m2_key;
    end

    // An M2 write of the expected offset reaches the register one cycle
    // late, from own_value, and the output takes own_value meanwhile. A
    // grant never falls in that cycle, because the context is stale then.
    always_ff @(posedge entry_clk[i]) begin
      if (own_write[i]) begin
        offset <= own_value;
      end else if (grant[i]) begin
        offset <= grant_end[i];
      end
      if (abort_set[i] && (allocate_onehot[i] || !aborting)) begin
        if (m2_context_onehot[i] && abort_request) begin
          code <= abort_reason;
        end else if (timeout[i]) begin
          code <= CODE_TIMEOUT;
        end else begin
          code <= CODE_RECOVERY;
        end
      end
    end

    assign entry_valid[i]    = valid;
    assign entry_aborting[i] = aborting;
    assign entry_cleanup[i]  = cleanup;
    assign stored_offset[i]  = offset;
    assign expected[i]       = own_write[i] ? own_value : offset;
    assign reason[i]         = code;
    assign m1_match[i]       = valid && key_equal(key, m1_key_copy[i / KEY_GROUP]);

    // One key never holds two entries
    always_ff @(posedge clk) begin
      if (!reset && alloc) begin
        assert (!(valid && (key == m2_key)));
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((m2_hit_any & (m2_hit_any - 1'b1)) == '0);
      assert (m2_bypass_group == {KEY_COPIES{m2_bypass}});
      assert (m2_context_index == encode(m2_context_onehot));
      assert ((own_write & grant) == '0);
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!(alloc && !free_valid));
      assert (!(alloc && m2_hit_valid));
      assert ((grant & ~entry_grantable) == '0);
      assert (!(release_valid && ((release_onehot & (entry_aborting | entry_cleanup)) == '0)));
    end
  end

endmodule
