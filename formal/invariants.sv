// ============================================================================
// invariants.sv : invariants of the RTL for the equivalence proofs
// ============================================================================

module frag_reasm_invariants
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS   = 64,
  parameter int KEY_COPIES = 1
) ();

  logic [CONTEXTS-1:0][KEY_W-1:0] key;
  logic [CONTEXTS-1:0]            in_use;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_key
    assign key[i] = u_context_table.g_entry[i].key;
  end

  assign in_use = u_context_table.entry_valid | u_context_table.entry_cleanup;

  function automatic logic at_most_one(input logic [CONTEXTS-1:0] bits);
    return (bits & (bits - 1'b1)) == '0;
  endfunction

  // ==========================================================================
  // M1 and M2 registers
  // ==========================================================================

  // The table looks up exactly the first beats that admit decides on
  always_comb assert (u_context_table.m2_lookup == u_admit.first_beat);

  // Copies of one register, each placed beside its readers
  always_comb assert (u_scoreboard.local_hit_raw == u_context_table.m2_hit_raw);
  always_comb assert (u_scoreboard.local_bypass == u_context_table.m2_bypass_onehot);

  for (genvar k = 0; k < KEY_COPIES; k++) begin : g_copy
    always_comb assert (u_ingress.m1_key_copy[k] == u_ingress.m1_key);
  end

  // A beat is never both a fragment and a command
  always_comb assert (!(u_ingress.skid_beat.fragment && u_ingress.skid_beat.command));
  always_comb assert (!(u_ingress.p_beat.fragment && u_ingress.p_beat.command));
  always_comb assert (!(u_ingress.m1_beat.fragment && u_ingress.m1_beat.command));
  always_comb assert (!(u_admit.m2_fragment && u_admit.m2_command));

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Only a valid entry is aborting
  always_comb assert ((u_context_table.entry_aborting & ~u_context_table.entry_valid) == '0);

  // Free pick and bypass name one entry that holds no context
  always_comb assert (at_most_one(u_context_table.free_onehot));
  always_comb assert (u_context_table.free_valid == (|u_context_table.free_onehot));
  always_comb assert ((u_context_table.free_onehot & in_use) == '0);
  always_comb assert (at_most_one(u_context_table.m2_bypass_onehot));

  // Only an entry in use holds slots
  always_comb assert ((u_scoreboard.holding & ~in_use) == '0);

  // A key holds at most one entry, and a lookup in M2 has found it
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry
    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_other
      always_comb assert (!(u_context_table.entry_valid[i] && u_context_table.entry_valid[j] && (key[i] == key[j])));
    end
    always_comb assert (!(u_context_table.m2_lookup && u_context_table.entry_valid[i] &&
                          (key[i] == u_context_table.m2_key) && !u_context_table.m2_hit_any[i]));
  end

  // Consequences of the two above in the same cycle, so that the induction
  // step finds the single hit without comparing the keys again
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_match
    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_other
      always_comb assert (!(u_context_table.m1_match[i] && u_context_table.m1_match[j]));
    end
    always_comb assert (!(u_context_table.m2_lookup && u_context_table.m1_match[i] &&
                          u_context_table.bypass_equal && !u_context_table.m2_hit_any[i]));
  end

  // ==========================================================================
  // Masks of the lemmas
  // ==========================================================================

  // Fields of a slot are read while it is valid and, by the read-out, in
  // the cycle after its grant. The duplicate precompute of a valid slot
  // is right except for the slot stored at the last advance.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      (* keep *) logic       readable;
      (* keep *) logic       same_known;
      (* keep *) logic       same;
      (* keep *) logic [3:0] empty_read;

      assign readable   = u_scoreboard.g_context[i].g_slot[s].valid || u_scoreboard.g_context[i].g_slot[s].granted;
      assign same_known = u_scoreboard.g_context[i].g_slot[s].valid &&
                          !(u_scoreboard.own_valid && u_scoreboard.own_onehot[i] && (u_scoreboard.own_slot == SLOT_W'(s)));
      assign same       = u_scoreboard.m2_same[i][s];
      assign empty_read = u_scoreboard.slot_empty[i][s];
    end
  end

endmodule

bind frag_reasm frag_reasm_invariants #(
  .CONTEXTS   (CONTEXTS),
  .KEY_COPIES (KEY_COPIES)
) u_invariants ();
