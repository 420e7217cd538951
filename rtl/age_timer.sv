// ============================================================================
// age_timer.sv : context ages, timeouts and abort execution
// ============================================================================

module age_timer
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 64
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic [15:0]                            tick_cycles,
  input  logic [7:0]                             timeout_ticks,

  input  logic [CONTEXTS-1:0]                    entry_valid,
  input  logic [CONTEXTS-1:0]                    entry_aborting,
  input  logic [CONTEXTS-1:0]                    entry_cleanup,
  input  logic [CONTEXTS-1:0][OFFSET_W-1:0]      expected,
  input  logic [CONTEXTS-1:0][REASON_CODE_W-1:0] reason,
  input  logic [CONTEXTS-1:0]                    allocate_onehot,
  input  logic [CONTEXTS-1:0]                    writing,
  input  logic [CONTEXTS-1:0]                    holding,

  input  logic                                   cut_active,
  input  logic [CTX_W-1:0]                       cut_ctx,
  input  logic                                   owned,
  input  logic                                   candidate_queued,
  input  logic                                   rq_room,
  input  logic                                   grant_push,

  input  logic                                   recovery_request,
  input  logic [CTX_W-1:0]                       recovery_exclude,

  output logic [CONTEXTS-1:0]                    timeout,
  output logic                                   recovery_valid,
  output logic [CTX_W-1:0]                       recovery_index,
  output logic [CTX_W-1:0]                       candidate_index,
  output logic [CONTEXTS-1:0]                    candidate_onehot,
  output logic                                   marker_armed,
  output logic                                   release_valid,
  output logic [CTX_W-1:0]                       release_index,
  output logic                                   marker_push,
  output read_entry_t                            marker_entry,
  output logic                                   count_abort_timeout,
  output logic                                   count_abort_error,
  output logic                                   pages_releasing
);

  // The oldest-context search reduces four nodes per level, one level per
  // cycle
  localparam int LEVELS = (CONTEXTS <= 4) ? 1 : (CONTEXTS <= 16) ? 2 : (CONTEXTS <= 64) ? 3 : 4;

  logic [15:0]                  prescale;
  logic                         tick;
  logic [CONTEXTS-1:0][7:0]     age;
  logic [CONTEXTS-1:0]          age_step;
  logic [CONTEXTS-1:0]          age_clk;

  logic                         search_start;
  logic [LEVELS:0]              search_token;
  logic                         search_busy;
  logic [CTX_W-1:0]             search_exclude;
  logic [CONTEXTS-1:0]          winner_onehot;
  logic                         winner_still;

  logic [CONTEXTS-1:0]          pending;
  logic [OFFSET_W-1:0]          candidate_offset;
  logic [REASON_CODE_W-1:0]     candidate_code;
  logic                         candidate_valid;
  logic                         candidate_pending;
  logic                         candidate_aborting;
  logic                         candidate_writing;
  logic                         candidate_cut;
  logic                         candidate_ready;
  logic                         fire;
  logic                         take;
  logic                         armed_valid;
  logic                         armed_marker;
  logic [CTX_W-1:0]             armed_index;
  logic [CONTEXTS-1:0]          armed_onehot;
  logic [OFFSET_W-1:0]          armed_offset;
  logic [REASON_CODE_W-1:0]     armed_code;
  logic                         armed_clk;
  logic [CONTEXTS-1:0]          searched;
  logic [CONTEXTS-1:0]          after_candidate;
  logic [CTX_W-1:0]             cut_compare_index;
  logic                         candidate_clk;
  logic                         next_later;
  logic [CONTEXTS-1:0]          next_onehot;
  logic [CTX_W-1:0]             next_index;
  logic                         move_on;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Prefix OR of logarithmic depth: bit i is set when any bit at or below i is
  function automatic logic [CONTEXTS-1:0] prefix_or(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] seen;
    seen = bits;
    for (int distance = 1; distance < CONTEXTS; distance = distance * 2) begin
      for (int i = CONTEXTS - 1; i >= distance; i--) begin
        seen[i] = seen[i] | seen[i - distance];
      end
    end
    return seen;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest_one(input logic [CONTEXTS-1:0] bits);
    return bits & ~(prefix_or(bits) << 1);
  endfunction

  // Index of the lowest set bit, from a tree of pairs, so that the index
  // does not wait for the one-hot pick
  function automatic logic [CTX_W-1:0] lowest_index(input logic [CONTEXTS-1:0] bits);
    logic [(2**CTX_W)-1:0]            found;
    logic [(2**CTX_W)-1:0][CTX_W-1:0] index;
    found                = '0;
    index                = '0;
    found[CONTEXTS-1:0]  = bits;
    for (int level = 0; level < CTX_W; level++) begin
      for (int n = 0; n < 2 ** (CTX_W - level - 1); n++) begin
        index[n] = found[2*n] ? index[2*n] : (index[2*n+1] | CTX_W'(2 ** level));
        found[n] = found[2*n] || found[2*n+1];
      end
    end
    return found[0] ? index[0] : '0;
  endfunction

  function automatic logic first_older(input logic a_valid, input logic [7:0] a_age, input logic b_valid, input logic [7:0] b_age);
    return a_valid && (!b_valid || (a_age >= b_age));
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
  // Tick prescaler and ages
  // ==========================================================================

  assign tick = (prescale >= tick_cycles);

  always_ff @(posedge clk) begin
    if (reset || tick) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 16'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      age_step[i] = allocate_onehot[i] || (tick && entry_valid[i] && (age[i] != 8'hff));
    end
  end

  // Ages hold no reset state: an age counts only while its entry is valid,
  // and allocation clears it.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_age
    clock_gate u_gate (
      .clk         (clk),
      .enable      (age_step[i]),
      .test_enable (scan_en),
      .gated_clk   (age_clk[i])
    );

    logic [7:0] count;

    always_ff @(posedge age_clk[i]) begin
      if (allocate_onehot[i]) begin
        count <= '0;
      end else begin
        count <= count + 8'd1;
      end
    end

    assign age[i] = count;
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      timeout[i] = entry_valid[i] && !entry_aborting[i] && (timeout_ticks != 8'd0) && (age[i] >= timeout_ticks);
    end
  end

  // ==========================================================================
  // Oldest context holding pages
  // ==========================================================================

  // One search runs at a time. Admit holds its fragments while it runs, so
  // no request is lost.
  assign search_start = recovery_request && !search_busy;
  assign search_busy  = |search_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_token <= '0;
    end else begin
      search_token <= {search_token[LEVELS-1:0], search_start};
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_exclude <= recovery_exclude;
    end
  end

  // Each node keeps the older of its four children, the lower index on a
  // tie, in a register
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = 4 ** (LEVELS - l);
    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (l == 0) begin : g_body
        logic             valid;
        logic [CTX_W-1:0] index;

        if (n < CONTEXTS) begin : g_keep
          logic [7:0] oldest;
          assign valid  = holding[n] && entry_valid[n] && !entry_aborting[n] && (search_exclude != CTX_W'(n));
          assign oldest = age[n];
        end else begin : g_keep
          logic [7:0] oldest;
          assign valid  = 1'b0;
          assign oldest = '0;
        end
        assign index = CTX_W'(n);
      end else begin : g_body
        logic             valid;
        logic [CTX_W-1:0] index;
        logic [3:0]       child_valid;
        logic [3:0][7:0]  child_age;
        logic [3:0][CTX_W-1:0] child_index;
        logic             low_first;
        logic             high_first;
        logic             low_valid;
        logic [7:0]       low_age;
        logic [CTX_W-1:0] low_index;
        logic             high_valid;
        logic [7:0]       high_age;
        logic [CTX_W-1:0] high_index;
        logic             take_low;

        for (genvar c = 0; c < 4; c++) begin : g_child
          assign child_valid[c] = g_level[l-1].g_node[4*n+c].g_body.valid;
          assign child_age[c]   = g_level[l-1].g_node[4*n+c].g_body.g_keep.oldest;
          assign child_index[c] = g_level[l-1].g_node[4*n+c].g_body.index;
        end

        assign low_first  = first_older(child_valid[0], child_age[0], child_valid[1], child_age[1]);
        assign high_first = first_older(child_valid[2], child_age[2], child_valid[3], child_age[3]);
        assign low_valid  = child_valid[0] || child_valid[1];
        assign low_age    = low_first ? child_age[0] : child_age[1];
        assign low_index  = low_first ? child_index[0] : child_index[1];
        assign high_valid = child_valid[2] || child_valid[3];
        assign high_age   = high_first ? child_age[2] : child_age[3];
        assign high_index = high_first ? child_index[2] : child_index[3];
        assign take_low   = first_older(low_valid, low_age, high_valid, high_age);

        always_ff @(posedge clk) begin
          valid <= low_valid || high_valid;
          index <= take_low ? low_index : high_index;
        end

        // The root passes on only its index
        if (l < LEVELS) begin : g_keep
          logic [7:0] oldest;
          always_ff @(posedge clk) begin
            oldest <= take_low ? low_age : high_age;
          end
        end
      end
    end
  end

  // The winner is checked once more against the current state, because
  // the search looked at the table some cycles ago
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      winner_onehot[i] = (g_level[LEVELS].g_node[0].g_body.index == CTX_W'(i));
    end
  end

  assign winner_still = |(winner_onehot & holding & entry_valid & ~entry_aborting);

  always_ff @(posedge clk) begin
    if (reset) begin
      recovery_valid <= 1'b0;
    end else begin
      recovery_valid <= search_token[LEVELS] && g_level[LEVELS].g_node[0].g_body.valid && winner_still;
    end
  end

  always_ff @(posedge clk) begin
    recovery_index <= g_level[LEVELS].g_node[0].g_body.index;
  end

  // ==========================================================================
  // Abort and cleanup execution
  // ==========================================================================

  // An aborting entry is released and queues its marker. It then waits in
  // cleanup until the marker has left the reader, and a second pass frees
  // it. A completed entry takes only the second pass.
  assign pending = entry_aborting | entry_cleanup;

  assign candidate_pending  = candidate_valid && (|(pending & candidate_onehot));
  assign candidate_aborting = |(entry_aborting & candidate_onehot);
  assign candidate_writing  = |(writing & candidate_onehot);
  assign candidate_cut      = cut_active && (cut_ctx == cut_compare_index);
  assign candidate_ready    = candidate_pending && !candidate_writing && !candidate_cut && !candidate_queued;

  // A ready candidate moves into the armed stage, so that neither the queue
  // lookup nor the table reaches the grant and release enables. The search
  // goes on behind it, so a release can fire in every cycle. An armed entry
  // stays ready, because an aborting or released context gets no grant,
  // store or cut-through that could make it busy again. Grants pause while
  // a marker is armed, so an abort never meets a grant.
  assign marker_armed = armed_valid && armed_marker;
  assign marker_push  = marker_armed && rq_room && !grant_push && !owned;
  assign fire         = armed_valid && (!armed_marker || marker_push);
  assign take         = candidate_ready && (!armed_valid || fire);
  assign move_on      = !candidate_valid || !candidate_ready || take;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed_valid <= 1'b0;
    end else if (take) begin
      armed_valid <= 1'b1;
    end else if (fire) begin
      armed_valid <= 1'b0;
    end
  end

  clock_gate u_armed_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (scan_en),
    .gated_clk   (armed_clk)
  );

  // The armed entry's one-hot is cleared with its release, so that it masks
  // the search straight from its flops
  always_ff @(posedge clk) begin
    if (reset) begin
      armed_onehot <= '0;
    end else if (take) begin
      armed_onehot <= candidate_onehot;
    end else if (fire) begin
      armed_onehot <= '0;
    end
  end

  always_ff @(posedge armed_clk) begin
    armed_marker <= candidate_aborting;
    armed_index  <= candidate_index;
    armed_offset <= candidate_offset;
    armed_code   <= candidate_code;
  end

  // The search passes over the armed entry and the candidate itself, which
  // either moves into the armed stage now or was not ready
  assign searched    = pending & ~armed_onehot & ~candidate_onehot;
  assign next_later  = |(searched & after_candidate);
  assign next_onehot = next_later ? lowest_one(searched & after_candidate) : lowest_one(searched);
  assign next_index  = next_later ? lowest_index(searched & after_candidate) : lowest_index(searched);

  // The candidate registers share a gate on move_on, so that the late
  // readiness reaches one gate enable and not every flop. The gate also
  // opens for the reset.
  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (move_on || reset),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  // The entries above the candidate are kept as a mask beside its index.
  // The compare with the cut-through context has its own copy of the
  // index, because the candidate index also serves the queue lookup.
  always_ff @(posedge candidate_clk) begin
    if (reset) begin
      candidate_valid   <= 1'b0;
      candidate_index   <= '0;
      cut_compare_index <= '0;
      candidate_onehot  <= '0;
      after_candidate   <= ~CONTEXTS'(1);
    end else begin
      candidate_valid   <= |searched;
      candidate_index   <= next_index;
      cut_compare_index <= next_index;
      candidate_onehot  <= next_onehot;
      after_candidate   <= (|next_onehot) ? (prefix_or(next_onehot) << 1) : ~CONTEXTS'(1);
    end
  end

  assign release_valid = fire;
  assign release_index = armed_index;

  always_comb begin
    candidate_offset = '0;
    candidate_code   = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      candidate_offset = candidate_offset | (expected[i] & {OFFSET_W{candidate_onehot[i]}});
      candidate_code   = candidate_code | (reason[i] & {REASON_CODE_W{candidate_onehot[i]}});
    end
  end

  always_comb begin
    marker_entry           = '0;
    marker_entry.is_marker = 1'b1;
    marker_entry.ctx       = armed_index;
    marker_entry.offset    = armed_offset;
    marker_entry.reason    = {2'd0, armed_code} + 4'd1;
  end

  assign count_abort_timeout = marker_push && (armed_code == CODE_TIMEOUT);
  assign count_abort_error   = marker_push && (armed_code != CODE_TIMEOUT);

  // A timeout or a recovery abort is counted here from its request, since
  // the aborting flag reaches the table one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      pages_releasing <= 1'b0;
    end else begin
      pages_releasing <= search_busy || recovery_valid || (|((pending | timeout) & holding));
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fire && !armed_valid));
      assert (armed_valid == (armed_onehot != '0));
      assert (!(armed_valid && marker_armed && !(|(entry_aborting & armed_onehot))));
      assert (!(armed_valid && !marker_armed && !(|(entry_cleanup & armed_onehot))));
      assert (!(armed_valid && (armed_index != encode(armed_onehot))));
      assert (!(armed_valid && candidate_valid && (|(armed_onehot & candidate_onehot))));
      assert (next_index == encode(next_onehot));
      assert (cut_compare_index == candidate_index);
      for (int i = 0; i < CONTEXTS; i++) begin
        if (candidate_valid) begin
          assert (after_candidate[i] == (CTX_W'(i) > candidate_index));
        end
      end
    end
  end

endmodule
