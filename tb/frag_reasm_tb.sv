// ============================================================================
// frag_reasm_tb.sv : self-checking top-level testbench
// ============================================================================

module frag_reasm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import frag_reasm_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // A declared start value makes no falling edge at time 0 in four states.
  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [3:0]   in_empty;
  logic [1:0]   in_kind;
  logic [87:0]  in_key;
  logic [12:0]  in_offset;
  logic         in_mf;
  logic [15:0]  in_length;
  logic [31:0]  in_tstamp;

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [3:0]   out_empty;
  logic [1:0]   out_kind;
  logic [6:0]   out_ctx;
  logic         out_sod;
  logic         out_eod;
  logic [12:0]  out_offset;
  logic [31:0]  out_tstamp;

  frag_reasm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_empty   (in_empty),
    .in_kind    (in_kind),
    .in_key     (in_key),
    .in_offset  (in_offset),
    .in_mf      (in_mf),
    .in_length  (in_length),
    .in_tstamp  (in_tstamp),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_sop    (out_sop),
    .out_eop    (out_eop),
    .out_empty  (out_empty),
    .out_kind   (out_kind),
    .out_ctx    (out_ctx),
    .out_sod    (out_sod),
    .out_eod    (out_eod),
    .out_offset (out_offset),
    .out_tstamp (out_tstamp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW    = 3;

  localparam longint EDGE_LIMIT  = 600000;
  localparam int     STALL_LIMIT = 6000;

  typedef struct {
    int id;
    int offset;
    int length;
    bit mf;
    int stream;
    int shape;
  } piece_t;

  typedef piece_t piece_queue_t[$];
  typedef int     id_queue_t[$];

  frag_reasm_model model;
  string           test_name;
  string           then_name;
  int unsigned     seed;
  int unsigned     rng;
  real             period_ns;

  longint          edge_count;
  event            sampled;

  // west driver
  west_beat_t      west_queue[$];
  west_beat_t      offered;
  bit              offered_real;
  int              gap_percent;
  int              junk_percent;

  // east ready
  int              ready_mode;
  int              ready_percent;
  longint          ready_low_until;

  // reset
  int              reset_hold;
  bit              judging;
  bit              reset_active;
  longint          reset_low_edge;
  longint          reset_high_edge;

  // port statistics
  longint          west_beats;
  longint          east_data_beats;
  longint          last_west_edge;
  longint          last_east_edge;
  bit              east_waiting;
  east_beat_t      east_held;

  int              next_datagram;
  int              entry_owner[72];
  int              next_serial;
  bit              finished;
  longint          watch_from;
  longint          watch_to;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so a run draws the same stimulus in every simulator.
  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) return 0;
    return int'(rand32() % limit);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // ==========================================================================
  // Clock and drivers
  // ==========================================================================

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Inputs change at the falling edge, where in_ready is settled. Every
  // output comes from a register, so none may move when the inputs do.
  always @(negedge clk) begin
    logic [211:0] outputs_before;
    outputs_before = port_outputs();
    if (reset_hold > 0) begin
      rst_n      = 1'b0;
      reset_hold = reset_hold - 1;
    end else begin
      rst_n = 1'b1;
    end
    scan_in = rand32();
    drive_west();
    drive_ready();
    #(period_ns / 8.0);
    if (judging && !finished && port_outputs() !== outputs_before)
      model.fail("an output changed between clock edges when the inputs changed");
  end

  function automatic logic [211:0] port_outputs();
    return {in_ready, out_valid, out_data, out_sop, out_eop, out_empty, out_kind, out_ctx,
            out_sod, out_eod, out_offset, out_tstamp, 8'h00};
  endfunction

  function automatic void put_west(west_beat_t b, logic valid);
    in_valid  = valid;
    in_data   = b.data;
    in_sop    = b.sop;
    in_eop    = b.eop;
    in_empty  = b.empty;
    in_kind   = b.kind;
    in_key    = b.key;
    in_offset = b.offset;
    in_mf     = b.mf;
    in_length = b.length;
    in_tstamp = b.tstamp;
  endfunction

  function automatic west_beat_t junk_beat();
    west_beat_t b;
    b.data     = rand128();
    b.sop      = rand32() & 1;
    b.eop      = rand32() & 1;
    b.empty    = rand32();
    b.kind     = rand32();
    b.key      = {rand32(), rand32(), rand32()};
    b.offset   = rand32();
    b.mf       = rand32() & 1;
    b.length   = rand32();
    b.tstamp   = rand32();
    b.datagram = -1;
    b.gap      = 0;
    return b;
  endfunction

  function automatic void drive_west();
    offered_real = 0;
    if (west_queue.size() == 0) begin
      in_valid = 1'b0;
      return;
    end
    if (west_queue[0].gap > 0) begin
      west_queue[0].gap = west_queue[0].gap - 1;
      in_valid = 1'b0;
      return;
    end
    if (gap_percent > 0 && chance(gap_percent)) begin
      if (junk_percent > 0) put_west(junk_beat(), 1'b0);
      else in_valid = 1'b0;
      return;
    end
    // the block must not rely on a beat being held while in_ready is low
    if (in_ready !== 1'b1 && junk_percent > 0 && chance(junk_percent)) begin
      put_west(junk_beat(), rand32() & 1);
      return;
    end
    offered = west_queue[0];
    offered_real = 1;
    put_west(offered, 1'b1);
  endfunction

  function automatic void drive_ready();
    logic ready;
    case (ready_mode)
      READY_HIGH:   ready = 1'b1;
      READY_RANDOM: ready = chance(ready_percent);
      READY_TOGGLE: ready = (out_ready !== 1'b1);
      default:      ready = 1'b0;
    endcase
    if (edge_count < ready_low_until) ready = 1'b0;
    out_ready = ready;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic east_beat_t east_sample();
    east_beat_t b;
    b.data   = out_data;
    b.sop    = out_sop;
    b.eop    = out_eop;
    b.empty  = out_empty;
    b.kind   = out_kind;
    b.ctx    = out_ctx;
    b.sod    = out_sod;
    b.eod    = out_eod;
    b.offset = out_offset;
    b.tstamp = out_tstamp;
    return b;
  endfunction

  function automatic west_beat_t west_sample();
    west_beat_t b;
    b.data     = in_data;
    b.sop      = in_sop;
    b.eop      = in_eop;
    b.empty    = in_empty;
    b.kind     = in_kind;
    b.key      = in_key;
    b.offset   = in_offset;
    b.mf       = in_mf;
    b.length   = in_length;
    b.tstamp   = in_tstamp;
    b.datagram = offered.datagram;
    b.gap      = 0;
    return b;
  endfunction

  function automatic bit same_beat(east_beat_t a, east_beat_t b);
    return {a.data, a.sop, a.eop, a.empty, a.kind, a.ctx, a.sod, a.eod, a.offset, a.tstamp} ===
           {b.data, b.sop, b.eop, b.empty, b.kind, b.ctx, b.sod, b.eod, b.offset, b.tstamp};
  endfunction

  function automatic bit in_reset_window();
    if (reset_low_edge < 0 || edge_count < reset_low_edge + 2) return 0;
    return reset_active || edge_count <= reset_high_edge + 2;
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    model.now  = edge_count;

    // reset edges: e is the first edge with rst_n low, m the first high after it
    if (rst_n !== 1'b1) begin
      if (!reset_active) begin
        reset_active    = 1;
        reset_low_edge  = edge_count;
        reset_high_edge = -1;
      end
    end else if (reset_active) begin
      reset_active    = 0;
      reset_high_edge = edge_count;
    end
    if (!judging && reset_active && edge_count >= reset_low_edge + 2) judging = 1;

    if (edge_count >= watch_from && edge_count <= watch_to) watch();
    if (judging && !finished) begin
      check_ports();
      model.port_state(out_valid, out_ready);
      if (in_valid === 1'b1 && in_ready === 1'b1) west_accept();
      if (out_valid === 1'b1 && out_ready === 1'b1) east_accept();
      if (edge_count == reset_low_edge + 1) model.clear();
      model.edge_end();
      watchdog();
    end
    -> sampled;
  end

  // port trace for the edges asked for with +watch_from and +watch_to
  function automatic void watch();
    $display("watch %0d rst_n %b | in v%b r%b sop %b eop %b kind %0d off %0d len %0d ts %08h | out v%b r%b sop %b eop %b kind %0d ctx %0d off %0d sod %b eod %b ts %08h data %08h",
             edge_count, rst_n, in_valid, in_ready, in_sop, in_eop, in_kind, in_offset, in_length, in_tstamp,
             out_valid, out_ready, out_sop, out_eop, out_kind, out_ctx, out_offset, out_sod, out_eod, out_tstamp, out_data[31:0]);
  endfunction

  function automatic void check_ports();
    east_beat_t now_beat;
    if ($isunknown(in_ready) || $isunknown(out_valid))
      model.fail($sformatf("control output unknown after reset (in_ready %b, out_valid %b)", in_ready, out_valid));
    if (in_reset_window()) begin
      if (in_ready !== 1'b0) model.fail($sformatf("in_ready high %0d edges after reset began", edge_count - reset_low_edge));
      if (out_valid !== 1'b0) model.fail($sformatf("out_valid high %0d edges after reset began", edge_count - reset_low_edge));
      east_waiting = 0;
      return;
    end
    if (!reset_active && reset_high_edge >= 0 && edge_count == reset_high_edge + 3 && in_ready !== 1'b1)
      model.fail("in_ready did not rise two edges after reset ended");
    now_beat = east_sample();
    if (out_valid === 1'b1 && $isunknown({out_data, out_sop, out_eop, out_empty, out_kind, out_ctx,
                                          out_sod, out_eod, out_offset, out_tstamp}))
      model.fail("east beat offered with unknown bits");
    if (east_waiting) begin
      if (out_valid !== 1'b1 || !same_beat(now_beat, east_held))
        model.fail($sformatf("east beat changed or was withdrawn while out_ready was low (out_valid %b, kind %0d ctx %0d offset %0d sop %b to kind %0d ctx %0d offset %0d sop %b)",
                             out_valid, east_held.kind, east_held.ctx, east_held.offset, east_held.sop,
                             now_beat.kind, now_beat.ctx, now_beat.offset, now_beat.sop));
    end
    east_waiting = (out_valid === 1'b1) && (out_ready !== 1'b1);
    east_held    = now_beat;
  endfunction

  function automatic void west_accept();
    west_beat_t b;
    west_beats++;
    last_west_edge = edge_count;
    if (!offered_real) begin
      model.fail("the block took a beat that was offered while in_ready was low");
      return;
    end
    b = west_sample();
    model.west_beat(b);
    void'(west_queue.pop_front());
  endfunction

  function automatic void east_accept();
    east_beat_t b;
    b = east_sample();
    last_east_edge = edge_count;
    if (b.kind == 2'd0) east_data_beats++;
    model.east_beat(b);
  endfunction

  function automatic void watchdog();
    if (edge_count > EDGE_LIMIT) begin
      model.fail($sformatf("watchdog: run passed %0d edges", EDGE_LIMIT));
      finish_now();
    end
    if (west_queue.size() > 0 && !reset_active && edge_count - last_west_edge > STALL_LIMIT) begin
      model.fail($sformatf("watchdog: no beat taken on the west port for %0d edges", STALL_LIMIT));
      finish_now();
    end
    if (model.errors >= model.error_limit) finish_now();
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic void finish_now();
    if (finished) return;
    finished = 1;
    if (model.cut_measured > 0) $display("FIGURE cut_through_cycles %0d", model.cut_latency);
    $display("FIGURE cycles %0d", edge_count);
    $display("run %s: %0d fragments out, %0d checked as uncontended cut-through, %0d errors",
             test_name, model.fragments_out, model.cut_measured, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      // A failed run also exits nonzero, so that make stops on it
      $display("BENCH FAIL");
      $fatal(1, "run %s: %0d errors", test_name, model.errors);
    end
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(sampled);
  endtask

  task automatic give_up(string what);
    model.fail($sformatf("watchdog: %s", what));
    finish_now();
    step();
  endtask

  task automatic wait_sent(int limit = 200000);
    longint start;
    start = edge_count;
    while (west_queue.size() > 0) begin
      step();
      if (edge_count - start > limit) give_up("west queue not drained");
    end
  endtask

  // nothing owed on the east port and both ports calm
  task automatic wait_idle(int limit = 200000, string label = "");
    longint start;
    start = edge_count;
    forever begin
      step();
      if (west_queue.size() == 0 && !model.owes_output() &&
          edge_count - last_east_edge >= 32 && edge_count - last_west_edge >= 8) break;
      if (edge_count - start > limit) give_up($sformatf("%sblock still owes output after %0d edges", label, limit));
    end
  endtask

  task automatic wait_ended(int id, int limit = 100000);
    longint start;
    start = edge_count;
    while (model.datagrams[id].state != D_ENDED) begin
      step();
      if (edge_count - start > limit) give_up($sformatf("datagram %0d did not end", id));
    end
  endtask

  // until a fragment has sent at least count beats on the east port
  task automatic wait_out_beats(int id, int offset, int count, int limit = 20000);
    longint start;
    start = edge_count;
    forever begin
      if (model.datagrams[id].by_offset.exists(offset)) begin
        if (model.datagrams[id].by_offset[offset].out_beats >= count) break;
      end
      step();
      if (edge_count - start > limit) give_up($sformatf("datagram %0d offset %0d sent fewer than %0d beats", id, offset, count));
    end
  endtask

  function automatic void expect_outcome(string label, int id, int outcome);
    if (model.datagrams[id].state != D_ENDED || model.datagrams[id].outcome != outcome)
      model.fail($sformatf("%s: datagram %0d has state %0d and outcome %0d, expected outcome %0d",
                           label, id, model.datagrams[id].state, model.datagrams[id].outcome, outcome));
  endfunction

  task automatic wait_live_empty(int limit = 100000);
    longint start;
    start = edge_count;
    while (model.live_count() > 0 || model.owes_output()) begin
      step();
      if (edge_count - start > limit) give_up($sformatf("%0d datagrams still open", model.live_count()));
    end
  endtask

  task automatic wait_west_beats(longint count, int limit = 100000);
    longint start;
    start = edge_count;
    while (west_beats < count) begin
      step();
      if (edge_count - start > limit) give_up("west beats not taken");
    end
  endtask

  task automatic wait_out_of_reset();
    while (!judging || reset_active || edge_count < reset_high_edge + 2) step();
  endtask

  task automatic begin_run();
    wait_out_of_reset();
    read_reg(ADDR_CONTEXTS);
    read_reg(ADDR_TICK_CYCLES);
    read_reg(ADDR_TIMEOUT_TICKS);
    wait_idle();
    if (model.contexts < 32 || model.contexts > 72)
      model.fail($sformatf("CONTEXTS reads %0d, outside 32 to 72", model.contexts));
  endtask

  task automatic end_run();
    ready_mode   = READY_HIGH;
    gap_percent  = 0;
    junk_percent = 0;
    wait_idle();
    read_counters();
    wait_idle();
    check_counter_sum();
    model.final_check();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int new_datagram(int allowed);
    int id;
    id = next_datagram++;
    void'(model.declare(id, key_of(id), allowed));
    return id;
  endfunction

  function automatic int new_datagram_key(int allowed, logic [87:0] key);
    int id;
    id = next_datagram++;
    void'(model.declare(id, key, allowed));
    return id;
  endfunction

  // Fragment beats carry their own serial number in every byte pattern and
  // in the time stamp, so any beat on the east port names its fragment.
  // early: in_eop on that beat; late: extra beats after the last one.
  function automatic int push_fragment(int id, int offset, int length, bit mf, int gap = 0, int early = 0,
                                       int late = 0, bit wrong_empty = 0, bit mid_sop = 0);
    int          serial;
    int          total;
    int          sent;
    west_beat_t  b;
    serial = next_serial++;
    total  = beats_of(length);
    sent   = (early > 0 && early < total) ? early : total;
    for (int i = 0; i < sent; i++) begin
      b = junk_beat();
      b.data     = payload(serial, i);
      b.sop      = (i == 0) || (mid_sop && i == 1);
      b.eop      = (i == sent - 1) && (late == 0);
      b.empty    = (i == total - 1) ? empty_of(length) : rand32();
      if (i == total - 1 && wrong_empty) b.empty = (empty_of(length) + 1 + rand_below(15)) % 16;
      b.datagram = id;
      b.gap      = (i == 0) ? gap : 0;
      if (i == 0) begin
        b.kind   = KIND_FRAGMENT;
        b.key    = model.datagrams[id].key;
        b.offset = offset;
        b.mf     = mf;
        b.length = length;
        b.tstamp = tstamp_of(serial);
      end
      west_queue.push_back(b);
    end
    for (int i = 0; i < late; i++) begin
      b = junk_beat();
      b.sop      = (i == 0);
      b.eop      = (i == late - 1);
      b.datagram = -1;
      west_queue.push_back(b);
    end
    return serial;
  endfunction

  function automatic piece_t piece(int id, int offset, int length, bit mf);
    piece_t p;
    p.id     = id;
    p.offset = offset;
    p.length = length;
    p.mf     = mf;
    p.stream = id;
    p.shape  = 0;
    return p;
  endfunction

  function automatic void push_piece(piece_t p);
    void'(push_fragment(p.id, p.offset, p.length, p.mf, 0,
                        (p.shape == 1) ? 1 : 0,
                        (p.shape == 2) ? 2 : 0,
                        p.shape == 3,
                        p.shape == 4));
  endfunction

  function automatic void push_command(int kind, int addr, logic [31:0] value, int tail = 0, int gap = 0);
    west_beat_t b;
    b = junk_beat();
    b.data[7:0]   = addr;
    b.data[63:32] = value;
    b.sop         = 1'b1;
    b.eop         = (tail == 0);
    b.kind        = kind;
    b.datagram    = -1;
    b.gap         = gap;
    west_queue.push_back(b);
    for (int i = 0; i < tail; i++) begin
      b = junk_beat();
      b.eop = (i == tail - 1);
      west_queue.push_back(b);
    end
  endfunction

  function automatic void read_reg(int addr);
    push_command(KIND_READ, addr, rand32());
  endfunction

  function automatic void write_reg(int addr, logic [31:0] value);
    push_command(KIND_WRITE, addr, value);
  endfunction

  function automatic void read_counters();
    for (int i = 0; i < COUNTERS; i++) read_reg(ADDR_COUNTERS + i);
  endfunction

  function automatic void push_idle_beats(int count);
    west_beat_t b;
    for (int i = 0; i < count; i++) begin
      b = junk_beat();
      b.sop = 1'b0;
      west_queue.push_back(b);
    end
  endfunction

  function automatic void push_reserved(int beats);
    west_beat_t b;
    for (int i = 0; i < beats; i++) begin
      b = junk_beat();
      b.sop  = (i == 0) ? 1'b1 : b.sop;
      b.kind = (i == 0) ? 2'd3 : b.kind;
      b.eop  = (i == beats - 1);
      west_queue.push_back(b);
    end
  endfunction

  // once nothing is in flight every accepted fragment has one decision
  function automatic void check_counter_sum();
    longint sum;
    for (int i = 0; i < COUNTERS; i++) begin
      if (!model.last_read.exists(ADDR_COUNTERS + i)) begin
        model.fail($sformatf("counter %02h was never read", ADDR_COUNTERS + i));
        return;
      end
    end
    sum = model.last_read[ADDR_COUNTERS + CNT_CUT] + model.last_read[ADDR_COUNTERS + CNT_STORED] +
          model.last_read[ADDR_COUNTERS + CNT_DUP] + model.last_read[ADDR_COUNTERS + CNT_MALFORMED] +
          model.last_read[ADDR_COUNTERS + CNT_NO_RESOURCE];
    if ((sum & 64'hffffffff) != model.last_read[ADDR_COUNTERS + CNT_ACCEPTED])
      model.fail($sformatf("frag_accepted %0d differs from the sum of the decision counters %0d",
                           model.last_read[ADDR_COUNTERS + CNT_ACCEPTED], sum));
  endfunction

  // --------------------------------------------------------------------------
  // Datagram plans
  // --------------------------------------------------------------------------

  function automatic piece_queue_t plan(int id, int lengths[$]);
    piece_queue_t pieces;
    piece_t       p;
    int           offset;
    offset = 0;
    foreach (lengths[i]) begin
      p.id     = id;
      p.offset = offset;
      p.length = lengths[i];
      p.mf     = (i != lengths.size() - 1);
      p.stream = id;
      p.shape  = 0;
      pieces.push_back(p);
      offset += units_of(lengths[i]);
    end
    return pieces;
  endfunction

  function automatic piece_queue_t reversed(piece_queue_t pieces);
    piece_queue_t result;
    foreach (pieces[i]) result.push_front(pieces[i]);
    return result;
  endfunction

  function automatic piece_queue_t shuffled(piece_queue_t pieces);
    piece_queue_t result;
    result = pieces;
    for (int i = result.size() - 1; i > 0; i--) begin
      int     j;
      piece_t t;
      j = rand_below(i + 1);
      t = result[i];
      result[i] = result[j];
      result[j] = t;
    end
    return result;
  endfunction

  // merge several ordered lists at random, keeping the order within each
  function automatic piece_queue_t interleaved(piece_queue_t pieces);
    piece_queue_t result;
    int           streams[$];
    bit           used[$];
    foreach (pieces[i]) used.push_back(0);
    while (result.size() < pieces.size()) begin
      int pick;
      streams.delete();
      foreach (pieces[i]) begin
        bit blocked;
        blocked = used[i];
        for (int j = 0; j < i && !blocked; j++) begin
          if (!used[j] && pieces[j].stream == pieces[i].stream) blocked = 1;
        end
        if (!blocked) streams.push_back(i);
      end
      pick = streams[rand_below(streams.size())];
      used[pick] = 1;
      result.push_back(pieces[pick]);
    end
    return result;
  endfunction

  function automatic void push_pieces(piece_queue_t pieces);
    foreach (pieces[i]) push_piece(pieces[i]);
  endfunction

  function automatic int lengths_total(int lengths[$]);
    int total;
    total = 0;
    foreach (lengths[i]) total += units_of(lengths[i]);
    return total;
  endfunction

  // four 24-page fragments beyond a missing first one fill the store
  function automatic int fill_store(int allowed);
    int id;
    id = new_datagram(allowed);
    for (int k = 4; k >= 1; k--) void'(push_fragment(id, 768 * k, 6144, k != 4));
    return id;
  endfunction

  // --------------------------------------------------------------------------
  // Shared scenario pieces
  // --------------------------------------------------------------------------

  // in-order datagram on an idle block, for the latency figure
  task automatic warm_up();
    int id;
    id = new_datagram(ALLOW_COMPLETE);
    push_pieces(plan(id, '{64, 16, 1480, 100}));
    wait_idle();
  endtask

  // a full store that completes proves that no page leaked before it
  task automatic page_leak_check();
    int id;
    id = fill_store(ALLOW_COMPLETE);
    wait_sent();
    step(20);
    void'(push_fragment(id, 0, 6144, 1));
    wait_idle();
    if (model.datagrams[id].state != D_ENDED || model.datagrams[id].outcome != 0)
      model.fail("a full store did not complete, so pages leaked earlier in the run");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: one-beat fragments in order in every cycle, out_ready high
  // --------------------------------------------------------------------------

  task automatic run_workload();
    localparam int STREAMS = 8;
    localparam int WINDOW  = 12000;
    int     stream_id[STREAMS];
    int     stream_index[STREAMS];
    int     total;
    int     generated;
    longint window_start;
    longint west_start;
    longint east_start;
    longint west_window;
    longint east_window;
    real    percent;

    begin_run();
    ready_mode = READY_HIGH;
    total      = 72 * 180;
    generated  = 0;
    window_start = -1;
    west_window  = -1;
    for (int s = 0; s < STREAMS; s++) stream_index[s] = 0;

    // eight datagrams interleaved, each eight 16-byte fragments and a short last one
    while (generated < total || west_queue.size() > 0) begin
      while (west_queue.size() < 16 && generated < total) begin
        int s;
        s = generated % STREAMS;
        if (stream_index[s] == 0) stream_id[s] = new_datagram(ALLOW_COMPLETE);
        if (stream_index[s] < 8) void'(push_fragment(stream_id[s], 2 * stream_index[s], 16, 1));
        else void'(push_fragment(stream_id[s], 16, rand_range(1, 16), 0));
        stream_index[s] = (stream_index[s] + 1) % 9;
        generated++;
      end
      step();
      if (window_start < 0 && west_beats >= 500) begin
        window_start = edge_count;
        west_start   = west_beats;
        east_start   = east_data_beats;
      end
      if (window_start >= 0 && west_window < 0 && edge_count == window_start + WINDOW) begin
        west_window = west_beats - west_start;
        east_window = east_data_beats - east_start;
      end
    end
    if (west_window < 0) give_up("workload window not reached");

    // the steady window, for an activity window in power analysis
    $display("FIGURE steady_start_ns %0.1f", (real'(window_start) - 0.5) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", (real'(window_start + WINDOW) - 0.5) * period_ns);
    end_run();

    percent = 100.0 * real'((west_window < east_window) ? west_window : east_window) / real'(WINDOW);
    $display("FIGURE throughput_pct %0.2f", percent);
    if (percent < 99.0)
      model.fail($sformatf("throughput %0.2f%% over %0d cycles (west %0d, east %0d beats)",
                           percent, WINDOW, west_window, east_window));
    if (model.cut_measured != total)
      model.fail($sformatf("only %0d of %0d workload fragments were cut through in 6 edges", model.cut_measured, total));
  endtask

  // --------------------------------------------------------------------------
  // order: in order, out of order, reverse, interleaved, busy output
  // --------------------------------------------------------------------------

  task automatic run_order();
    int           a;
    int           b;
    int           x;
    int           y;
    int           z;
    piece_queue_t pieces;

    begin_run();
    warm_up();

    // long fragments in order and in reverse
    a = new_datagram(ALLOW_COMPLETE);
    push_pieces(plan(a, '{1480, 1480, 1480, 1480, 1000}));
    wait_idle();
    b = new_datagram(ALLOW_COMPLETE);
    push_pieces(reversed(plan(b, '{1480, 1480, 1480, 1480, 1000})));
    wait_idle();

    // random orders of mixed lengths, interleaved, with a busy host
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    repeat (4) begin
      pieces.delete();
      for (int k = 0; k < 6; k++) begin
        int           id;
        int           lengths[$];
        piece_queue_t one;
        id = new_datagram(ALLOW_COMPLETE);
        lengths.delete();
        repeat (rand_range(2, 4)) lengths.push_back(chance(50) ? 16 : 8 * rand_range(1, 185));
        lengths.push_back(rand_range(1, 1480));
        one = plan(id, lengths);
        case (rand_below(3))
          0:       one = reversed(one);
          1:       one = shuffled(one);
          default: ;
        endcase
        foreach (one[i]) pieces.push_back(one[i]);
      end
      push_pieces(interleaved(pieces));
      wait_sent();
    end
    ready_mode = READY_HIGH;
    wait_idle();

    // one-beat fragments of eight datagrams in order
    pieces.delete();
    for (int k = 0; k < 8; k++) begin
      int           id;
      piece_queue_t one;
      id  = new_datagram(ALLOW_COMPLETE);
      one = plan(id, '{16, 16, 16, 16, 16, 16, 9});
      foreach (one[i]) pieces.push_back(one[i]);
    end
    push_pieces(interleaved(pieces));
    wait_idle();

    // A reverse-order datagram whose first fragment arrives while the reader
    // is busy, with all four slots taken, must still complete.
    $display("case R3 at edge %0d: five fragments in reverse order, the first while the reader is busy and every slot taken", edge_count);
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    x = new_datagram(ALLOW_COMPLETE);
    y = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(x, 186, 1488, 0));
    void'(push_fragment(x, 0, 1488, 1));
    push_pieces(reversed(plan(y, '{16, 16, 64, 16, 40})));
    wait_idle(20000, "case R3: ");
    expect_outcome("case R3", x, 0);
    expect_outcome("case R3", y, 0);

    // the same while the output FIFO is full behind a long in-order fragment
    y = new_datagram(ALLOW_COMPLETE);
    z = new_datagram(ALLOW_COMPLETE);
    pieces = reversed(plan(y, '{16, 32, 16, 48, 16}));
    for (int i = 0; i < 4; i++) push_piece(pieces[i]);
    wait_sent();
    step(30);
    ready_mode = READY_LOW;
    void'(push_fragment(z, 0, 3200, 0));
    push_piece(pieces[4]);
    step(150);
    ready_mode = READY_RANDOM;
    wait_idle();
    ready_mode = READY_HIGH;

    // interleaved long and short, in and out of order, host toggling
    ready_mode = READY_TOGGLE;
    pieces.delete();
    for (int k = 0; k < 5; k++) begin
      int           id;
      piece_queue_t one;
      id  = new_datagram(ALLOW_COMPLETE);
      one = plan(id, '{1480, 16, 512, 16, 333});
      if (k % 2 == 1) one = shuffled(one);
      foreach (one[i]) pieces.push_back(one[i]);
    end
    push_pieces(interleaved(pieces));
    wait_sent();
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // backpressure: random and toggling out_ready, long fragments, commands
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    piece_queue_t pieces;
    int           id;

    begin_run();
    warm_up();
    junk_percent = 30;

    // out_ready toggling in every cycle
    ready_mode = READY_TOGGLE;
    pieces.delete();
    for (int k = 0; k < 6; k++) begin
      piece_queue_t one;
      id  = new_datagram(ALLOW_COMPLETE);
      one = plan(id, '{16, 16, 256, 1480, 77});
      if (k % 3 == 2) one = shuffled(one);
      foreach (one[i]) pieces.push_back(one[i]);
    end
    push_pieces(interleaved(pieces));
    wait_sent();
    ready_mode = READY_HIGH;
    wait_idle();

    // long cut-through fragments under random back-pressure
    for (int r = 0; r < 3; r++) begin
      ready_mode    = READY_RANDOM;
      ready_percent = (r == 0) ? 30 : (r == 1) ? 70 : 50;
      gap_percent   = (r == 2) ? 20 : 0;
      pieces.delete();
      for (int k = 0; k < 3; k++) begin
        piece_queue_t one;
        id  = new_datagram(ALLOW_COMPLETE);
        one = plan(id, '{4000, 1480, 1480, 16, 600});
        foreach (one[i]) pieces.push_back(one[i]);
      end
      push_pieces(interleaved(pieces));
      wait_sent();
    end
    gap_percent = 0;
    ready_mode  = READY_HIGH;
    wait_idle();

    // Commands and a long fragment while the host holds out_ready low for
    // 300 cycles; every response must arrive, in order.
    ready_mode = READY_LOW;
    id = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(id, 0, 3200, 1));
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: read_reg(ADDR_COUNTERS + rand_below(COUNTERS));
        1: write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
        2: write_reg(ADDR_TICK_CYCLES, TICK_RESET);
        default: read_reg(rand_below(256));
      endcase
    end
    void'(push_fragment(id, 400, 16, 0));
    step(300);
    ready_mode = READY_HIGH;
    wait_idle();

    // bursts of out_ready low with traffic and commands mixed
    for (int burst = 0; burst < 6; burst++) begin
      pieces.delete();
      for (int k = 0; k < 3; k++) begin
        piece_queue_t one;
        id  = new_datagram(ALLOW_COMPLETE);
        one = plan(id, '{16, 512, 16, 200});
        if (k == 1) one = reversed(one);
        foreach (one[i]) pieces.push_back(one[i]);
      end
      pieces = interleaved(pieces);
      foreach (pieces[i]) begin
        push_piece(pieces[i]);
        if (i % 3 == 0) read_reg(ADDR_COUNTERS + rand_below(COUNTERS));
      end
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      step(40);
      ready_low_until = edge_count + rand_range(50, 120);
      wait_sent();
    end
    ready_mode = READY_HIGH;
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // splice: long spliced fragment with one-beat traffic, tails, holds
  // --------------------------------------------------------------------------

  task automatic run_splice();
    int     a;
    int     b;
    int     c;
    int     n;
    int     s;
    int     q;
    longint         first_edge;
    longint         b_beats;
    longint         last_out;
    datagram_record record;

    begin_run();
    warm_up();

    // The reader is busy with a 93-beat spliced fragment while one-beat
    // fragments of another datagram arrive in every cycle.
    a = new_datagram(ALLOW_COMPLETE);
    b = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 186, 1488, 0));
    wait_sent();
    step(10);
    void'(push_fragment(a, 0, 1488, 1));
    for (int i = 0; i < 24; i++) void'(push_fragment(b, 2 * i, 16, i != 23));
    wait_sent();
    wait_idle();

    // rate at which the one-beat fragments leave once they start to leave
    last_out   = 0;
    first_edge = -1;
    b_beats    = 0;
    record     = model.datagrams[b];
    foreach (record.fragments[i]) begin
      b_beats += record.fragments[i].out_beats;
      if (record.fragments[i].last_out_edge > last_out) last_out = record.fragments[i].last_out_edge;
      if (first_edge < 0 || record.fragments[i].first_out_edge < first_edge) first_edge = record.fragments[i].first_out_edge;
    end
    if (b_beats != 24) model.fail($sformatf("%0d of 24 one-beat fragments delivered behind the spliced fragment", b_beats));
    $display("FIGURE splice_rate_pct %0.2f", 100.0 * real'(b_beats) / real'(last_out - first_edge + 1));

    // stored tails become ready while their head is cut through
    c = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(c, 370, 500, 0));
    void'(push_fragment(c, 185, 1480, 1));
    wait_sent();
    step(10);
    void'(push_fragment(c, 0, 1480, 1));
    wait_idle();
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    c = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(c, 2, 16, 0));
    wait_sent();
    step(10);
    void'(push_fragment(c, 0, 16, 1));
    c = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(c, 4, 3000, 0));
    void'(push_fragment(c, 2, 16, 1));
    void'(push_fragment(c, 0, 16, 1));
    ready_mode = READY_HIGH;
    wait_idle();

    // New datagrams of two or three one-beat fragments behind holds: each
    // must stay one context, whether its second fragment meets the first in
    // consecutive decision cycles or after a hold.
    a = new_datagram(ALLOW_COMPLETE);
    b = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 186, 1488, 0));
    wait_sent();
    step(10);
    void'(push_fragment(a, 0, 1488, 1));
    for (int i = 0; i < 30; i++) begin
      void'(push_fragment(b, 2 * i, 16, i != 29));
      if (i % 5 == 3) begin
        n = new_datagram(ALLOW_COMPLETE);
        void'(push_fragment(n, 0, 16, 1));
        void'(push_fragment(n, 2, 16, 1));
        if (i % 10 == 3) void'(push_fragment(n, 4, 16, 0));
        else void'(push_fragment(n, 4, 8, 0));
      end
    end
    wait_idle();

    // the allocating fragment itself is held: the store is full and the
    // output FIFO is full of a waiting cut-through fragment and responses
    s = fill_store(ALLOW_COMPLETE);
    wait_sent();
    step(20);
    ready_mode = READY_LOW;
    q = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(q, 0, 160, 0));
    repeat (8) read_reg(ADDR_COUNTERS + CNT_ACCEPTED);
    n = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(n, 0, 16, 1));
    void'(push_fragment(n, 2, 16, 1));
    void'(push_fragment(n, 4, 16, 0));
    step(100);
    ready_mode = READY_HIGH;
    wait_idle();
    void'(push_fragment(s, 0, 6144, 1));
    wait_idle();

    // the same with the reader busy instead
    a = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 2, 4096, 0));
    wait_sent();
    step(10);
    void'(push_fragment(a, 0, 16, 1));
    n = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(n, 0, 16, 1, 4));
    void'(push_fragment(n, 2, 16, 1));
    void'(push_fragment(n, 4, 16, 0));
    wait_idle();

    // The second fragment of a new key is held before its decision: one
    // page is left, the first takes it, and the second waits for the reader.
    // It must join the entry of the first, so every unit of the datagram
    // carries one out_ctx and the datagram completes.
    $display("case R2 at edge %0d: back-to-back one-beat fragments of a new key, one page free, reader busy", edge_count);
    s = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(s, 4 * 768, 5376, 0));
    for (int k = 3; k >= 1; k--) void'(push_fragment(s, 768 * k, 6144, 1));
    a = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 2, 512, 0));
    wait_sent();
    step(10);
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    void'(push_fragment(a, 0, 16, 1));
    n = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(n, 0, 16, 1, 6));
    void'(push_fragment(n, 4, 16, 0));
    void'(push_fragment(n, 2, 16, 1));
    wait_sent();
    ready_mode = READY_HIGH;
    wait_idle(20000, "case R2: ");
    expect_outcome("case R2", n, 0);
    void'(push_fragment(s, 0, 6144, 1));
    wait_idle(20000, "case R2: ");
    expect_outcome("case R2", s, 0);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // pages: store full, recovery without a timeout, longer than the store
  // --------------------------------------------------------------------------

  task automatic run_pages();
    datagram_record record;
    int     s;
    int     n;
    int     t;
    int     t2;
    int     g;
    longint last_in;

    begin_run();
    warm_up();

    // store full of fragments that wait; in-order first fragments still go
    s = fill_store(ALLOW_COMPLETE);
    wait_sent();
    step(20);
    n = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(n, 0, 16, 0));
    wait_idle();
    n = new_datagram(ALLOW_COMPLETE);
    push_pieces(plan(n, '{1480, 1480, 700}));
    wait_idle();
    record = model.datagrams[n];
    foreach (record.fragments[i]) begin
      if (!record.fragments[i].verified)
        model.fail($sformatf("fragment at offset %0d was not cut through in 6 edges with the store full",
                             record.fragments[i].offset));
    end
    void'(push_fragment(s, 0, 6144, 1));
    wait_idle();

    // One datagram holds 72 pages and waits; a 36-page fragment out of order
    // is dropped, aborting its own context and the holder, with no timeout.
    s = new_datagram(ALLOW_RECOVERY);
    for (int k = 3; k >= 1; k--) void'(push_fragment(s, 768 * k, 6144, 1));
    wait_sent();
    step(20);
    t = new_datagram(ALLOW_RESOURCE);
    void'(push_fragment(t, 1152, 9216, 0));
    wait_sent();
    last_in = last_west_edge;
    model.datagrams[t].marker_deadline = last_in + 300;
    model.datagrams[s].marker_deadline = last_in + 300;
    wait_idle();
    t2 = new_datagram_key(ALLOW_COMPLETE, model.datagrams[t].key);
    void'(push_fragment(t2, 1152, 9216, 0));
    wait_sent();
    step(10);
    void'(push_fragment(t2, 0, 9216, 1));
    wait_idle();

    // longer than the store: cut through in order, dropped out of order
    n = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(n, 0, 25600, 0));
    wait_idle();
    g = new_datagram(ALLOW_RESOURCE);
    void'(push_fragment(g, 8, 25600, 0));
    wait_sent();
    model.datagrams[g].marker_deadline = last_west_edge + 300;
    wait_idle();

    // the same beside a page holder, which a too-long fragment must not abort
    s = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(s, 768, 6144, 1));
    g = new_datagram(ALLOW_RESOURCE);
    void'(push_fragment(g, 8, 25600, 0));
    wait_idle();
    void'(push_fragment(s, 0, 6144, 1));
    void'(push_fragment(s, 1536, 8, 0));
    wait_idle();

    page_leak_check();
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // timeout: expiry during writes, stalls and reads, entry reuse
  // --------------------------------------------------------------------------

  // Three contexts time out together while a cut-through fragment, which
  // the host stops, owns the output. Their markers wait behind it, and
  // every one must still leave with the expected offset of its own context.
  // The marker armed when the output is given back goes ahead of the head
  // in order that waits behind the stopped fragment.
  task automatic stalled_aborts();
    int     ids[3];
    int     x;
    int     y;
    longint t0;
    longint first_marker;
    foreach (ids[i]) ids[i] = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(ids[0], 2, 16, 1));
    void'(push_fragment(ids[1], 0, 32, 1));
    void'(push_fragment(ids[1], 8, 16, 1));
    void'(push_fragment(ids[2], 0, 16, 1));
    void'(push_fragment(ids[2], 6, 16, 1));
    wait_sent();
    t0 = last_west_edge;
    x = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(x, 0, 4800, 0));
    y = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(y, 0, 16, 0));
    wait_west_beats(west_beats + 20);
    ready_mode = READY_LOW;
    while (edge_count < t0 + 420) step();
    ready_mode = READY_HIGH;
    wait_sent();
    foreach (ids[i]) model.datagrams[ids[i]].marker_deadline = last_west_edge + 64;
    foreach (ids[i]) wait_ended(ids[i], 2000);
    wait_idle(20000, "stalled aborts: ");
    foreach (ids[i]) expect_outcome("stalled aborts", ids[i], REASON_TIMEOUT);
    expect_outcome("stalled aborts", x, 0);
    expect_outcome("stalled aborts", y, 0);
    first_marker = model.datagrams[ids[0]].end_edge;
    foreach (ids[i]) if (model.datagrams[ids[i]].end_edge < first_marker) first_marker = model.datagrams[ids[i]].end_edge;
    if (model.datagrams[y].by_offset.exists(0) && model.datagrams[y].by_offset[0].first_out_edge < first_marker)
      model.fail($sformatf("stalled aborts: the head in order left at edge %0d, before the first marker at edge %0d",
                           model.datagrams[y].by_offset[0].first_out_edge, first_marker));
  endtask

  task automatic run_timeout();
    int     a;
    int     b;
    int     d;
    int     e;
    int     f;
    int     h;
    int     j;
    longint t0;
    int     streams[4];
    int     stream_index[4];
    int     c;
    int     g;
    int     n;

    begin_run();
    warm_up();

    // An abort for a malformed fragment must wait until the reader, the
    // read queue and the writer are done with the context. The host stops
    // with the reader at about beat 20 of a 93-beat fragment, so a store of
    // another datagram would take any page freed too early.
    $display("case R1 at edge %0d: abort for a malformed fragment while the reader, the read queue and the writer hold pages", edge_count);
    c = new_datagram(ALLOW_LENGTH);
    a = new_datagram(ALLOW_LENGTH);
    b = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(c, 2, 1488, 1));
    void'(push_fragment(a, 2, 16, 1));
    wait_sent();
    step(10);
    void'(push_fragment(c, 0, 16, 1));
    void'(push_fragment(a, 0, 16, 1, 4));
    wait_out_beats(c, 2, 14);
    ready_mode = READY_LOW;
    void'(push_fragment(a, 4, 13, 1));
    void'(push_fragment(c, 188, 1001, 1));
    void'(push_fragment(b, 2, 1488, 0));
    wait_sent();
    step(20);
    if (model.datagrams[c].by_offset[2].out_beats >= 30)
      model.fail("case R1: the reader finished before the host stopped");
    ready_mode = READY_HIGH;
    wait_idle(20000, "case R1: ");
    void'(push_fragment(b, 0, 16, 1));
    wait_idle(20000, "case R1: ");
    expect_outcome("case R1", c, REASON_LENGTH);
    expect_outcome("case R1", a, REASON_LENGTH);
    expect_outcome("case R1", b, 0);

    // the same while the writer still holds the last page of a fragment
    g = new_datagram(ALLOW_LENGTH);
    n = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(g, 0, 16, 1));
    void'(push_fragment(g, 10, 600, 1));
    void'(push_fragment(g, 90, 13, 1));
    void'(push_fragment(n, 2, 1000, 0));
    wait_idle();
    void'(push_fragment(n, 0, 16, 1));
    wait_idle();
    expect_outcome("case R1", g, REASON_LENGTH);
    expect_outcome("case R1", n, 0);
    page_leak_check();

    // a tick every 10 cycles, timeout after 20 ticks
    write_reg(ADDR_TICK_CYCLES, 9);
    write_reg(ADDR_TIMEOUT_TICKS, 20);
    wait_idle();

    // plain timeouts, with and without delivered data
    a = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(a, 2, 16, 0));
    b = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(b, 0, 16, 1));
    wait_sent();
    model.datagrams[a].marker_deadline = model.timeout_deadline(a);
    model.datagrams[b].marker_deadline = model.timeout_deadline(b);
    wait_ended(a, 20000);
    wait_ended(b, 20000);
    wait_idle();

    // expiry while a long stored fragment is being written
    d = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(d, 2, 16, 1));
    wait_sent();
    step(150);
    gap_percent = 50;
    void'(push_fragment(d, 100, 3200, 1));
    wait_sent();
    gap_percent = 0;
    model.datagrams[d].marker_earliest = last_west_edge;
    wait_ended(d);
    wait_idle();

    // expiry while a cut-through fragment is stalled by the host
    e = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(e, 0, 4800, 1));
    wait_west_beats(west_beats + 100);
    ready_mode = READY_LOW;
    step(300);
    ready_mode = READY_HIGH;
    wait_sent();
    model.datagrams[e].marker_earliest = last_west_edge;
    wait_ended(e);
    wait_idle();
    stalled_aborts();

    // A timeout followed at once by new datagrams at full output load: no
    // new datagram may use the tag before the marker.
    f = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(f, 0, 16, 1));
    wait_sent();
    t0 = last_west_edge;
    step(170);
    for (int s = 0; s < 4; s++) stream_index[s] = 0;
    while (edge_count < t0 + 260) begin
      while (west_queue.size() < 8) begin
        int s;
        s = rand_below(4);
        if (stream_index[s] == 0) streams[s] = new_datagram(ALLOW_COMPLETE);
        void'(push_fragment(streams[s], 2 * stream_index[s], 16, stream_index[s] != 2));
        stream_index[s] = (stream_index[s] + 1) % 3;
      end
      step();
    end
    for (int s = 0; s < 4; s++) begin
      while (stream_index[s] != 0) begin
        void'(push_fragment(streams[s], 2 * stream_index[s], 16, stream_index[s] != 2));
        stream_index[s] = (stream_index[s] + 1) % 3;
      end
    end
    wait_ended(f);
    wait_idle();

    // Expiry while the reader reads the context: the read finishes, a later
    // fragment of the context is dropped, and the marker comes last.
    write_reg(ADDR_TICK_CYCLES, 99);
    write_reg(ADDR_TIMEOUT_TICKS, 15);
    wait_idle();
    h = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(h, 2, 16384, 1));
    wait_west_beats(west_beats + 1);
    t0 = last_west_edge;
    wait_sent();
    while (edge_count < t0 + 1100) step();
    void'(push_fragment(h, 0, 16, 1));
    while (edge_count < t0 + 1700) step();
    void'(push_fragment(h, 2050, 16, 0));
    wait_ended(h);
    wait_idle();

    // TIMEOUT_TICKS 0 never times out; the age stays at 255 and a lower
    // limit then times the context out at once.
    write_reg(ADDR_TICK_CYCLES, 0);
    write_reg(ADDR_TIMEOUT_TICKS, 0);
    wait_idle();
    j = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(j, 2, 16, 0));
    step(420);
    if (model.datagrams[j].state == D_ENDED) model.fail("a context timed out with TIMEOUT_TICKS 0");
    write_reg(ADDR_TIMEOUT_TICKS, 200);
    wait_sent();
    model.datagrams[j].marker_deadline = last_west_edge + 64;
    wait_ended(j);
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
    write_reg(ADDR_TICK_CYCLES, TICK_RESET);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // errors: duplicates, overlaps, length rule, framing, table full, late keys
  // --------------------------------------------------------------------------

  task automatic run_errors();
    int           a;
    int           b;
    int           c;
    int           d;
    int           e;
    int           f;
    int           u;
    int           x;
    int           x2;
    int           ids[$];
    logic [87:0]  base;
    piece_queue_t pieces;
    int           near_bits[12];
    longint       dropped;
    longint       started;
    longint       framed;

    near_bits = '{0, 1, 23, 24, 31, 32, 55, 56, 63, 64, 86, 87};
    begin_run();
    warm_up();

    // TIMEOUT_TICKS 0 keeps the late datagrams below open until the end
    write_reg(ADDR_TICK_CYCLES, 9);
    write_reg(ADDR_TIMEOUT_TICKS, 0);

    // exact duplicates, stored and delivered
    a = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 4, 16, 0));
    void'(push_fragment(a, 4, 16, 0));
    void'(push_fragment(a, 0, 16, 1));
    void'(push_fragment(a, 0, 16, 1));
    void'(push_fragment(a, 2, 16, 1));
    wait_idle();

    // overlaps: one stored that the chain skips, one below the expected offset
    b = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(b, 20, 160, 1));
    void'(push_fragment(b, 30, 160, 1));
    void'(push_fragment(b, 0, 160, 1));
    wait_idle();
    void'(push_fragment(b, 5, 16, 1));
    void'(push_fragment(b, 30, 160, 1));
    void'(push_fragment(b, 40, 100, 0));
    wait_idle();
    page_leak_check();

    // length rule, with and without a context
    c = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(c, 0, 16, 1));
    void'(push_fragment(c, 2, 0, 1));
    d = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(d, 0, 16, 1));
    void'(push_fragment(d, 2, 20, 1));
    e = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(e, 0, 12, 1));
    void'(push_fragment(e, 0, 16, 1));
    void'(push_fragment(e, 2, 10, 0));
    f = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(f, 4, 16, 0));
    void'(push_fragment(f, 8191, 16, 1));
    wait_idle();

    // top of the offset range: a wrap past 65,535 bytes, one byte past it
    // with and without a partial last unit, and an end at 8192
    c = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(c, 0, 1480, 1));
    void'(push_fragment(c, 8100, 1480, 1));
    wait_idle();
    c = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(c, 0, 16, 1));
    void'(push_fragment(c, 8190, 17, 0));
    d = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(d, 0, 16, 1));
    void'(push_fragment(d, 8190, 16, 0));
    wait_idle(4000, "one byte past 65,535: ");
    expect_outcome("one byte past 65,535", c, REASON_LENGTH);
    expect_outcome("one byte past 65,535", d, REASON_LENGTH);
    u = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(u, 8185, 55, 0));
    wait_sent();
    step(10);
    void'(push_fragment(u, 0, 65480, 1));
    wait_idle();

    // framing faults around datagrams that still complete
    push_idle_beats(3);
    a = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 0, 80, 1, 0, 2));
    void'(push_fragment(a, 10, 16, 0));
    b = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(b, 0, 32, 1, 0, 0, 2));
    void'(push_fragment(b, 4, 8, 0));
    c = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(c, 0, 24, 1, 0, 0, 0, 1));
    void'(push_fragment(c, 3, 16, 0));
    d = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(d, 0, 48, 0, 0, 0, 0, 0, 1));
    e = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(e, 0, 16, 0, 0, 0, 1));
    push_command(KIND_READ, ADDR_COUNTERS + CNT_FRAMING, 0, 2);
    push_reserved(3);
    push_reserved(1);
    push_command(KIND_WRITE, ADDR_TIMEOUT_TICKS, TIMEOUT_RESET, 1);
    read_reg(ADDR_COUNTERS + CNT_FRAMING);
    wait_idle();

    // A counter read with in_eop low waits in the decision stage while a
    // stored fragment is read out. Its framing fault counts once, however
    // long it waits, and its response follows the spliced fragment.
    $display("framing case at edge %0d: a command without in_eop held behind a splice", edge_count);
    framed = model.last_read[ADDR_COUNTERS + CNT_FRAMING];
    a = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 10, 1480, 0));
    wait_sent();
    step(10);
    void'(push_fragment(a, 0, 80, 1));
    wait_out_beats(a, 10, 2);
    push_command(KIND_READ, ADDR_COUNTERS + CNT_FRAMING, 0, 1);
    started = edge_count;
    while (west_queue.size() != 0 || model.responses.size() != 0) begin
      step();
      if (edge_count - started > 400) give_up("framing case: no response within 400 edges");
    end
    if (model.datagrams[a].by_offset[10].out_beats != model.datagrams[a].by_offset[10].beat_total)
      model.fail($sformatf("framing case: the response left after %0d of %0d beats of the spliced fragment",
                           model.datagrams[a].by_offset[10].out_beats, model.datagrams[a].by_offset[10].beat_total));
    wait_idle();
    read_reg(ADDR_COUNTERS + CNT_FRAMING);
    wait_idle();
    if (model.last_read[ADDR_COUNTERS + CNT_FRAMING] - framed != 1)
      model.fail($sformatf("framing case: framing_error moved by %0d for one command without in_eop",
                           model.last_read[ADDR_COUNTERS + CNT_FRAMING] - framed));

    // Table full: only the new datagram's fragments are dropped, and every
    // datagram that holds an entry goes on to complete.
    $display("case R4 at edge %0d: a new key while every context entry waits for one fragment", edge_count);
    ids.delete();
    for (int i = 0; i < model.contexts; i++) begin
      ids.push_back(new_datagram(ALLOW_COMPLETE));
      void'(push_fragment(ids[i], 0, 16, 1));
    end
    wait_idle();
    read_reg(ADDR_COUNTERS + CNT_NO_RESOURCE);
    wait_idle();
    dropped = model.last_read[ADDR_COUNTERS + CNT_NO_RESOURCE];
    x = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(x, 0, 16, 1));
    void'(push_fragment(x, 2, 16, 0));
    read_reg(ADDR_COUNTERS + CNT_NO_RESOURCE);
    started = edge_count;
    while (west_queue.size() != 0 || model.responses.size() != 0) begin
      step();
      if (edge_count - started > 40) give_up("case R4: no response within 40 edges, the table-full drop stalls the port");
    end
    wait_idle();
    if (model.last_read[ADDR_COUNTERS + CNT_NO_RESOURCE] - dropped != 2)
      model.fail($sformatf("case R4: frag_no_resource moved by %0d for two fragments of a new key",
                           model.last_read[ADDR_COUNTERS + CNT_NO_RESOURCE] - dropped));
    if (model.datagrams[x].fragments.size() != 2 || model.datagrams[x].fragments[0].fate != F_DROPPED ||
        model.datagrams[x].fragments[1].fate != F_DROPPED)
      model.fail("case R4: a fragment of the new key was not dropped");
    foreach (ids[i]) void'(push_fragment(ids[i], 2, 16 + i % 16, 0));
    wait_idle();
    foreach (ids[i]) expect_outcome("case R4", ids[i], 0);
    x2 = new_datagram_key(ALLOW_COMPLETE, model.datagrams[x].key);
    void'(push_fragment(x2, 0, 16, 1));
    void'(push_fragment(x2, 2, 16, 0));
    wait_idle();

    // keys one bit apart are different datagrams
    base = key_of(next_datagram + 1000);
    pieces.delete();
    foreach (near_bits[i]) begin
      int id;
      id = new_datagram_key(ALLOW_COMPLETE, base ^ (88'd1 << near_bits[i]));
      pieces.push_back(piece(id, 0, 16, 1));
    end
    id_base_datagram(base, pieces);
    wait_idle();

    // A late duplicate of a completed datagram, in the cycle after a new
    // allocation, starts a new datagram; so does a late fragment beyond 0.
    a = new_datagram(ALLOW_COMPLETE);
    b = new_datagram(ALLOW_COMPLETE);
    x = new_datagram_key(ALLOW_TIMEOUT | ALLOW_OPEN, model.datagrams[a].key);
    void'(push_fragment(a, 0, 16, 1));
    void'(push_fragment(a, 2, 16, 0));
    void'(push_fragment(b, 0, 16, 1));
    void'(push_fragment(x, 0, 16, 1));
    void'(push_fragment(b, 2, 16, 0));
    c = new_datagram(ALLOW_COMPLETE);
    d = new_datagram(ALLOW_COMPLETE);
    x2 = new_datagram_key(ALLOW_TIMEOUT | ALLOW_OPEN, model.datagrams[c].key);
    void'(push_fragment(c, 0, 16, 1));
    void'(push_fragment(c, 2, 16, 0));
    void'(push_fragment(d, 0, 16, 1));
    void'(push_fragment(x2, 2, 16, 1));
    void'(push_fragment(d, 2, 16, 0));
    wait_idle();

    // raising the limit from 0 times both late datagrams out
    step(40);
    write_reg(ADDR_TIMEOUT_TICKS, 3);
    wait_sent();
    model.datagrams[x].marker_deadline  = model.timeout_deadline(x);
    model.datagrams[x2].marker_deadline = model.timeout_deadline(x2);
    wait_ended(x, 20000);
    wait_ended(x2, 20000);
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
    write_reg(ADDR_TICK_CYCLES, TICK_RESET);
    end_run();
  endtask

  // the twelve near keys and their base, interleaved
  task automatic id_base_datagram(logic [87:0] base, piece_queue_t firsts);
    int           id;
    piece_queue_t pieces;
    id = new_datagram_key(ALLOW_COMPLETE, base);
    pieces.push_back(piece(id, 0, 16, 1));
    foreach (firsts[i]) pieces.push_back(firsts[i]);
    foreach (pieces[i]) push_piece(pieces[i]);
    foreach (pieces[i]) void'(push_fragment(pieces[i].id, 2, 16 + i, 0));
  endtask

  // --------------------------------------------------------------------------
  // commands: every register and counter
  // --------------------------------------------------------------------------

  task automatic run_commands();
    int     a;
    int     b;
    int     c;
    int     d;
    int     e;
    longint baseline[COUNTERS];
    longint expect_delta[COUNTERS];
    int     unknown[8];

    unknown = '{8'h03, 8'h0f, 8'h1a, 8'h1f, 8'h20, 8'h7f, 8'h80, 8'hff};

    begin_run();
    warm_up();

    // reset values, unknown addresses
    read_reg(ADDR_TICK_CYCLES);
    read_reg(ADDR_TIMEOUT_TICKS);
    read_reg(ADDR_CONTEXTS);
    read_counters();
    foreach (unknown[i]) read_reg(unknown[i]);
    wait_idle();

    // widths of the writable registers
    write_reg(ADDR_TICK_CYCLES, 32'habcd1234);
    read_reg(ADDR_TICK_CYCLES);
    write_reg(ADDR_TIMEOUT_TICKS, 32'h123456f0);
    read_reg(ADDR_TIMEOUT_TICKS);
    write_reg(ADDR_TICK_CYCLES, 32'h0);
    write_reg(ADDR_TIMEOUT_TICKS, 32'h0);
    read_reg(ADDR_TICK_CYCLES);
    read_reg(ADDR_TIMEOUT_TICKS);
    write_reg(ADDR_TICK_CYCLES, 32'hffffffff);
    write_reg(ADDR_TIMEOUT_TICKS, 32'hffffffff);
    read_reg(ADDR_TICK_CYCLES);
    read_reg(ADDR_TIMEOUT_TICKS);

    // read-only and unknown addresses ignore writes
    write_reg(ADDR_CONTEXTS, 32'h5);
    read_reg(ADDR_CONTEXTS);
    write_reg(ADDR_COUNTERS + CNT_ACCEPTED, 32'd77);
    write_reg(ADDR_COUNTERS + CNT_DONE, 32'hffffffff);
    read_reg(ADDR_COUNTERS + CNT_ACCEPTED);
    read_reg(ADDR_COUNTERS + CNT_DONE);
    write_reg(8'h05, 32'h12345678);
    write_reg(8'h1b, 32'h12345678);
    read_reg(8'h05);
    read_reg(ADDR_TICK_CYCLES);
    write_reg(ADDR_TICK_CYCLES, TICK_RESET);
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);

    // commands with a tail, and commands in every cycle
    push_command(KIND_READ, ADDR_COUNTERS + CNT_FRAMING, 0, 1);
    push_command(KIND_WRITE, ADDR_TIMEOUT_TICKS, TIMEOUT_RESET, 3);
    for (int i = 0; i < 48; i++) begin
      if (i % 3 == 0) write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
      else read_reg((i % 3 == 1) ? ADDR_COUNTERS + rand_below(COUNTERS) : rand_below(256));
    end
    wait_idle();

    // every counter moves by a known amount
    read_counters();
    wait_idle();
    for (int i = 0; i < COUNTERS; i++) begin
      baseline[i]       = model.last_read[ADDR_COUNTERS + i];
      expect_delta[i] = 0;
    end
    a = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(a, 0, 16, 1));
    void'(push_fragment(a, 2, 16, 0));
    wait_idle();
    b = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(b, 4, 16, 0));
    void'(push_fragment(b, 4, 16, 0));
    wait_idle();
    void'(push_fragment(b, 0, 16, 1));
    void'(push_fragment(b, 2, 16, 1));
    wait_idle();
    c = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(c, 0, 16, 1));
    void'(push_fragment(c, 2, 0, 1));
    wait_idle();
    d = new_datagram(ALLOW_RESOURCE);
    for (int k = 1; k <= 5; k++) void'(push_fragment(d, 2 * k, 16, k != 5));
    wait_idle();
    push_idle_beats(2);
    e = new_datagram(ALLOW_TIMEOUT);
    void'(push_fragment(e, 2, 16, 0));
    write_reg(ADDR_TICK_CYCLES, 4);
    write_reg(ADDR_TIMEOUT_TICKS, 3);
    wait_ended(e);
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
    write_reg(ADDR_TICK_CYCLES, TICK_RESET);
    wait_idle();
    read_counters();
    wait_idle();
    expect_delta[CNT_ACCEPTED]      = 14;
    expect_delta[CNT_CUT]           = 5;
    expect_delta[CNT_STORED]        = 6;
    expect_delta[CNT_DUP]           = 1;
    expect_delta[CNT_MALFORMED]     = 1;
    expect_delta[CNT_NO_RESOURCE]   = 1;
    expect_delta[CNT_FRAMING]       = 2;
    expect_delta[CNT_DONE]          = 2;
    expect_delta[CNT_ABORT_TIMEOUT] = 1;
    expect_delta[CNT_ABORT_ERROR]   = 2;
    for (int i = 0; i < COUNTERS; i++) begin
      if (model.last_read[ADDR_COUNTERS + i] - baseline[i] != expect_delta[i])
        model.fail($sformatf("counter %02h moved by %0d, expected %0d", ADDR_COUNTERS + i,
                             model.last_read[ADDR_COUNTERS + i] - baseline[i], expect_delta[i]));
    end
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // reset: in mid-traffic, short pulses, access right after
  // --------------------------------------------------------------------------

  task automatic apply_reset(int cycles);
    reset_hold = cycles;
    while (!reset_active) step();
    while (edge_count < reset_low_edge + 2) step();
  endtask

  task automatic run_reset();
    int           r[4];
    int           r2;
    int           q;
    int           s;
    int           n;
    logic [87:0]  keys[4];
    int           keep;

    begin_run();
    warm_up();
    write_reg(ADDR_TICK_CYCLES, 1234);
    write_reg(ADDR_TIMEOUT_TICKS, 77);
    wait_idle();

    // stored fragments, a long cut-through fragment and commands in flight
    for (int k = 0; k < 4; k++) begin
      r[k]    = new_datagram(ALLOW_OPEN);
      keys[k] = model.datagrams[r[k]].key;
      void'(push_fragment(r[k], 8, 512, 1));
    end
    wait_sent();
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    q = new_datagram(ALLOW_OPEN);
    void'(push_fragment(q, 0, 6400, 1));
    repeat (6) read_reg(ADDR_COUNTERS + CNT_STORED);
    step(150);
    apply_reset(3);

    // What is left of the fragment arrives after the reset as stray beats;
    // the first is offered in the first cycle after reset ends.
    keep = 5;
    while (west_queue.size() > keep) void'(west_queue.pop_back());
    for (int i = 0; i < west_queue.size(); i++) begin
      west_queue[i].sop = 1'b0;
      west_queue[i].gap = 0;
    end
    n = new_datagram(ALLOW_COMPLETE);
    push_pieces(plan(n, '{16, 16, 40}));
    ready_mode = READY_HIGH;
    read_reg(ADDR_TICK_CYCLES);
    read_reg(ADDR_TIMEOUT_TICKS);
    read_counters();
    wait_idle();

    // the old keys start again at offset 0, over the old stored offsets
    for (int k = 0; k < 4; k++) begin
      r2 = new_datagram_key(ALLOW_COMPLETE, keys[k]);
      void'(push_fragment(r2, 0, 64, 1));
      void'(push_fragment(r2, 8, 32, 0));
    end
    wait_idle();
    page_leak_check();

    // a one-edge reset while the reader splices into a full output FIFO
    s = new_datagram(ALLOW_OPEN);
    void'(push_fragment(s, 2, 2048, 0));
    wait_sent();
    step(10);
    void'(push_fragment(s, 0, 16, 1));
    step(30);
    ready_mode = READY_LOW;
    step(40);
    apply_reset(1);
    ready_mode = READY_HIGH;
    wait_out_of_reset();
    read_counters();
    wait_idle();
    page_leak_check();

    // short resets against a full output FIFO behind a cut-through fragment,
    // a splice under a toggling host, and a splice stalled by the host
    for (int variant = 0; variant < 3; variant++) begin
      s = new_datagram(ALLOW_OPEN);
      if (variant == 0) begin
        void'(push_fragment(s, 0, 3200, 1));
        step(20);
        ready_mode = READY_LOW;
        step(60);
      end else begin
        void'(push_fragment(s, 2, 2048, 0));
        wait_sent();
        step(10);
        void'(push_fragment(s, 0, 16, 1));
        ready_mode = (variant == 1) ? READY_TOGGLE : READY_RANDOM;
        ready_percent = 20;
        step(25 + 7 * variant);
        if (variant == 2) ready_mode = READY_LOW;
        step(20);
      end
      apply_reset(variant == 2 ? 2 : 1);
      west_queue.delete();
      ready_mode = READY_HIGH;
      wait_out_of_reset();
      read_counters();
      n = new_datagram(ALLOW_COMPLETE);
      push_pieces(plan(n, '{16, 704, 16}));
      wait_idle();
    end
    page_leak_check();

    // a reset in a burst of commands, with an access right after it
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    for (int i = 0; i < 30; i++) read_reg(i % 3 == 0 ? ADDR_CONTEXTS : ADDR_COUNTERS + CNT_ACCEPTED);
    step(12);
    apply_reset(2);
    ready_mode = READY_HIGH;
    n = new_datagram(ALLOW_COMPLETE);
    push_pieces(plan(n, '{16, 1480, 16}));
    wait_idle();
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // contexts: every slot of every entry, timeouts and recovery by entry
  // --------------------------------------------------------------------------

  // One datagram per entry, allocated by a stored fragment, so that the
  // entries are taken in index order. Each datagram stores four fragments in
  // a random slot order and then completes. With strays set, the four are
  // strays at offsets of one high bit, and a final fragment at offset 0 would
  // be a duplicate of any of them whose offset lost its bit.
  task automatic slot_round(bit strays, int round);
    localparam int BATCH = 4;
    int           count;
    int           ids[72];
    piece_t       stored[72][4];
    piece_queue_t later;
    int           later_first[72];
    int           later_count[72];

    count = model.contexts;
    for (int c = 0; c < count; c++) begin
      int     id;
      int     offset;
      int     lengths[5];
      piece_t chain[5];
      piece_t stray;
      piece_t missing;
      piece_t wave[$];
      id     = new_datagram(ALLOW_COMPLETE);
      ids[c] = id;
      later_first[c] = later.size();
      stray  = piece(id, 1024 + rand_below(6900), 16, 1);
      if (strays) begin
        for (int slot = 0; slot < 4; slot++) stored[c][slot] = piece(id, 1 << (8 + (slot + c + round) % 5), 16, 1);
        later.push_back(piece(id, 0, rand_range(1, 16), 0));
        later_count[c] = 1;
        continue;
      end

      // a one-beat head, three middle pieces that may be long, a short fourth
      offset = 0;
      for (int k = 0; k < 5; k++) begin
        lengths[k] = (k == 0) ? 16 : (k < 4 && chance(8)) ? 8 * rand_range(33, 64) : 8 * rand_range(1, 32);
        chain[k]   = piece(id, offset, lengths[k], 1);
        offset    += units_of(lengths[k]);
      end
      case (rand_below(4))
        0: begin
          chain[4].length = rand_range(1, 256);
          chain[4].mf     = 0;
          stored[c] = '{chain[1], chain[2], chain[3], chain[4]};
          later.push_back(chain[0]);
        end
        1: begin
          stored[c] = '{chain[1], chain[2], chain[3], stray};
          later.push_back(chain[0]);
          later.push_back(piece(id, chain[4].offset, rand_range(1, 256), 0));
        end
        2: begin
          chain[4].length = rand_range(1, 256);
          chain[4].mf     = 0;
          stored[c] = '{chain[2], chain[3], chain[4], stray};
          later.push_back(chain[0]);
          later.push_back(chain[1]);
        end
        default: begin
          // a second set of four stores once the first has been granted
          stored[c] = '{chain[1], chain[2], chain[3], chain[4]};
          later.push_back(chain[0]);
          wave.delete();
          for (int k = 0; k < 4; k++) begin
            wave.push_back(piece(id, offset, (k == 3) ? rand_range(1, 128) : 8 * rand_range(1, 16), k != 3));
            offset += units_of(wave[k].length);
          end
          missing = wave[0];
          wave[0] = stray;
          wave = shuffled(wave);
          foreach (wave[k]) later.push_back(wave[k]);
          later.push_back(missing);
        end
      endcase
      later_count[c] = later.size() - later_first[c];

      // random slot order, with a one-page fragment taking the entry
      for (int i = 3; i > 0; i--) begin
        int     j;
        piece_t t;
        j = rand_below(i + 1);
        t = stored[c][i];
        stored[c][i] = stored[c][j];
        stored[c][j] = t;
      end
      for (int i = 1; i < 4 && stored[c][0].length > 256; i++) begin
        piece_t t;
        t = stored[c][0];
        stored[c][0] = stored[c][i];
        stored[c][i] = t;
      end
    end

    for (int c = 0; c < count; c++) push_piece(stored[c][0]);
    for (int first = 0; first < count; first += BATCH) begin
      for (int c = first; c < first + BATCH && c < count; c++) begin
        for (int i = 1; i < 4; i++) push_piece(stored[c][i]);
      end
      for (int c = first; c < first + BATCH && c < count; c++) begin
        for (int i = 0; i < later_count[c]; i++) push_piece(later[later_first[c] + i]);
      end
      wait_idle(20000);
    end
    for (int c = 0; c < count; c++) expect_outcome("slots", ids[c], 0);
  endtask

  // Every entry holds one or two stored fragments, and a random part of
  // the datagrams completes before the rest times out together.
  task automatic timeout_round(int round);
    int ids[72];
    bit done[72];
    for (int c = 0; c < model.contexts; c++) begin
      done[c] = chance(35);
      ids[c]  = new_datagram(done[c] ? ALLOW_COMPLETE : ALLOW_TIMEOUT);
      void'(push_fragment(ids[c], 2 + (c + round) % 3, 16, 1));
    end
    for (int c = 0; c < model.contexts; c++) begin
      if ((c + round) % 2 == 0) void'(push_fragment(ids[c], 8 + rand_below(40), 8 * rand_range(1, 2), 1));
      if (done[c]) void'(push_fragment(ids[c], 0, 16, 0));
    end
    wait_sent();
    for (int c = 0; c < model.contexts; c++) begin
      if (!done[c]) model.datagrams[ids[c]].marker_deadline = model.timeout_deadline(ids[c]) + 400;
    end
    wait_live_empty(5000);
    wait_idle(20000);
    for (int c = 0; c < model.contexts; c++) expect_outcome("timeouts", ids[c], done[c] ? 0 : REASON_TIMEOUT);
  endtask

  // With every entry in use, two entries hold all pages. A fragment short
  // of pages then aborts the older holder, and a second one the younger.
  task automatic recovery_round(int older, int younger);
    int ids[72];
    for (int c = 0; c < model.contexts; c++) begin
      ids[c] = new_datagram(ALLOW_COMPLETE);
      void'(push_fragment(ids[c], 0, 16, 1));
    end
    wait_idle();
    model.allow(ids[older], ALLOW_RECOVERY);
    model.allow(ids[younger], ALLOW_RECOVERY);
    void'(push_fragment(ids[older], 1000, 6144, 1));
    for (int k = 0; k < 3; k++) void'(push_fragment(ids[younger], 2000 + 800 * k, 6144, 1));
    wait_sent();
    step(20);

    model.allow(ids[older + 1], ALLOW_RESOURCE);
    void'(push_fragment(ids[older + 1], 10, 16, 1));
    wait_ended(ids[older]);
    wait_ended(ids[older + 1]);
    wait_idle();
    model.allow(ids[older + 2], ALLOW_RESOURCE);
    void'(push_fragment(ids[older + 2], 10, 6400, 1));
    wait_ended(ids[younger]);
    wait_ended(ids[older + 2]);
    wait_idle();

    for (int c = 0; c < model.contexts; c++) begin
      if (model.datagrams[ids[c]].state != D_ENDED) void'(push_fragment(ids[c], 2, rand_range(1, 16), 0));
    end
    wait_idle();
    expect_outcome("recovery", ids[older], REASON_RECOVERY);
    expect_outcome("recovery", ids[younger], REASON_RECOVERY);
  endtask

  // Every entry takes a datagram whose head is cut through, and the entry
  // of each one is then known from the out_ctx of its head.
  task automatic fill_table();
    int ids[72];
    for (int c = 0; c < model.contexts; c++) begin
      ids[c] = new_datagram(ALLOW_COMPLETE);
      void'(push_fragment(ids[c], 0, 16, 1));
    end
    wait_idle();
    for (int e = 0; e < 72; e++) entry_owner[e] = -1;
    for (int c = 0; c < model.contexts; c++) begin
      int tag;
      tag = model.datagrams[ids[c]].tag;
      if (tag < 0 || tag >= model.contexts || entry_owner[tag] >= 0)
        model.fail($sformatf("datagram %0d took ctx %0d, so the table is not one datagram per entry", ids[c], tag));
      else
        entry_owner[tag] = ids[c];
    end
  endtask

  // the datagrams of fill_table that are still open end with a last fragment
  task automatic close_table(int offset, string label);
    for (int e = 0; e < model.contexts; e++) begin
      if (entry_owner[e] >= 0 && model.datagrams[entry_owner[e]].state == D_LIVE)
        void'(push_fragment(entry_owner[e], offset, 1 + e % 16, 0));
    end
    wait_idle(20000, label);
    for (int e = 0; e < model.contexts; e++) begin
      if (entry_owner[e] >= 0 && (model.datagrams[entry_owner[e]].allowed & ALLOW_COMPLETE))
        expect_outcome(label, entry_owner[e], 0);
    end
  endtask

  // One stored fragment per entry becomes ready on its own, entry by entry
  // downwards and then upwards, so that the rotating grant meets a single
  // request below and then above its last grant at every entry.
  task automatic grant_sweep();
    fill_table();
    for (int e = 0; e < model.contexts; e++) void'(push_fragment(entry_owner[e], 4, 16, 1));
    wait_idle();
    for (int e = model.contexts - 1; e >= 0; e--) void'(push_fragment(entry_owner[e], 2, 16, 1, 8));
    wait_idle(20000, "grant sweep down: ");
    for (int e = 0; e < model.contexts; e++) void'(push_fragment(entry_owner[e], 8, 16, 1));
    wait_idle();
    for (int e = 0; e < model.contexts; e++) void'(push_fragment(entry_owner[e], 6, 16, 1, 8));
    wait_idle(20000, "grant sweep up: ");
    close_table(10, "grant sweep: ");
  endtask

  // Four one-unit fragments per entry wait behind a gap and then leave as a
  // chain, each granted in the cycle after the one before. Slot s holds
  // offset 3 + (s + 3 - round) mod 4, so every four rounds the last fragment
  // sits once in every slot, and in rounds 1 and 5 slot 0 holds the fragment
  // one unit beyond the even end granted just before it. The last fragment
  // of entry e in round r leaves (e + r) mod 16 bytes of its beat empty, and
  // the complement of that in round r + 4, so that every slot splices every
  // in_empty value and each bit of it both set and clear.
  function automatic int chain_last_length(int e, int round);
    int empty;
    empty = (e + round % 4) % 16;
    if (round >= 4) empty = 15 - empty;
    return 16 - empty;
  endfunction

  task automatic chain_round(int round);
    localparam int BATCH = 8;
    fill_table();
    for (int first = 0; first < model.contexts; first += BATCH) begin
      for (int e = first; e < first + BATCH && e < model.contexts; e++) begin
        for (int s = 0; s < 4; s++) begin
          int offset;
          offset = 3 + (s + 3 - round % 4) % 4;
          void'(push_fragment(entry_owner[e], offset, (offset == 6) ? chain_last_length(e, round) : 8, offset != 6));
        end
      end
      for (int e = first; e < first + BATCH && e < model.contexts; e++) void'(push_fragment(entry_owner[e], 2, 8, 1, 12));
      wait_idle(20000, "chains: ");
    end
    for (int e = 0; e < model.contexts; e++) expect_outcome("chains", entry_owner[e], 0);
  endtask

  // Two aborts wait in the executor at once. The upper entry is held by the
  // reader, which the host has stopped, so the search for the next entry to
  // carry out wraps from it to the lower one. Each marker must carry the
  // expected offset of its own context.
  task automatic abort_wrap();
    int pairs[2][2];
    pairs = '{'{4, 11}, '{2, model.contexts - 1}};
    foreach (pairs[p]) begin
      int upper;
      int lower;
      fill_table();
      lower = entry_owner[pairs[p][0]];
      upper = entry_owner[pairs[p][1]];
      model.allow(upper, ALLOW_LENGTH);
      model.allow(lower, ALLOW_LENGTH);
      void'(push_fragment(upper, 4, 1488, 1));
      wait_sent();
      step(10);
      void'(push_fragment(upper, 2, 16, 1));
      wait_out_beats(upper, 4, 14);
      ready_mode = READY_LOW;
      void'(push_fragment(upper, 400, 13, 1));
      void'(push_fragment(lower, 400, 13, 1));
      wait_sent();
      step(40);
      ready_mode = READY_HIGH;
      wait_idle(20000, "abort wrap: ");
      expect_outcome("abort wrap", upper, REASON_LENGTH);
      expect_outcome("abort wrap", lower, REASON_LENGTH);
      close_table(2, "abort wrap: ");
    end
  endtask

  task automatic run_contexts();
    int ids[72];

    begin_run();
    warm_up();
    write_reg(ADDR_TICK_CYCLES, 9);
    write_reg(ADDR_TIMEOUT_TICKS, 0);
    wait_idle();

    // stored fragments in every slot of every entry
    for (int round = 0; round < 3; round++) slot_round(0, round);
    for (int round = 0; round < 5; round++) slot_round(1, round);

    // timeouts of every entry
    write_reg(ADDR_TIMEOUT_TICKS, 20);
    wait_idle();
    for (int round = 0; round < 3; round++) timeout_round(round);
    write_reg(ADDR_TIMEOUT_TICKS, 0);
    wait_idle();

    // recovery of holders at both ends of the age search
    // (the younger holder of the second round is the last entry)
    recovery_round(model.contexts / 2, model.contexts * 5 / 6);
    recovery_round(6, model.contexts - 1);

    // grants, chains and aborts by entry
    grant_sweep();
    for (int round = 0; round < 8; round++) chain_round(round);
    abort_wrap();

    // Every entry is free again. Each new key sends a second fragment right
    // behind its first, which must join the entry that the first allocates.
    for (int c = 0; c < model.contexts; c++) begin
      ids[c] = new_datagram(ALLOW_COMPLETE);
      void'(push_fragment(ids[c], 0, 16, 1));
      void'(push_fragment(ids[c], 2, 16, 1));
    end
    for (int c = 0; c < model.contexts; c++) void'(push_fragment(ids[c], 4, 16, 0));
    wait_idle();
    for (int c = 0; c < model.contexts; c++) expect_outcome("refill", ids[c], 0);
    page_leak_check();
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
    write_reg(ADDR_TICK_CYCLES, TICK_RESET);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // random: mixed traffic under random back-pressure
  // --------------------------------------------------------------------------

  task automatic random_batch();
    piece_queue_t pieces;
    int           budget;
    budget = 16;
    for (int k = rand_range(1, 4); k > 0; k--) begin
      int           id;
      int           lengths[$];
      int           style;
      int           allowed;
      int           pages;
      piece_queue_t one;
      piece_queue_t sent;
      lengths.delete();
      pages = 0;
      repeat (rand_range(1, 5)) begin
        int length;
        case (rand_below(5))
          0, 1:    length = 16;
          2:       length = 8 * rand_range(1, 8);
          3:       length = 8 * rand_range(1, 64);
          default: length = chance(20) ? 1480 : 8 * rand_range(1, 24);
        endcase
        if (pages + pages_of(length) > budget) length = 16;
        pages += pages_of(length);
        lengths.push_back(length);
      end
      lengths[lengths.size() - 1] = rand_range(1, lengths[lengths.size() - 1]);
      budget -= pages;
      style   = rand_below(100);
      allowed = (style < 12) ? ALLOW_TIMEOUT : (style < 18) ? ALLOW_LENGTH : ALLOW_COMPLETE;
      id  = new_datagram(allowed);
      one = plan(id, lengths);
      case (rand_below(10))
        0, 1, 2, 3, 4: ;
        5, 6:          one = reversed(one);
        default:       one = shuffled(one);
      endcase
      sent.delete();
      foreach (one[i]) begin
        one[i].stream = id;
        if (chance(4)) one[i].shape = rand_range(1, 4);
      end
      if (style < 12) begin
        // one fragment never comes
        int missing;
        missing = rand_below(one.size());
        foreach (one[i]) if (i != missing) sent.push_back(one[i]);
        if (sent.size() == 0) begin
          one[0].offset = one[0].offset + 2;
          one[0].mf     = 0;
          sent.push_back(one[0]);
        end
      end else if (style < 18) begin
        // the last fragment is missing and a malformed one ends the datagram
        piece_t bad;
        foreach (one[i]) if (one[i].mf) sent.push_back(one[i]);
        bad        = one[0];
        bad.offset = lengths_total(lengths) + 1;
        bad.length = chance(50) ? 0 : 13;
        bad.mf     = 1;
        bad.shape  = 0;
        if (sent.size() == 0) begin
          bad.offset = 2;
          sent.push_back(piece(id, 40, 16, 1));
        end
        sent.push_back(bad);
      end else begin
        sent = one;
        if (chance(15) && one.size() > 1) begin
          // an exact duplicate, before the datagram can complete
          piece_t copy;
          int     at;
          copy = one[rand_below(one.size() - 1)];
          copy.shape = 0;
          at = rand_range(0, sent.size() - 1);
          for (int i = 0; i < sent.size() - 1; i++) begin
            if (sent[i].offset == copy.offset && at <= i) at = i + 1;
          end
          if (at > sent.size() - 1) at = sent.size() - 1;
          sent.insert(at, copy);
        end
      end
      foreach (sent[i]) pieces.push_back(sent[i]);
    end
    pieces = interleaved(pieces);
    foreach (pieces[i]) begin
      if (chance(6)) begin
        case (rand_below(5))
          0:       read_reg(ADDR_COUNTERS + rand_below(COUNTERS));
          1:       read_reg(rand_below(256));
          2:       write_reg(ADDR_TIMEOUT_TICKS, model.timeout_ticks);
          3:       write_reg(ADDR_COUNTERS + rand_below(COUNTERS), rand32());
          default: write_reg(8'h40 + rand_below(64), rand32());
        endcase
      end
      if (chance(2)) push_idle_beats(rand_range(1, 3));
      if (chance(2)) push_reserved(rand_range(1, 3));
      push_piece(pieces[i]);
    end
  endtask

  task automatic run_random();
    longint phase_end;
    longint stop_edge;

    begin_run();
    warm_up();
    write_reg(ADDR_TICK_CYCLES, 49);
    write_reg(ADDR_TIMEOUT_TICKS, 100);
    wait_idle();
    junk_percent = 25;
    phase_end    = 0;
    stop_edge    = edge_count + 16000;
    while (edge_count < stop_edge) begin
      if (edge_count >= phase_end) begin
        phase_end = edge_count + rand_range(200, 600);
        case (rand_below(6))
          0:       ready_mode = READY_HIGH;
          1:       begin ready_mode = READY_RANDOM; ready_percent = 70; end
          2:       begin ready_mode = READY_RANDOM; ready_percent = 30; end
          3:       ready_mode = READY_TOGGLE;
          4:       begin ready_mode = READY_RANDOM; ready_percent = 90; ready_low_until = edge_count + rand_range(20, 120); end
          default: begin ready_mode = READY_RANDOM; ready_percent = 50; end
        endcase
        gap_percent = chance(50) ? 0 : rand_range(5, 40);
      end
      if (west_queue.size() < 8 && model.live_count() < 12 && model.pages_high < 40) random_batch();
      step();
    end
    ready_mode  = READY_HIGH;
    gap_percent = 0;
    wait_idle();

    // the datagrams left open are those that wait for a missing fragment
    write_reg(ADDR_TICK_CYCLES, 9);
    write_reg(ADDR_TIMEOUT_TICKS, 2);
    wait_live_empty();
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
    write_reg(ADDR_TICK_CYCLES, TICK_RESET);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // page_wait: a fragment short of pages right behind a decision that lets
  // pages come back
  // --------------------------------------------------------------------------

  // datagrams that wait for their head, each holding the pages of one fragment
  function automatic id_queue_t page_holders(int count, int length);
    id_queue_t ids;
    for (int i = 0; i < count; i++) begin
      ids.push_back(new_datagram(ALLOW_COMPLETE));
      void'(push_fragment(ids[i], 10, length, 0));
    end
    return ids;
  endfunction

  function automatic void release_holders(id_queue_t ids);
    foreach (ids[i]) void'(push_fragment(ids[i], 0, 80, 1));
  endfunction

  task automatic read_counter(int index, output longint value);
    read_reg(ADDR_COUNTERS + index);
    wait_idle();
    value = model.last_read[ADDR_COUNTERS + index];
  endtask

  // edge at which the fragment at an offset was taken, the last one sent
  function automatic longint taken_edge(int id, int offset);
    longint edge_taken;
    edge_taken = -1;
    foreach (model.datagrams[id].fragments[i]) begin
      if (model.datagrams[id].fragments[i].offset == offset) edge_taken = model.datagrams[id].fragments[i].accept_edge;
    end
    return edge_taken;
  endfunction

  // the two fragments under test were taken at consecutive edges
  function automatic void expect_back_to_back(string label, int first, int first_offset, int second, int second_offset);
    longint first_edge;
    longint second_edge;
    first_edge  = taken_edge(first, first_offset);
    second_edge = taken_edge(second, second_offset);
    if (first_edge < 0 || second_edge != first_edge + 1)
      model.fail($sformatf("%s: the fragments were taken at edges %0d and %0d, not back to back", label, first_edge, second_edge));
  endfunction

  // neither a drop for want of resources nor an abort marker of reason 2 to 4,
  // but for the given number of aborts
  task automatic expect_no_shortage(string label, longint dropped, longint aborted, int aborts);
    longint dropped_now;
    longint aborted_now;
    read_counter(CNT_NO_RESOURCE, dropped_now);
    read_counter(CNT_ABORT_ERROR, aborted_now);
    if (dropped_now != dropped)
      model.fail($sformatf("%s: frag_no_resource moved by %0d, the fragment short of pages must be held and not dropped", label, dropped_now - dropped));
    if (aborted_now - aborted != aborts)
      model.fail($sformatf("%s: abort_error moved by %0d, expected %0d", label, aborted_now - aborted, aborts));
  endtask

  // A: the cut-through head makes the stored rest ready, and the next
  // fragment needs a page. It is held until the reader frees one, and by
  // then the datagram has completed, so it starts a new one.
  task automatic page_wait_ready();
    id_queue_t holders;
    int        k;
    int        k2;
    longint    dropped;
    longint    aborted;

    $display("case page wait A at edge %0d: a cut-through fragment makes a stored fragment ready, a fragment short of pages follows at once", edge_count);
    k = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(k, 1, 4096, 0));
    holders = page_holders(5, 4096);
    wait_idle();
    read_counter(CNT_NO_RESOURCE, dropped);
    read_counter(CNT_ABORT_ERROR, aborted);
    k2 = new_datagram_key(ALLOW_COMPLETE, model.datagrams[k].key);
    void'(push_fragment(k, 0, 8, 1));
    void'(push_fragment(k2, 2000, 16, 0));
    wait_idle(20000, "page wait A: ");
    expect_back_to_back("page wait A", k, 0, k2, 2000);
    expect_outcome("page wait A", k, 0);
    expect_no_shortage("page wait A", dropped, aborted, 0);
    void'(push_fragment(k2, 0, 16000, 1));
    release_holders(holders);
    wait_idle(20000, "page wait A: ");
    expect_outcome("page wait A", k2, 0);
    foreach (holders[i]) expect_outcome("page wait A", holders[i], 0);
  endtask

  // B: the malformed fragment ahead of it makes its context aborting, and
  // the abort gives 16 pages back
  task automatic page_wait_abort();
    id_queue_t holders;
    int        q;
    int        x;
    longint    dropped;
    longint    aborted;

    $display("case page wait B at edge %0d: a malformed fragment requests an abort, a fragment of a new key short of pages follows at once", edge_count);
    q = new_datagram(ALLOW_LENGTH);
    void'(push_fragment(q, 0, 8, 1));
    void'(push_fragment(q, 10, 4096, 1));
    holders = page_holders(5, 4096);
    wait_idle();
    read_counter(CNT_NO_RESOURCE, dropped);
    read_counter(CNT_ABORT_ERROR, aborted);
    x = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(q, 3, 5, 1));
    void'(push_fragment(x, 5, 8, 0));
    wait_idle(20000, "page wait B: ");
    expect_back_to_back("page wait B", q, 3, x, 5);
    expect_outcome("page wait B", q, REASON_LENGTH);
    expect_no_shortage("page wait B", dropped, aborted, 1);
    void'(push_fragment(x, 0, 40, 1));
    release_holders(holders);
    wait_idle(20000, "page wait B: ");
    expect_outcome("page wait B", x, 0);
    foreach (holders[i]) expect_outcome("page wait B", holders[i], 0);
  endtask

  // C: the cut-through fragment ahead of it completes a datagram that
  // still holds a stray beyond its end
  task automatic page_wait_stray();
    id_queue_t holders;
    int        k;
    int        x;
    longint    dropped;
    longint    aborted;

    $display("case page wait C at edge %0d: a cut-through fragment completes a datagram with a stray, a fragment short of pages follows at once", edge_count);
    k = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(k, 0, 8, 1));
    void'(push_fragment(k, 50, 4096, 1));
    holders = page_holders(5, 4096);
    wait_idle();
    read_counter(CNT_NO_RESOURCE, dropped);
    read_counter(CNT_ABORT_ERROR, aborted);
    x = new_datagram(ALLOW_COMPLETE);
    void'(push_fragment(k, 1, 8, 0));
    void'(push_fragment(x, 5, 8, 0));
    wait_idle(20000, "page wait C: ");
    expect_back_to_back("page wait C", k, 1, x, 5);
    expect_outcome("page wait C", k, 0);
    expect_no_shortage("page wait C", dropped, aborted, 0);
    void'(push_fragment(x, 0, 40, 1));
    release_holders(holders);
    wait_idle(20000, "page wait C: ");
    expect_outcome("page wait C", x, 0);
    foreach (holders[i]) expect_outcome("page wait C", holders[i], 0);
  endtask

  // D: with one page free, a one-beat fragment at its expected offset takes
  // it while the reader reads a marker, and an out-of-order fragment of
  // another datagram follows at once. The marker's timing is the block's
  // own, so the distance to it is swept.
  task automatic page_wait_writing();
    id_queue_t holders;
    int        z;
    int        a;
    int        b;
    longint    dropped;
    longint    aborted;

    $display("case page wait D at edge %0d: a fragment stored at its expected offset while the reader is busy, a fragment short of pages follows at once", edge_count);
    holders = page_holders(5, 4096);
    holders.push_back(new_datagram(ALLOW_COMPLETE));
    void'(push_fragment(holders[5], 10, 3840, 0));
    wait_idle();
    read_counter(CNT_NO_RESOURCE, dropped);
    read_counter(CNT_ABORT_ERROR, aborted);
    for (int gap = 0; gap < 16; gap++) begin
      z = new_datagram(ALLOW_LENGTH);
      a = new_datagram(ALLOW_COMPLETE);
      b = new_datagram(ALLOW_COMPLETE);
      void'(push_fragment(z, 0, 16, 1));
      void'(push_fragment(a, 0, 16, 1));
      void'(push_fragment(b, 0, 16, 1));
      wait_idle();
      void'(push_fragment(z, 2, 5, 1));
      void'(push_fragment(a, 2, 16, 1, gap));
      void'(push_fragment(b, 6, 16, 0));
      wait_idle(20000, "page wait D: ");
      expect_back_to_back("page wait D", a, 2, b, 6);
      void'(push_fragment(a, 4, 16, 0));
      void'(push_fragment(b, 2, 32, 1));
      wait_idle(20000, "page wait D: ");
      expect_outcome("page wait D", z, REASON_LENGTH);
      expect_outcome("page wait D", a, 0);
      expect_outcome("page wait D", b, 0);
    end
    expect_no_shortage("page wait D", dropped, aborted, 16);
    release_holders(holders);
    wait_idle();
    foreach (holders[i]) expect_outcome("page wait D", holders[i], 0);
  endtask

  task automatic run_page_wait();
    string only;

    // +page_case=A to D runs one input alone
    if (!$value$plusargs("page_case=%s", only)) only = "";
    begin_run();
    warm_up();
    write_reg(ADDR_TIMEOUT_TICKS, 0);
    wait_idle();
    if (only == "" || only == "A") page_wait_ready();
    if (only == "" || only == "B") page_wait_abort();
    if (only == "" || only == "C") page_wait_stray();
    if (only == "" || only == "D") page_wait_writing();
    page_leak_check();
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // single_fragment_rate: a datagram of one fragment in every cycle
  // --------------------------------------------------------------------------

  task automatic run_single_fragment_rate();
    localparam int TOTAL  = 13000;
    localparam int WINDOW = 10000;
    id_queue_t ids;
    longint    window_start;
    longint    west_start;
    longint    east_start;
    longint    west_window;
    longint    east_window;
    longint    first_edge;
    int        missing;
    real       percent;

    // Offered while a reset holds, so the first is taken at the first edge
    // that allows it. A test that runs second resets the block itself.
    if (west_beats > 0) apply_reset(1);
    while (!judging) step();
    for (int i = 0; i < TOTAL; i++) begin
      ids.push_back(new_datagram(ALLOW_COMPLETE));
      void'(push_fragment(ids[i], 0, 16, 0));
    end
    wait_out_of_reset();
    window_start = -1;
    west_window  = -1;
    while (west_queue.size() > 0) begin
      step();
      if (window_start < 0 && west_beats >= 1000) begin
        window_start = edge_count;
        west_start   = west_beats;
        east_start   = east_data_beats;
      end
      if (window_start >= 0 && west_window < 0 && edge_count == window_start + WINDOW) begin
        west_window = west_beats - west_start;
        east_window = east_data_beats - east_start;
      end
      if (edge_count > reset_high_edge + 4 * TOTAL) give_up("single fragments not taken");
    end
    if (west_window < 0) give_up("single fragment window not reached");
    first_edge = model.datagrams[ids[0]].fragments[0].accept_edge;
    if (first_edge != reset_high_edge + 3)
      model.fail($sformatf("single fragments: the first was taken at edge %0d, the first edge after reset that allows it is %0d",
                           first_edge, reset_high_edge + 3));
    percent = 100.0 * real'((west_window < east_window) ? west_window : east_window) / real'(WINDOW);
    $display("FIGURE single_fragment_pct %0.2f", percent);
    if (percent < 99.0)
      model.fail($sformatf("single fragments: throughput %0.2f%% over %0d cycles (west %0d, east %0d beats)",
                           percent, WINDOW, west_window, east_window));

    // every datagram delivered
    step(64);
    missing = 0;
    foreach (ids[i]) if (model.datagrams[ids[i]].outcome != 0) missing++;
    if (missing > 0) model.fail($sformatf("single fragments: %0d of %0d datagrams were not delivered", missing, TOTAL));
    wait_idle(2000, "single fragments: ");
    read_reg(ADDR_CONTEXTS);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // marker_stream: timeouts while fragments in order arrive in every cycle
  // --------------------------------------------------------------------------

  // A marker turns the stream to the store until the read path has
  // drained: the fragment at the expected offset is stored, the next ones
  // fill the context's slots, and cut-through resumes only once the grants,
  // the read queue and the reader are empty. Each marker may cost the
  // stream this many cycles.
  localparam int MARKER_COST = 40;

  task automatic marker_phase(int count, int join_period, string label);
    localparam int STREAM   = 1500;
    localparam int TIMEOUT  = 45;
    localparam int JOIN_LAG = 300;
    id_queue_t ids;
    id_queue_t joiners;
    int        stream;
    int        sent;
    int        late;
    longint    allocated;
    longint    timeout_latest;
    longint    next_join;
    longint    markers_before;
    longint    start_edge;
    longint    end_edge;
    longint    beats;
    longint    stream_out;
    longint    cost;

    // contexts that wait for their head
    write_reg(ADDR_TIMEOUT_TICKS, 0);
    wait_idle();
    for (int i = 0; i < count; i++) begin
      ids.push_back(new_datagram(ALLOW_TIMEOUT));
      void'(push_fragment(ids[i], 5, 8, 1));
    end
    wait_sent();
    allocated = 0;
    foreach (ids[i]) if (model.datagrams[ids[i]].first_edge > allocated) allocated = model.datagrams[ids[i]].first_edge;
    while (edge_count < allocated + 4000) step();

    // The ages reach the new limit about 500 cycles later. The tick period
    // was set long before, so each timeout falls in the window that its
    // allocation gives.
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT);
    timeout_latest = allocated + 4 + TIMEOUT * (model.tick_cycles + 1);
    foreach (ids[i]) model.datagrams[ids[i]].marker_deadline = timeout_latest + count * MARKER_COST;
    markers_before = model.marker_count[REASON_TIMEOUT];
    $display("%s at edge %0d: %0d contexts time out by edge %0d while fragments in order arrive in every cycle",
             label, edge_count, count, timeout_latest);

    stream     = new_datagram(ALLOW_COMPLETE);
    sent       = 0;
    beats      = 0;
    next_join  = (join_period > 0) ? timeout_latest + JOIN_LAG : -1;
    start_edge = -1;
    while (sent <= STREAM || west_queue.size() > 0) begin
      if (west_queue.size() < 4 && sent <= STREAM) begin
        if (next_join >= 0 && edge_count >= next_join) begin
          if (joiners.size() == 0 && model.marker_count[REASON_TIMEOUT] == markers_before)
            model.fail($sformatf("%s: no marker has left %0d cycles after the timeouts, so a new datagram finds the table full",
                                 label, JOIN_LAG));
          joiners.push_back(new_datagram(ALLOW_COMPLETE));
          void'(push_fragment(joiners[$], 0, 16, 1));
          void'(push_fragment(joiners[$], 2, 16, 0));
          beats += 2;
          next_join += join_period;
        end
        void'(push_fragment(stream, 2 * sent, 16, sent < STREAM));
        sent++;
        beats++;
      end
      step();
      if (start_edge < 0 && model.datagrams[stream].fragments.size() > 0)
        start_edge = model.datagrams[stream].fragments[0].accept_edge;
    end
    end_edge = last_west_edge;
    wait_idle(20000, {label, ": "});

    // markers while the stream runs, at a bounded cost to it
    stream_out = model.datagrams[stream].end_edge;
    late = 0;
    foreach (ids[i]) if (model.datagrams[ids[i]].state != D_ENDED || model.datagrams[ids[i]].end_edge > stream_out) late++;
    if (late > 0)
      model.fail($sformatf("%s: %0d of %0d markers left after the stream's last fragment at edge %0d",
                           label, late, count, stream_out));
    cost = (end_edge - start_edge + 1) - beats;
    $display("%s: %0d beats taken in %0d cycles, %0d markers", label, beats, end_edge - start_edge + 1, count);
    if (cost > count * MARKER_COST)
      model.fail($sformatf("%s: the stream took %0d cycles more than its %0d beats, above %0d for %0d markers",
                           label, cost, beats, count * MARKER_COST, count));
    foreach (ids[i]) expect_outcome(label, ids[i], REASON_TIMEOUT);
    expect_outcome(label, stream, 0);
    foreach (joiners[i]) expect_outcome(label, joiners[i], 0);
  endtask

  task automatic run_marker_stream();
    begin_run();
    write_reg(ADDR_TICK_CYCLES, 99);
    write_reg(ADDR_TIMEOUT_TICKS, 0);
    wait_idle();
    while (edge_count < model.tick_settle_edge) step();
    marker_phase(40, 0, "marker stream");
    marker_phase(model.contexts - 1, 50, "marker stream, table full");
    write_reg(ADDR_TIMEOUT_TICKS, TIMEOUT_RESET);
    write_reg(ADDR_TICK_CYCLES, TICK_RESET);
    end_run();
  endtask

  // --------------------------------------------------------------------------
  // reset_reader: a one-edge reset while the reader's first beats are in flight
  // --------------------------------------------------------------------------

  // The head is cut through and makes the stored rest ready, which the
  // reader then reads out. The reset edge is swept over the edges after
  // the head was taken, the reader's first beats included.
  task automatic run_reset_reader();
    int     a;
    longint taken;

    begin_run();
    warm_up();
    for (int delay = 3; delay <= 16; delay++) begin
      a = new_datagram(ALLOW_OPEN);
      void'(push_fragment(a, 5, 1600, 1));
      wait_idle();
      void'(push_fragment(a, 0, 40, 1));
      while (!model.datagrams[a].by_offset.exists(0)) step();
      taken = model.datagrams[a].by_offset[0].accept_edge;
      while (edge_count < taken + delay - 1) step();
      apply_reset(1);
      if (reset_low_edge != taken + delay)
        model.fail($sformatf("reset reader: reset at edge %0d, meant for %0d", reset_low_edge, taken + delay));
      wait_out_of_reset();
      read_counters();
      wait_idle();
    end
    page_leak_check();
    end_run();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":             run_workload();
      "order":                run_order();
      "backpressure":         run_backpressure();
      "splice":               run_splice();
      "pages":                run_pages();
      "timeout":              run_timeout();
      "errors":               run_errors();
      "commands":             run_commands();
      "reset":                run_reset();
      "contexts":             run_contexts();
      "random":               run_random();
      "page_wait":            run_page_wait();
      "single_fragment_rate": run_single_fragment_rate();
      "marker_stream":        run_marker_stream();
      "reset_reader":         run_reset_reader();
      default:                model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n           = 1'b0;
    reset_hold      = 6;
    scan_en         = 1'b0;
    scan_in         = 8'h00;
    out_ready       = 1'b1;
    in_valid        = 1'b0;
    in_data         = '0;
    in_sop          = 1'b0;
    in_eop          = 1'b0;
    in_empty        = '0;
    in_kind         = '0;
    in_key          = '0;
    in_offset       = '0;
    in_mf           = 1'b0;
    in_length       = '0;
    in_tstamp       = '0;
    edge_count      = 0;
    judging         = 0;
    reset_active    = 0;
    reset_low_edge  = -1;
    reset_high_edge = -1;
    west_beats      = 0;
    east_data_beats = 0;
    last_west_edge  = 0;
    last_east_edge  = 0;
    east_waiting    = 0;
    offered_real    = 0;
    gap_percent     = 0;
    junk_percent    = 0;
    ready_mode      = READY_HIGH;
    ready_percent   = 100;
    ready_low_until = 0;
    next_datagram   = 1;
    next_serial     = 1;
    finished        = 0;
    model           = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace=%d", model.trace_id));
    if (!$value$plusargs("watch_from=%d", watch_from)) watch_from = -1;
    if (!$value$plusargs("watch_to=%d", watch_to)) watch_to = -1;
    rng = mix32(seed ^ 32'h2545f491) | 32'h1;
    foreach (test_name[i]) rng = mix32(rng ^ test_name[i]) | 32'h1;

    // +then=NAME runs a second test after the first
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      test_name = {test_name, " then ", then_name};
      run_test(then_name);
    end
    finish_now();
  end

endmodule
