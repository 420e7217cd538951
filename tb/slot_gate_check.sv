// ============================================================================
// slot_gate_check.sv : scoreboard slot gate enables against their events
// ============================================================================

// RTL runs only, because the gates are found by their hierarchical names.
// The load and grant terms name a context and not a slot, so a gate of any
// slot of a loaded or granted context may open.
module slot_gate_check
  import frag_reasm_pkg::*;
#(
  parameter int CONTEXTS = 64
) ();

  logic armed = 1'b0;

  // Judged once the internal reset has been seen
  always @(posedge u_scoreboard.clk) begin
    if (u_scoreboard.reset === 1'b1) armed <= 1'b1;
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic load_term;
    logic grant_term;
    logic release_term;

    assign load_term    = u_scoreboard.m2_target_onehot[i];
    assign grant_term   = u_scoreboard.grant[i];
    assign release_term = u_scoreboard.release_valid && (u_scoreboard.release_index == CTX_W'(i));

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic write_term;
      logic compare_events;
      logic readout_events;
      logic compare_open;
      logic readout_open;

      assign write_term     = u_scoreboard.written_valid && (u_scoreboard.written_ctx == CTX_W'(i))
                              && (u_scoreboard.written_slot == SLOT_W'(s));
      assign compare_events = load_term || write_term || grant_term || release_term || u_scoreboard.reset;
      assign readout_events = load_term || write_term;
      assign compare_open   = u_scoreboard.g_context[i].g_slot[s].u_compare_gate.enable;
      assign readout_open   = u_scoreboard.g_context[i].g_slot[s].u_readout_gate.enable;

      always @(posedge u_scoreboard.clk) begin
        if (armed) begin
          // Gate opened by no event of its group
          if (compare_open === 1'b1 && compare_events === 1'b0)
            frag_reasm_tb.model.fail($sformatf("context %0d slot %0d: compare gate open without a load, write, grant, release or reset", i, s));
          if (readout_open === 1'b1 && readout_events === 1'b0)
            frag_reasm_tb.model.fail($sformatf("context %0d slot %0d: read-out gate open without a load or write", i, s));

          // Gate shut at an event that names the slot
          if ((write_term || release_term || u_scoreboard.reset) === 1'b1 && compare_open !== 1'b1)
            frag_reasm_tb.model.fail($sformatf("context %0d slot %0d: compare gate shut at a write, release or reset", i, s));
          if (write_term === 1'b1 && readout_open !== 1'b1)
            frag_reasm_tb.model.fail($sformatf("context %0d slot %0d: read-out gate shut at a write", i, s));
        end
      end
    end
  end

endmodule

bind frag_reasm slot_gate_check #(.CONTEXTS(CONTEXTS)) u_slot_gate_check ();
