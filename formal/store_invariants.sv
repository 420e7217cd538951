// ============================================================================
// store_invariants.sv : write path invariants for the equivalence proofs
// ============================================================================

module frag_reasm_store_invariants
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 64
) ();

  // The enum types of admit and ingress are not visible here, so their
  // values are repeated
  localparam logic [1:0] MODE_NONE  = 2'd0;
  localparam logic [1:0] MODE_STORE = 2'd2;
  localparam logic [1:0] FRAGMENT   = 2'd1;

  logic store_mode;
  logic st_ending;

  assign store_mode = (u_admit.mode == MODE_STORE);
  assign st_ending  = u_admit.st_valid && u_admit.st_last;

  function automatic logic at_most_one(input logic [CONTEXTS-1:0] bits);
    return (bits & (bits - 1'b1)) == '0;
  endfunction

  function automatic logic ends_fragment(input logic last, input logic pad_by_length, input logic pad_by_remaining);
    return last || pad_by_length || pad_by_remaining;
  endfunction

  // ==========================================================================
  // Framing from the port to M2
  // ==========================================================================

  // A fragment is open ahead of a stage when its first beat has passed the
  // stage and its last beat has not. Padding beats close the fragment that
  // ended early, and a beat that ends early in P or the skid entry closes
  // it too, since its padding follows it.
  logic open_m2;
  logic open_m1;
  logic open_pad;
  logic open_p;
  logic open_skid;
  logic open_port;

  assign open_m2   = (u_admit.mode != MODE_NONE);
  assign open_m1   = (u_admit.m2_valid && u_admit.m2_fragment) ? !u_admit.m2_last : open_m2;
  assign open_pad  = (u_ingress.m1_valid && u_ingress.m1_beat.fragment) ? !u_ingress.m1_beat.last : open_m1;
  assign open_p    = (u_ingress.pad_count != '0) ? 1'b0 : open_pad;
  assign open_skid = (u_ingress.p_valid && u_ingress.p_beat.fragment) ?
                     !ends_fragment(u_ingress.p_beat.last, u_ingress.p_beat.pad_by_length, u_ingress.p_beat.pad_by_remaining) :
                     open_p;
  assign open_port = (u_ingress.skid_valid && u_ingress.skid_beat.fragment) ?
                     !ends_fragment(u_ingress.skid_beat.last, u_ingress.skid_beat.pad_by_length, u_ingress.skid_beat.pad_by_remaining) :
                     open_skid;

  // First beats and commands only between fragments
  always_comb assert (!(u_admit.m2_valid && u_admit.m2_command && open_m2));
  always_comb assert (!(u_ingress.m1_valid && u_ingress.m1_beat.fragment && u_ingress.m1_beat.first && open_m1));
  always_comb assert (!(u_ingress.m1_valid && u_ingress.m1_beat.command && open_m1));
  always_comb assert (!(u_ingress.p_valid && u_ingress.p_beat.fragment && u_ingress.p_beat.first && open_p));
  always_comb assert (!(u_ingress.p_valid && u_ingress.p_beat.command && open_p));
  always_comb assert (!(u_ingress.skid_valid && u_ingress.skid_beat.fragment && u_ingress.skid_beat.first && open_skid));
  always_comb assert (!(u_ingress.skid_valid && u_ingress.skid_beat.command && open_skid));
  always_comb assert ((u_ingress.state == FRAGMENT) || !open_port);

  // A beat that ends early has padding to follow
  always_comb assert ((u_ingress.state != FRAGMENT) || (u_ingress.remaining != '0));
  always_comb assert (!u_ingress.p_beat.pad_by_length || (u_ingress.p_beat.length > 16'd16));
  always_comb assert (!u_ingress.skid_beat.pad_by_length || (u_ingress.skid_beat.length > 16'd16));
  always_comb assert (!u_ingress.p_beat.pad_by_remaining || (u_ingress.p_beat.remaining > 13'd1));
  always_comb assert (!u_ingress.skid_beat.pad_by_remaining || (u_ingress.skid_beat.remaining > 13'd1));

  // The port is ready only while the skid entry is empty
  always_comb assert (!(u_ingress.in_ready && u_ingress.skid_valid));

  // ==========================================================================
  // Stored fragment in flight
  // ==========================================================================

  // From its store until its written flag, the slot of a stored fragment
  // is valid and not written. The end of the fragment is in exactly one
  // place (the store mode of admit, the store register or the written
  // flag), so the written flag comes once for each store.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic awaiting_write;

      assign awaiting_write = u_scoreboard.slot_valid[i][s] && !u_scoreboard.slot_written[i][s];

      always_comb assert (!(st_ending && (u_admit.st_ctx == CTX_W'(i)) && (u_admit.st_slot == SLOT_W'(s)) && !awaiting_write));
      always_comb assert (!(store_mode && (u_admit.frag_ctx == CTX_W'(i)) && (u_admit.frag_slot == SLOT_W'(s)) && !awaiting_write));
    end
  end

  always_comb assert (!(st_ending && store_mode));
  always_comb assert (!(u_store_writer.written_valid && st_ending &&
                        (u_store_writer.written_ctx == u_admit.st_ctx) && (u_store_writer.written_slot == u_admit.st_slot)));
  always_comb assert (!(u_store_writer.written_valid && store_mode &&
                        (u_store_writer.written_ctx == u_admit.frag_ctx) && (u_store_writer.written_slot == u_admit.frag_slot)));

  // ==========================================================================
  // Release of an aborting or cleaning entry
  // ==========================================================================

  // An entry in cleanup is no longer valid
  always_comb assert ((u_context_table.entry_cleanup & u_context_table.entry_valid) == '0);

  // A store never goes to an aborting or cleaning entry
  always_comb assert (!(u_scoreboard.store_valid &&
                        ((u_scoreboard.m2_context_onehot & (u_context_table.entry_aborting | u_context_table.entry_cleanup)) != '0)));

  // The candidate and the armed entry are one-hot, and the armed entry is
  // one pending entry with no slot being written
  always_comb assert (at_most_one(u_age_timer.candidate_onehot));
  always_comb assert (at_most_one(u_age_timer.armed_onehot));
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_candidate
    always_comb assert (!(u_age_timer.candidate_onehot[i] && (u_age_timer.candidate_index != CTX_W'(i))));
    always_comb assert (!(u_age_timer.armed_onehot[i] && (u_age_timer.armed_index != CTX_W'(i))));
  end
  always_comb assert (u_age_timer.armed_valid == (u_age_timer.armed_onehot != '0));
  always_comb assert (!(u_age_timer.candidate_valid && ((u_age_timer.armed_onehot & u_age_timer.candidate_onehot) != '0)));
  always_comb assert (!(u_age_timer.armed_valid && ((u_age_timer.armed_onehot & u_age_timer.pending) == '0)));
  always_comb assert (!(u_age_timer.armed_valid && ((u_age_timer.armed_onehot & u_scoreboard.writing) != '0)));

endmodule

bind frag_reasm frag_reasm_store_invariants #(
  .CONTEXTS (CONTEXTS)
) u_store_invariants ();
