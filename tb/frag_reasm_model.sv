// ============================================================================
// frag_reasm_model.sv : transaction-level reference model and scoreboard
// ============================================================================

package frag_reasm_model_pkg;

  // ==========================================================================
  // Sizes, codes and register map
  // ==========================================================================

  localparam int SLOTS          = 4;
  localparam int PAGES          = 96;
  localparam int PAGE_BEATS     = 16;
  localparam int CUT_LATENCY    = 6;

  localparam int KIND_FRAGMENT  = 0;
  localparam int KIND_WRITE     = 1;
  localparam int KIND_READ      = 2;
  localparam int KIND_RESERVED  = 3;

  localparam int OUT_DATA       = 0;
  localparam int OUT_MARKER     = 1;
  localparam int OUT_REPORT     = 2;
  localparam int OUT_ACK        = 3;

  localparam int REASON_TIMEOUT  = 1;
  localparam int REASON_RESOURCE = 2;
  localparam int REASON_LENGTH   = 3;
  localparam int REASON_RECOVERY = 4;

  localparam int ADDR_TICK_CYCLES   = 8'h00;
  localparam int ADDR_TIMEOUT_TICKS = 8'h01;
  localparam int ADDR_CONTEXTS      = 8'h02;
  localparam int ADDR_COUNTERS      = 8'h10;
  localparam int COUNTERS           = 10;

  localparam int CNT_ACCEPTED       = 0;
  localparam int CNT_CUT            = 1;
  localparam int CNT_STORED         = 2;
  localparam int CNT_DUP            = 3;
  localparam int CNT_MALFORMED      = 4;
  localparam int CNT_NO_RESOURCE    = 5;
  localparam int CNT_FRAMING        = 6;
  localparam int CNT_DONE           = 7;
  localparam int CNT_ABORT_TIMEOUT  = 8;
  localparam int CNT_ABORT_ERROR    = 9;

  localparam int TICK_RESET         = 9999;
  localparam int TIMEOUT_RESET      = 100;

  // outcomes a datagram may end with
  localparam int ALLOW_COMPLETE  = 1 << 0;
  localparam int ALLOW_TIMEOUT   = 1 << REASON_TIMEOUT;
  localparam int ALLOW_RESOURCE  = 1 << REASON_RESOURCE;
  localparam int ALLOW_LENGTH    = 1 << REASON_LENGTH;
  localparam int ALLOW_RECOVERY  = 1 << REASON_RECOVERY;
  localparam int ALLOW_OPEN      = 1 << 5;

  // datagram states
  localparam int D_IDLE     = 0;
  localparam int D_LIVE     = 1;
  localparam int D_ABORTING = 2;
  localparam int D_ENDED    = 3;

  // fragment fates
  localparam int F_CHAIN    = 0;
  localparam int F_GAP      = 1;
  localparam int F_STALE    = 2;
  localparam int F_AMBIG    = 3;
  localparam int F_DROPPED  = 4;

  // ingress states
  localparam int IN_IDLE    = 0;
  localparam int IN_FRAG    = 1;
  localparam int IN_DISCARD = 2;

  // ==========================================================================
  // Port beats
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   empty;
    logic [1:0]   kind;
    logic [87:0]  key;
    logic [12:0]  offset;
    logic         mf;
    logic [15:0]  length;
    logic [31:0]  tstamp;
    int           datagram;
    int           gap;
  } west_beat_t;

  typedef struct {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   empty;
    logic [1:0]   kind;
    logic [6:0]   ctx;
    logic         sod;
    logic         eod;
    logic [12:0]  offset;
    logic [31:0]  tstamp;
  } east_beat_t;

  typedef struct {
    int     kind;
    int     addr;
    longint low;
    longint high;
    longint accept_edge;
    int     beats_after;
    int     fragments_after;
    longint accepted_seen;
  } response_t;

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [87:0] key_of(int id);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = mix32(id * 3 + 32'h1001);
    b = mix32(id * 3 + 32'h2002);
    c = mix32(id * 3 + 32'h3003);
    return {a, b, c[23:0]};
  endfunction

  function automatic logic [31:0] tstamp_of(int serial);
    return mix32(serial ^ 32'h5bd1e995);
  endfunction

  function automatic logic [127:0] payload(int serial, int beat);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    w0 = mix32(serial * 32'h9e3779b9 + beat);
    w1 = mix32(w0 ^ 32'h0badf00d);
    w2 = mix32(w1 ^ 32'h5eed1234);
    w3 = mix32(w2 ^ 32'hc0ffee00);
    return {w3, w2, w1, w0};
  endfunction

  function automatic logic [127:0] keep_bytes(logic [127:0] data, int bytes);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < bytes) mask[8*i +: 8] = 8'hff;
    end
    return data & mask;
  endfunction

  function automatic int beats_of(int length);
    if (length <= 16) return 1;
    return (length + 15) / 16;
  endfunction

  function automatic int units_of(int length);
    return (length + 7) / 8;
  endfunction

  function automatic int pages_of(int length);
    return (beats_of(length) + PAGE_BEATS - 1) / PAGE_BEATS;
  endfunction

  function automatic int empty_of(int length);
    return (16 - length % 16) % 16;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef class datagram_record;

  class fragment_record;
    int             serial;
    datagram_record datagram;
    int             offset;
    int             end_offset;
    int             length;
    bit             mf;
    logic [31:0]    tstamp;
    int             beat_total;
    logic [127:0]   beats[$];
    int             pages;
    longint         accept_edge;
    int             fate;
    bit             stored;
    bit             candidate;
    bit             verified;
    bit             in_unsettled;
    bit             settled;
    bit             counted_pages;
    int             out_beats;
    longint         first_out_edge;
    longint         last_out_edge;
    longint         last_in_edge;
    bit             complete_in;
  endclass

  class datagram_record;
    int             id;
    logic [87:0]    key;
    int             allowed;
    int             state;
    int             outcome;
    longint         first_edge;
    longint         abort_edge;
    longint         end_edge;
    int             tag;
    int             delivered_end;
    int             logical_end;
    bit             chain_final;
    int             waiting_low;
    int             waiting_high;
    int             waiting_pages;
    longint         marker_deadline;
    longint         marker_earliest;
    longint         complete_deadline;
    fragment_record by_offset[int];
    fragment_record fragments[$];

    function new(int id_value, logic [87:0] key_value, int allowed_value);
      id                = id_value;
      key               = key_value;
      allowed           = allowed_value;
      state             = D_IDLE;
      outcome           = -1;
      first_edge        = -1;
      abort_edge        = -1;
      end_edge          = -1;
      tag               = -1;
      delivered_end     = 0;
      logical_end       = 0;
      chain_final       = 0;
      waiting_low       = 0;
      waiting_high      = 0;
      waiting_pages     = 0;
      marker_deadline   = -1;
      marker_earliest   = -1;
      complete_deadline = -1;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class frag_reasm_model;

    // configuration registers
    int unsigned    tick_cycles;
    int unsigned    timeout_ticks;
    int             contexts;
    longint         config_edge;
    longint         tick_settle_edge;

    // counter expectations, as ranges where timing decides
    longint         count_low[COUNTERS];
    longint         count_high[COUNTERS];
    longint         last_read[int];

    // ingress framing
    int             ingress_state;
    fragment_record ingress_fragment;
    int             ingress_beats;

    // datagrams and fragments
    datagram_record datagrams[int];
    datagram_record live[int];
    fragment_record by_tstamp[logic [31:0]];
    int             fragment_serial;

    // east side
    datagram_record tag_owner[int];
    bit             unit_open;
    east_beat_t     unit_first;
    fragment_record unit_fragment;
    int             unit_beat;
    response_t      responses[$];
    response_t      recent_responses[$];
    longint         recent_response_edges[$];

    // port history
    longint         now;
    longint         last_idle_edge;
    longint         idle_before_edge;
    longint         last_ready_low_edge;
    fragment_record latency_due[$];
    fragment_record recent_cut[$];

    // outcome statistics
    longint         eod_count;
    longint         marker_count[5];
    longint         fragments_out;
    longint         data_beats_out;
    int             unsettled;
    int             pages_high;
    int             cut_latency;
    longint         cut_measured;

    int             errors;
    int             error_limit;
    int             trace_id;

    function new();
      errors        = 0;
      error_limit   = 20;
      trace_id      = -1;
      now           = 0;
      contexts      = -1;
      cut_latency   = -1;
      cut_measured  = 0;
      fragment_serial = 0;
      clear();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL edge %0d: %s", now, text);
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // A reset voids every datagram in progress, so each one is ended with
    // outcome -2 and its late beats show up as unknown fragments.
    function void clear();
      foreach (datagrams[id]) begin
        if (datagrams[id].state != D_ENDED) begin
          datagrams[id].state   = D_ENDED;
          datagrams[id].outcome = -2;
          datagrams[id].end_edge = now;
        end
      end
      live.delete();
      by_tstamp.delete();
      tag_owner.delete();
      responses.delete();
      recent_responses.delete();
      recent_response_edges.delete();
      latency_due.delete();
      last_read.delete();
      tick_cycles     = TICK_RESET;
      timeout_ticks   = TIMEOUT_RESET;
      config_edge     = now;
      tick_settle_edge = now;
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i]  = 0;
        count_high[i] = 0;
      end
      ingress_state   = IN_IDLE;
      ingress_fragment = null;
      ingress_beats   = 0;
      unit_open       = 0;
      unit_fragment   = null;
      unit_beat       = 0;
      eod_count       = 0;
      for (int i = 0; i < 5; i++) marker_count[i] = 0;
      unsettled       = 0;
      pages_high      = 0;
      last_idle_edge  = now;
      idle_before_edge = now;
      last_ready_low_edge = -1;
      recent_cut.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Datagram declaration
    // ------------------------------------------------------------------------

    function datagram_record declare(int id, logic [87:0] key, int allowed);
      datagram_record d;
      if (datagrams.exists(id)) fail($sformatf("bench declares datagram %0d twice", id));
      d = new(id, key, allowed);
      datagrams[id] = d;
      return d;
    endfunction

    function void allow(int id, int allowed);
      if (datagrams.exists(id)) datagrams[id].allowed = allowed;
    endfunction

    // ------------------------------------------------------------------------
    // Port state, once per rising edge before the transfers
    // ------------------------------------------------------------------------

    function void port_state(logic out_valid, logic out_ready);
      idle_before_edge = last_idle_edge;
      if (out_valid !== 1'b1) last_idle_edge = now;
      if (out_ready !== 1'b1) last_ready_low_edge = now;
    endfunction

    // out_ready has been high at every edge since the last edge with
    // out_valid low, so no east beat has waited since the output was empty
    function bit flow_clean();
      return last_ready_low_edge < last_idle_edge;
    endfunction

    // ------------------------------------------------------------------------
    // Timeout window of a live datagram
    // ------------------------------------------------------------------------

    // One tick right after a write to TICK_CYCLES may still come at the old
    // period, so a context allocated before the new period settles may be
    // one tick early.
    function longint timeout_earliest(datagram_record d);
      int ticks;
      if (timeout_ticks == 0) return -1;
      if (config_edge > d.first_edge) return config_edge;
      ticks = timeout_ticks - 1;
      if (d.first_edge < tick_settle_edge && ticks > 0) ticks--;
      return d.first_edge + longint'(ticks) * longint'(tick_cycles + 1);
    endfunction

    // A context that existed before a configuration write may already be
    // older than the new limit, so it counts from the write.
    function longint timeout_latest(datagram_record d);
      longint start;
      if (timeout_ticks == 0) return -1;
      start = (config_edge > d.first_edge) ? config_edge : d.first_edge;
      if (tick_settle_edge > start) start = tick_settle_edge;
      return start + 4 + longint'(timeout_ticks) * longint'(tick_cycles + 1);
    endfunction

    // latest edge by which a marker of a timeout may still be expected
    function longint timeout_deadline(int id);
      longint latest;
      latest = timeout_latest(datagrams[id]);
      return (latest < 0) ? -1 : latest + 64;
    endfunction

    function bit timeout_possible(datagram_record d, longint at_edge);
      longint earliest;
      if (d.state != D_LIVE) return 0;
      earliest = timeout_earliest(d);
      if (earliest < 0) return 0;
      return at_edge + 16 >= earliest;
    endfunction

    function bit timeout_certain(datagram_record d, longint at_edge);
      longint latest;
      if (d.state != D_LIVE) return 0;
      latest = timeout_latest(d);
      if (latest < 0) return 0;
      return at_edge >= latest + 4;
    endfunction

    // ------------------------------------------------------------------------
    // Quiet: nothing accepted earlier can still compete for the output
    // ------------------------------------------------------------------------

    function bit quiet(longint at_edge);
      if (unsettled != 0) return 0;
      if (!flow_clean()) return 0;
      foreach (live[id]) begin
        if (live[id].state == D_ABORTING) return 0;
        if (timeout_possible(live[id], at_edge)) return 0;
      end
      return 1;
    endfunction

    function int live_count();
      return live.num();
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void count(int index);
      count_low[index]++;
      count_high[index]++;
    endfunction

    function void count_maybe(int index);
      count_high[index]++;
    endfunction

    // ------------------------------------------------------------------------
    // Aborts
    // ------------------------------------------------------------------------

    function void request_abort(datagram_record d, int reason);
      if (d.state != D_LIVE) return;
      if ((d.allowed & (1 << reason)) == 0)
        fail($sformatf("datagram %0d: abort with reason %0d requested, the scenario allows mask 0x%0h", d.id, reason, d.allowed));
      d.state      = D_ABORTING;
      d.abort_edge = now;
      d.allowed    = 1 << reason;
    endfunction

    // ------------------------------------------------------------------------
    // Settling a fragment: it no longer competes for the output
    // ------------------------------------------------------------------------

    function void unsettle(fragment_record f);
      if (f.settled || f.in_unsettled) return;
      f.in_unsettled = 1;
      unsettled++;
    endfunction

    function void settle(fragment_record f);
      if (f.settled) return;
      f.settled = 1;
      if (f.in_unsettled) begin
        f.in_unsettled = 0;
        unsettled--;
      end
      if (f.counted_pages) begin
        pages_high -= f.pages;
        f.counted_pages = 0;
      end
    endfunction

    function void end_datagram(datagram_record d, int outcome);
      d.state    = D_ENDED;
      d.outcome  = outcome;
      d.end_edge = now;
      if (d.tag >= 0 && tag_owner.exists(d.tag) && tag_owner[d.tag] == d) tag_owner.delete(d.tag);
      foreach (d.fragments[i]) settle(d.fragments[i]);
      if (live.exists(d.id)) live.delete(d.id);
      if (outcome == 0) begin
        if ((d.allowed & ALLOW_COMPLETE) == 0)
          fail($sformatf("datagram %0d completed, but the scenario expects abort mask 0x%0h", d.id, d.allowed));
      end else if (outcome > 0) begin
        if ((d.allowed & (1 << outcome)) == 0)
          fail($sformatf("datagram %0d (allocated at edge %0d) aborted with reason %0d, allowed outcome mask 0x%0h", d.id, d.first_edge, outcome, d.allowed));
        if (outcome == REASON_TIMEOUT) begin
          longint earliest;
          earliest = timeout_earliest(d);
          if (timeout_ticks == 0 && config_edge <= d.first_edge)
            fail($sformatf("datagram %0d timed out with TIMEOUT_TICKS 0", d.id));
          else if (earliest >= 0 && now < earliest)
            fail($sformatf("datagram %0d timed out at edge %0d, earliest allowed %0d (allocated at %0d)",
                           d.id, now, earliest, d.first_edge));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // West side: every accepted beat, in order
    // ------------------------------------------------------------------------

    function void west_beat(west_beat_t b);
      west_unit(b);
      widen_responses();
    endfunction

    // Counts kept at the west port may already include what was taken behind
    // a command before it reached the decision stage: up to three fragments,
    // or four beats for framing faults.
    function void widen_responses();
      foreach (responses[i]) begin
        if (responses[i].accept_edge < now) begin
          if (responses[i].addr == ADDR_COUNTERS + CNT_ACCEPTED && responses[i].fragments_after < 3)
            responses[i].high = count_high[CNT_ACCEPTED];
          if (responses[i].addr == ADDR_COUNTERS + CNT_FRAMING && responses[i].beats_after < 4)
            responses[i].high = count_high[CNT_FRAMING];
          responses[i].beats_after++;
          if (count_high[CNT_ACCEPTED] != responses[i].accepted_seen) begin
            responses[i].accepted_seen = count_high[CNT_ACCEPTED];
            responses[i].fragments_after++;
          end
        end
      end
    endfunction

    function void west_unit(west_beat_t b);
      case (ingress_state)
        IN_IDLE: begin
          if (b.sop !== 1'b1) begin
            count(CNT_FRAMING);
            return;
          end
          case (int'(b.kind))
            KIND_FRAGMENT: start_fragment(b);
            KIND_WRITE, KIND_READ: begin
              command(b);
              if (b.eop !== 1'b1) begin
                count(CNT_FRAMING);
                ingress_state = IN_DISCARD;
              end
            end
            default: begin
              count(CNT_FRAMING);
              if (b.eop !== 1'b1) ingress_state = IN_DISCARD;
            end
          endcase
        end
        IN_FRAG: begin
          fragment_record f;
          f = ingress_fragment;
          ingress_beats++;
          f.beats.push_back(b.data);
          f.last_in_edge = now;
          if (ingress_beats == f.beat_total) begin
            ingress_state = IN_IDLE;
            f.complete_in = 1;
            if (b.eop !== 1'b1) begin
              count(CNT_FRAMING);
              ingress_state = IN_DISCARD;
            end else if (f.length != 0 && int'(b.empty) != empty_of(f.length)) begin
              count(CNT_FRAMING);
            end
          end else if (b.eop === 1'b1) begin
            pad(f);
            count(CNT_FRAMING);
            ingress_state = IN_IDLE;
          end
        end
        IN_DISCARD: begin
          if (b.eop === 1'b1) ingress_state = IN_IDLE;
        end
        default: ingress_state = IN_IDLE;
      endcase
    endfunction

    function void pad(fragment_record f);
      while (f.beats.size() < f.beat_total) f.beats.push_back('0);
      f.complete_in = 1;
    endfunction

    function void start_fragment(west_beat_t b);
      fragment_record f;
      datagram_record d;
      f = new();
      f.serial         = fragment_serial++;
      f.offset         = int'(b.offset);
      f.length         = int'(b.length);
      f.mf             = b.mf;
      f.tstamp         = b.tstamp;
      f.end_offset     = f.offset + units_of(f.length);
      f.beat_total     = beats_of(f.length);
      f.pages          = pages_of(f.length);
      f.accept_edge    = now;
      f.first_out_edge = -1;
      f.last_out_edge  = -1;
      f.last_in_edge   = now;
      f.beats.push_back(b.data);
      count(CNT_ACCEPTED);
      if (!datagrams.exists(b.datagram)) begin
        fail($sformatf("bench sent a fragment of undeclared datagram %0d", b.datagram));
        d = declare(b.datagram, b.key, ALLOW_COMPLETE | ALLOW_OPEN);
      end
      d = datagrams[b.datagram];
      f.datagram = d;
      if (d.key !== b.key) fail($sformatf("bench sent datagram %0d with a foreign key", d.id));
      if (by_tstamp.exists(b.tstamp)) fail($sformatf("bench reused time stamp %08h", b.tstamp));
      by_tstamp[b.tstamp] = f;
      if (f.beat_total == 1) begin
        f.complete_in = 1;
        if (b.eop !== 1'b1) begin
          count(CNT_FRAMING);
          ingress_state = IN_DISCARD;
        end else begin
          ingress_state = IN_IDLE;
          if (f.length != 0 && int'(b.empty) != empty_of(f.length)) count(CNT_FRAMING);
        end
      end else if (b.eop === 1'b1) begin
        pad(f);
        count(CNT_FRAMING);
        ingress_state = IN_IDLE;
      end else begin
        ingress_fragment = f;
        ingress_beats    = 1;
        ingress_state    = IN_FRAG;
      end
      decide(f);
    endfunction

    // ------------------------------------------------------------------------
    // Admission decision, in first-beat order (the order of the M2 stage)
    // ------------------------------------------------------------------------

    function void trace(datagram_record d, string text);
      if (d != null && d.id == trace_id) $display("trace edge %0d datagram %0d: %s", now, d.id, text);
    endfunction

    function void drop(fragment_record f, int index);
      trace(f.datagram, $sformatf("offset %0d length %0d dropped (counter %0d)", f.offset, f.length, index));
      f.fate    = F_DROPPED;
      f.settled = 1;
      count(index);
    endfunction

    function void decide(fragment_record f);
      datagram_record d;
      bit             malformed;
      bit             in_order;
      bit             was_quiet;
      d = f.datagram;
      was_quiet = quiet(now);
      d.fragments.push_back(f);
      trace(d, $sformatf("offset %0d length %0d mf %0d accepted, state %0d, expected by chain %0d, quiet %0d",
                         f.offset, f.length, f.mf, d.state, d.logical_end, was_quiet));

      // timeout already requested
      if (d.state == D_LIVE && timeout_certain(d, now)) begin
        if ((d.allowed & ALLOW_TIMEOUT) == 0)
          fail($sformatf("datagram %0d must have timed out before fragment at offset %0d", d.id, f.offset));
        request_abort(d, REASON_TIMEOUT);
      end

      // length rule
      malformed = (f.length == 0) || (f.offset * 8 + f.length > 65535) || (f.mf && (f.length % 8 != 0));
      if (malformed) begin
        drop(f, CNT_MALFORMED);
        if (d.state == D_LIVE) request_abort(d, REASON_LENGTH);
        return;
      end

      // context lookup
      if (d.state == D_ENDED) begin
        fail($sformatf("bench sent a fragment of ended datagram %0d", d.id));
        drop(f, CNT_NO_RESOURCE);
        return;
      end
      if (d.state == D_ABORTING) begin
        if (!abort_held(d))
          fail($sformatf("datagram %0d: fragment sent while its abort may already be carried out", d.id));
        drop(f, CNT_NO_RESOURCE);
        return;
      end
      if (d.state == D_IDLE) begin
        if (contexts > 0 && live_count() >= contexts) begin
          if (live_settled_count() < contexts)
            fail($sformatf("datagram %0d: allocation depends on timing (table nearly full)", d.id));
          drop(f, CNT_NO_RESOURCE);
          return;
        end
        d.state      = D_LIVE;
        d.first_edge = now;
        live[d.id]   = d;
      end

      // duplicates and overlaps
      if (d.chain_final) fail($sformatf("bench sent datagram %0d a fragment after its last one", d.id));
      if (d.by_offset.exists(f.offset)) begin
        drop(f, CNT_DUP);
        return;
      end
      if (f.offset < d.logical_end) begin
        fragment_record holder;
        holder = chain_holder(d, f.offset);
        if (holder == null || holder.verified || holder.first_out_edge >= 0) begin
          drop(f, CNT_DUP);
          return;
        end
        // Whether the covering fragment has left decides between a duplicate
        // and a stale slot, so both stay open.
        f.fate = F_AMBIG;
        f.counted_pages = 1;
        pages_high += f.pages;
        count_maybe(CNT_DUP);
        count_maybe(CNT_STORED);
        d.waiting_high++;
        return;
      end

      // at the expected offset of the chain
      if (f.offset == d.logical_end) begin
        fragment_record previous;
        f.fate = F_CHAIN;
        previous = chain_before(d, f.offset);
        in_order = (f.offset == 0) ||
                   (previous != null && (previous.candidate || previous.out_beats == previous.beat_total));
        d.by_offset[f.offset] = f;
        f.counted_pages = 1;
        pages_high += f.pages;
        count_maybe(CNT_CUT);
        count_maybe(CNT_STORED);
        f.candidate = was_quiet && in_order;
        if (f.candidate) begin
          latency_due.push_back(f);
        end else begin
          f.in_unsettled = 1;
          unsettled++;
        end
        extend_chain(d);
        return;
      end

      // beyond a gap: stored when a slot and pages are there
      if (f.pages > PAGES) begin
        drop(f, CNT_NO_RESOURCE);
        request_abort(d, REASON_RESOURCE);
        return;
      end
      if (d.waiting_low >= SLOTS) begin
        drop(f, CNT_NO_RESOURCE);
        request_abort(d, REASON_RESOURCE);
        return;
      end
      if (d.waiting_high >= SLOTS) fail($sformatf("datagram %0d: slot outcome depends on timing", d.id));
      // Short of pages, the fragment waits while pages can still come back;
      // it is stored once enough are free, and dropped when none can come.
      // The fragments right behind it may reserve pages first, so a scenario
      // must leave room for them too.
      if (pages_high + f.pages > PAGES) begin
        if (pages_certain() + f.pages > PAGES && unsettled == 0) begin
          datagram_record oldest;
          drop(f, CNT_NO_RESOURCE);
          oldest = oldest_holder(d);
          request_abort(d, REASON_RESOURCE);
          if (oldest != null) request_abort(oldest, REASON_RECOVERY);
          return;
        end
        if (!(pages_returning() && pages_waiting() + f.pages <= PAGES))
          fail($sformatf("datagram %0d: page outcome depends on timing (%0d pages may be held)", d.id, pages_high));
      end
      f.fate   = F_GAP;
      f.stored = 1;
      f.counted_pages = 1;
      pages_high += f.pages;
      d.by_offset[f.offset] = f;
      d.waiting_low++;
      d.waiting_high++;
      d.waiting_pages += f.pages;
      count(CNT_STORED);
    endfunction

    // The chain leaves in offset order.  A stored gap fragment that the chain
    // reaches becomes splice work, and one that it skips becomes a stale slot.
    function void extend_chain(datagram_record d);
      fragment_record f;
      f = d.by_offset[d.logical_end];
      d.logical_end = f.end_offset;
      if (!f.mf) d.chain_final = 1;
      while (!d.chain_final && d.by_offset.exists(d.logical_end)) begin
        f = d.by_offset[d.logical_end];
        if (f.fate != F_GAP) break;
        f.fate = F_CHAIN;
        d.waiting_low--;
        d.waiting_high--;
        d.waiting_pages -= f.pages;
        f.in_unsettled = 1;
        unsettled++;
        d.logical_end = f.end_offset;
        if (!f.mf) d.chain_final = 1;
      end
      foreach (d.by_offset[o]) begin
        if (d.by_offset[o].fate == F_GAP && (d.chain_final || o < d.logical_end)) d.by_offset[o].fate = F_STALE;
      end
    endfunction

    function fragment_record chain_holder(datagram_record d, int offset);
      int o;
      o = 0;
      while (d.by_offset.exists(o) && o < d.logical_end) begin
        fragment_record f;
        f = d.by_offset[o];
        if (f.fate != F_CHAIN) return null;
        if (offset >= f.offset && offset < f.end_offset) return f;
        o = f.end_offset;
      end
      return null;
    endfunction

    function fragment_record chain_before(datagram_record d, int offset);
      int o;
      o = 0;
      while (d.by_offset.exists(o)) begin
        fragment_record f;
        f = d.by_offset[o];
        if (f.fate != F_CHAIN) return null;
        if (f.end_offset == offset) return f;
        if (f.end_offset > offset) return null;
        o = f.end_offset;
      end
      return null;
    endfunction

    // the reader still holds a stored fragment of this datagram, so an abort
    // cannot have been carried out yet
    function bit abort_held(datagram_record d);
      foreach (d.fragments[i]) begin
        fragment_record f;
        f = d.fragments[i];
        if (f.stored && f.out_beats > 0 && f.beat_total - f.out_beats > 24) return 1;
      end
      return 0;
    endfunction

    function int live_settled_count();
      int n;
      n = 0;
      foreach (live[id]) begin
        if (live[id].state == D_LIVE && !live[id].chain_final && !timeout_possible(live[id], now)) n++;
      end
      return n;
    endfunction

    function int pages_certain();
      int n;
      n = 0;
      foreach (live[id]) begin
        if (live[id].state == D_LIVE && !live[id].chain_final && !timeout_possible(live[id], now))
          n += live[id].waiting_pages;
      end
      return n;
    endfunction

    // Pages that stay held while their datagrams wait for a missing
    // fragment. An aborting or completed datagram gives its pages back.
    function int pages_waiting();
      int n;
      n = 0;
      foreach (live[id]) begin
        datagram_record d;
        d = live[id];
        if (d.state != D_LIVE || d.chain_final) continue;
        foreach (d.fragments[i]) begin
          fragment_record f;
          f = d.fragments[i];
          if ((f.fate == F_GAP || f.fate == F_STALE || f.fate == F_AMBIG) && f.counted_pages) n += f.pages;
        end
      end
      return n;
    endfunction

    // Pages can still come back. A fragment in order holds no pages when it
    // was cut through, and is otherwise stored at its expected offset, so it
    // is ready, queued or being read, also while it is still being written.
    // An aborting or completed datagram releases what it has stored.
    function bit pages_returning();
      foreach (live[id]) begin
        datagram_record d;
        bit             ending;
        d = live[id];
        ending = (d.state == D_ABORTING) || d.chain_final;
        foreach (d.fragments[i]) begin
          fragment_record f;
          f = d.fragments[i];
          if (!f.counted_pages) continue;
          if (f.fate == F_CHAIN) return 1;
          if (ending && (f.fate == F_GAP || f.fate == F_STALE || f.fate == F_AMBIG)) return 1;
        end
      end
      return 0;
    endfunction

    function datagram_record oldest_holder(datagram_record own);
      datagram_record best;
      best = null;
      foreach (live[id]) begin
        if (live[id] != own && live[id].state == D_LIVE && live[id].waiting_pages > 0) begin
          if (best == null || live[id].first_edge < best.first_edge) best = live[id];
        end
      end
      return best;
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    function void command(west_beat_t b);
      response_t r;
      int        addr;
      logic [31:0] value;
      addr  = int'(b.data[7:0]);
      value = b.data[63:32];
      r.kind = (int'(b.kind) == KIND_WRITE) ? OUT_ACK : OUT_REPORT;
      r.addr = addr;
      r.accept_edge = now;
      r.beats_after = 0;
      r.fragments_after = 0;
      r.accepted_seen = count_high[CNT_ACCEPTED];
      if (int'(b.kind) == KIND_WRITE) begin
        if (addr == ADDR_TICK_CYCLES) begin
          // the old period may still run once before the new one applies
          tick_settle_edge = now + 2 + ((tick_cycles > value[15:0]) ? tick_cycles : value[15:0]);
          tick_cycles = value[15:0];
          config_edge = now;
        end else if (addr == ADDR_TIMEOUT_TICKS) begin
          timeout_ticks = value[7:0];
          config_edge = now;
        end
      end
      range_of(addr, r.low, r.high);
      responses.push_back(r);
    endfunction

    function void range_of(int addr, output longint low, output longint high);
      low  = 0;
      high = 0;
      if (addr == ADDR_TICK_CYCLES) begin
        low  = tick_cycles;
        high = tick_cycles;
      end else if (addr == ADDR_TIMEOUT_TICKS) begin
        low  = timeout_ticks;
        high = timeout_ticks;
      end else if (addr == ADDR_CONTEXTS) begin
        low  = (contexts > 0) ? contexts : 32;
        high = (contexts > 0) ? contexts : 72;
      end else if (addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + COUNTERS) begin
        int index;
        index = addr - ADDR_COUNTERS;
        if (index == CNT_DONE) begin
          low  = eod_count;
          high = eod_count + pending_completions();
        end else if (index == CNT_ABORT_TIMEOUT) begin
          low  = marker_count[REASON_TIMEOUT];
          high = low + pending_aborts(1 << REASON_TIMEOUT);
        end else if (index == CNT_ABORT_ERROR) begin
          low  = marker_count[REASON_RESOURCE] + marker_count[REASON_LENGTH] + marker_count[REASON_RECOVERY];
          high = low + pending_aborts(ALLOW_RESOURCE | ALLOW_LENGTH | ALLOW_RECOVERY);
        end else begin
          low  = count_low[index];
          high = count_high[index];
        end
      end
    endfunction

    function int pending_completions();
      int n;
      n = 0;
      foreach (live[id]) if (live[id].chain_final && (live[id].allowed & ALLOW_COMPLETE)) n++;
      return n;
    endfunction

    function int pending_aborts(int mask);
      int n;
      n = 0;
      foreach (live[id]) if ((live[id].allowed & mask) != 0) n++;
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // East side: every transferred beat, in order
    // ------------------------------------------------------------------------

    function void east_beat(east_beat_t b);
      if (b.sop === 1'b1) begin
        if (unit_open) fail($sformatf("out_sop inside an open unit of kind %0d (unit cut short)", unit_first.kind));
        unit_open     = 1;
        unit_first    = b;
        unit_beat     = 0;
        unit_fragment = null;
        case (int'(b.kind))
          OUT_DATA:   fragment_start(b);
          OUT_MARKER: marker(b);
          default:    response(b);
        endcase
      end else begin
        if (!unit_open) begin
          fail("east beat without out_sop outside a unit");
          return;
        end
        if (b.kind !== unit_first.kind || b.ctx !== unit_first.ctx || b.offset !== unit_first.offset ||
            b.tstamp !== unit_first.tstamp || b.sod !== unit_first.sod || b.eod !== unit_first.eod)
          fail($sformatf("east sideband changed inside a unit (ctx %0d offset %0d)", unit_first.ctx, unit_first.offset));
      end
      if (int'(unit_first.kind) == OUT_DATA) fragment_beat(b);
      else if (b.eop !== 1'b1) fail($sformatf("east unit of kind %0d longer than one beat", unit_first.kind));
      unit_beat++;
      if (b.eop === 1'b1) unit_open = 0;
    endfunction

    function void fragment_start(east_beat_t b);
      fragment_record f;
      datagram_record d;
      datagram_record owner;
      int             ctx;
      if (!by_tstamp.exists(b.tstamp)) begin
        fail($sformatf("fragment with unknown out_tstamp %08h on ctx %0d offset %0d", b.tstamp, b.ctx, b.offset));
        return;
      end
      f   = by_tstamp[b.tstamp];
      d   = f.datagram;
      ctx = int'(b.ctx);
      if (contexts > 0 && ctx >= contexts) fail($sformatf("out_ctx %0d is beyond the %0d contexts", ctx, contexts));
      unit_fragment = f;
      if (f.first_out_edge >= 0) fail($sformatf("datagram %0d fragment at offset %0d delivered twice", d.id, f.offset));
      if (f.fate == F_DROPPED) fail($sformatf("datagram %0d fragment at offset %0d should have been dropped", d.id, f.offset));
      if (d.state == D_ENDED) fail($sformatf("datagram %0d delivers offset %0d after its end", d.id, f.offset));
      f.first_out_edge = now;
      fragments_out++;
      trace(d, $sformatf("offset %0d out on ctx %0d, %0d edges after acceptance", f.offset, b.ctx, now - f.accept_edge));

      // context tag
      owner = tag_owner.exists(ctx) ? tag_owner[ctx] : null;
      if (owner == null) begin
        if (d.tag >= 0 && tag_owner.exists(d.tag) && tag_owner[d.tag] == d)
          fail($sformatf("datagram %0d moved from ctx %0d to ctx %0d", d.id, d.tag, ctx));
        tag_owner[ctx] = d;
        d.tag = ctx;
      end else if (owner != d) begin
        fail($sformatf("ctx %0d carries datagram %0d, then datagram %0d before an end marker", ctx, owner.id, d.id));
        tag_owner[ctx] = d;
        d.tag = ctx;
      end

      // order and sideband
      if (f.offset != d.delivered_end)
        fail($sformatf("datagram %0d: offset %0d delivered where %0d is next", d.id, f.offset, d.delivered_end));
      if (int'(b.offset) != f.offset) fail($sformatf("datagram %0d: out_offset %0d for offset %0d", d.id, b.offset, f.offset));
      if (b.sod !== (f.offset == 0)) fail($sformatf("datagram %0d offset %0d: out_sod %b", d.id, f.offset, b.sod));
      if (b.eod !== !f.mf) fail($sformatf("datagram %0d offset %0d mf %0d: out_eod %b", d.id, f.offset, f.mf, b.eod));

      // latency
      if (now - f.accept_edge < CUT_LATENCY)
        fail($sformatf("datagram %0d offset %0d left after %0d edges, fewer than the pipeline's %0d",
                       d.id, f.offset, now - f.accept_edge, CUT_LATENCY));
    endfunction

    function void fragment_beat(east_beat_t b);
      fragment_record f;
      int             i;
      f = unit_fragment;
      if (f == null) return;
      i = f.out_beats;
      if (i >= f.beat_total) begin
        fail($sformatf("datagram %0d offset %0d: more than %0d beats", f.datagram.id, f.offset, f.beat_total));
        return;
      end
      if (i >= f.beats.size()) fail($sformatf("datagram %0d offset %0d: beat %0d out before it came in", f.datagram.id, f.offset, i));
      else if (b.data !== f.beats[i])
        fail($sformatf("datagram %0d offset %0d beat %0d: data %032h, sent %032h", f.datagram.id, f.offset, i, b.data, f.beats[i]));
      if (b.sop !== (i == 0)) fail($sformatf("datagram %0d offset %0d beat %0d: out_sop %b", f.datagram.id, f.offset, i, b.sop));
      if (b.eop !== (i == f.beat_total - 1))
        fail($sformatf("datagram %0d offset %0d beat %0d of %0d: out_eop %b", f.datagram.id, f.offset, i, f.beat_total, b.eop));
      if (int'(b.empty) != ((i == f.beat_total - 1) ? empty_of(f.length) : 0))
        fail($sformatf("datagram %0d offset %0d beat %0d: out_empty %0d, length %0d", f.datagram.id, f.offset, i, b.empty, f.length));
      f.out_beats++;
      data_beats_out++;
      if (b.eop === 1'b1 || f.out_beats == f.beat_total) begin
        datagram_record d;
        d = f.datagram;
        f.last_out_edge = now;
        if (f.out_beats != f.beat_total) return;
        d.delivered_end = f.end_offset;
        settle(f);
        if (b.eod === 1'b1) begin
          eod_count++;
          end_datagram(d, 0);
        end
      end
    endfunction

    function void marker(east_beat_t b);
      datagram_record d;
      int             ctx;
      int             reason;
      ctx    = int'(b.ctx);
      reason = int'(b.data[3:0]);
      if (b.eop !== 1'b1 || int'(b.empty) != 0 || b.sod !== 1'b0 || b.eod !== 1'b0 || b.tstamp !== 32'd0 || b.data[127:4] !== '0)
        fail($sformatf("abort marker on ctx %0d is malformed (eop %b empty %0d sod %b eod %b tstamp %08h data %032h)",
                       ctx, b.eop, b.empty, b.sod, b.eod, b.tstamp, b.data));
      if (reason < 1 || reason > 4) begin
        fail($sformatf("abort marker on ctx %0d with reason %0d", ctx, reason));
        return;
      end
      marker_count[reason]++;
      if (contexts > 0 && ctx >= contexts) fail($sformatf("marker out_ctx %0d is beyond the %0d contexts", ctx, contexts));
      d = tag_owner.exists(ctx) ? tag_owner[ctx] : null;
      if (d == null) d = marker_candidate(reason);
      if (d == null) begin
        fail($sformatf("abort marker (reason %0d, offset %0d) on ctx %0d matches no open datagram", reason, b.offset, ctx));
        return;
      end
      if (int'(b.offset) != d.delivered_end)
        fail($sformatf("datagram %0d abort marker offset %0d, delivered up to %0d", d.id, b.offset, d.delivered_end));
      if (d.marker_earliest >= 0 && now <= d.marker_earliest)
        fail($sformatf("datagram %0d abort marker at edge %0d, before its open fragment ended at %0d", d.id, now, d.marker_earliest));
      if (d.marker_deadline >= 0 && now > d.marker_deadline)
        fail($sformatf("datagram %0d abort marker at edge %0d, due by %0d", d.id, now, d.marker_deadline));
      d.tag = ctx;
      trace(d, $sformatf("marker reason %0d offset %0d on ctx %0d", reason, b.offset, ctx));
      end_datagram(d, reason);
    endfunction

    // A marker on a tag with no delivered data belongs to a datagram that
    // delivered nothing; the oldest one that may end that way is taken. One
    // that still owes fragments of its chain comes last, because a fragment
    // decided before the abort request normally leaves ahead of the marker.
    function datagram_record marker_candidate(int reason);
      datagram_record best;
      datagram_record owing;
      best  = null;
      owing = null;
      foreach (live[id]) begin
        datagram_record d;
        bit             bound;
        d = live[id];
        bound = d.tag >= 0 && tag_owner.exists(d.tag) && tag_owner[d.tag] == d;
        if (!bound && (d.allowed & (1 << reason)) != 0) begin
          if (owes_chain(d)) begin
            if (owing == null || d.first_edge < owing.first_edge) owing = d;
          end else if (best == null || d.first_edge < best.first_edge) begin
            best = d;
          end
        end
      end
      return (best != null) ? best : owing;
    endfunction

    function bit owes_chain(datagram_record d);
      foreach (d.fragments[i]) begin
        if (d.fragments[i].fate == F_CHAIN && !d.fragments[i].settled) return 1;
      end
      return 0;
    endfunction

    function void response(east_beat_t b);
      response_t r;
      longint    value;
      if (b.eop !== 1'b1 || int'(b.empty) != 0 || b.ctx !== 7'd0 || b.sod !== 1'b0 || b.eod !== 1'b0 ||
          b.offset !== 13'd0 || b.tstamp !== 32'd0 || b.data[31:8] !== '0 || b.data[127:64] !== '0)
        fail($sformatf("response of kind %0d is malformed (eop %b empty %0d ctx %0d sod %b eod %b offset %0d tstamp %08h data %032h)",
                       b.kind, b.eop, b.empty, b.ctx, b.sod, b.eod, b.offset, b.tstamp, b.data));
      if (responses.size() == 0) begin
        fail($sformatf("response of kind %0d for address %02h that no command asked for", b.kind, b.data[7:0]));
        return;
      end
      r = responses.pop_front();
      foreach (recent_cut[i]) begin
        if (recent_cut[i].accept_edge < r.accept_edge && recent_cut[i].first_out_edge > now)
          fail($sformatf("response to the command accepted at edge %0d overtook a cut-through fragment accepted at edge %0d",
                         r.accept_edge, recent_cut[i].accept_edge));
        if (recent_cut[i].accept_edge > r.accept_edge && recent_cut[i].first_out_edge < now)
          fail($sformatf("cut-through fragment accepted at edge %0d left before the response to the command accepted at edge %0d",
                         recent_cut[i].accept_edge, r.accept_edge));
      end
      recent_responses.push_back(r);
      recent_response_edges.push_back(now);
      if (recent_responses.size() > 64) begin
        void'(recent_responses.pop_front());
        void'(recent_response_edges.pop_front());
      end
      if (int'(b.kind) != r.kind || int'(b.data[7:0]) != r.addr) begin
        fail($sformatf("response kind %0d address %02h, expected kind %0d address %02h", b.kind, b.data[7:0], r.kind, r.addr));
        return;
      end
      value = longint'(b.data[63:32]);
      if (r.addr == ADDR_CONTEXTS && contexts < 0 && value >= 32 && value <= 72) contexts = int'(value);
      if (value < r.low || value > r.high) begin
        if (r.low == r.high)
          fail($sformatf("register %02h reads %0d, expected %0d", r.addr, value, r.low));
        else
          fail($sformatf("register %02h reads %0d, expected %0d to %0d", r.addr, value, r.low, r.high));
      end
      last_read[r.addr] = value;
    endfunction

    // ------------------------------------------------------------------------
    // End of every edge: latency of cut-through fragments
    // ------------------------------------------------------------------------

    // A fragment is checked as cut through without contention when
    //  - the model proves it is cut through: its offset is the expected offset
    //    of its context by construction (offset 0, or its predecessor was cut
    //    through or has left in full), and when its first beat was accepted
    //    every earlier fragment had been cut through, had left in full, was
    //    waiting for a missing fragment or was dropped, no abort was pending
    //    or could fall due, and out_ready had been high since the output was
    //    last empty, so nothing waited in the output FIFO;
    //  - out_valid was low at some edge t no later than six edges after its
    //    acceptance less one, and out_ready was high at every edge from t to
    //    six edges after its acceptance.
    // Its first beat must then leave exactly six edges after it came in.
    // A fragment that misses either condition must take at least six edges.
    function void edge_end();
      while (latency_due.size() > 0 && latency_due[0].accept_edge + CUT_LATENCY <= now) begin
        fragment_record f;
        f = latency_due.pop_front();
        if (last_ready_low_edge >= idle_before_edge) begin
          unsettle(f);
          continue;
        end
        if (f.first_out_edge != f.accept_edge + CUT_LATENCY) begin
          if (f.first_out_edge < 0)
            fail($sformatf("datagram %0d offset %0d: cut-through fragment without contention not out %0d edges after acceptance",
                           f.datagram.id, f.offset, CUT_LATENCY));
          else
            fail($sformatf("datagram %0d offset %0d: cut-through latency %0d edges, expected %0d",
                           f.datagram.id, f.offset, f.first_out_edge - f.accept_edge, CUT_LATENCY));
          unsettle(f);
          continue;
        end
        foreach (recent_responses[i]) begin
          if (recent_responses[i].accept_edge > f.accept_edge && recent_response_edges[i] < f.first_out_edge)
            fail($sformatf("response to the command accepted at edge %0d left before a cut-through fragment accepted at edge %0d",
                           recent_responses[i].accept_edge, f.accept_edge));
        end
        f.verified = 1;
        count_low[CNT_CUT]++;
        count_high[CNT_STORED]--;
        cut_measured++;
        if (cut_latency < 0) cut_latency = int'(f.first_out_edge - f.accept_edge);
        recent_cut.push_back(f);
        if (recent_cut.size() > 64) void'(recent_cut.pop_front());
      end
      foreach (live[id]) begin
        datagram_record d;
        d = live[id];
        if (d.complete_deadline >= 0 && now > d.complete_deadline) begin
          fail($sformatf("datagram %0d not complete by edge %0d", d.id, d.complete_deadline));
          d.complete_deadline = -1;
        end
        if (d.marker_deadline >= 0 && now > d.marker_deadline) begin
          fail($sformatf("datagram %0d: no abort marker by edge %0d", d.id, d.marker_deadline));
          d.marker_deadline = -1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Idle: nothing left that the block owes the host
    // ------------------------------------------------------------------------

    function bit owes_output();
      if (responses.size() != 0) return 1;
      if (unit_open) return 1;
      foreach (live[id]) begin
        datagram_record d;
        d = live[id];
        if (d.state == D_ABORTING) return 1;
        if (d.chain_final && (d.allowed & ALLOW_COMPLETE)) return 1;
        if (d.delivered_end < d.logical_end && d.state == D_LIVE && d.chain_final) return 1;
      end
      return unsettled_owed();
    endfunction

    function bit unsettled_owed();
      foreach (live[id]) begin
        datagram_record d;
        d = live[id];
        foreach (d.fragments[i]) begin
          fragment_record f;
          f = d.fragments[i];
          if (f.fate == F_CHAIN && !f.settled && d.state == D_LIVE) return 1;
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // End of the run
    // ------------------------------------------------------------------------

    function void final_check();
      if (responses.size() != 0) fail($sformatf("%0d command responses never arrived", responses.size()));
      if (unit_open) fail("the east port stopped inside a unit");
      foreach (datagrams[id]) begin
        datagram_record d;
        d = datagrams[id];
        if (d.state == D_LIVE || d.state == D_ABORTING) begin
          if ((d.allowed & ALLOW_OPEN) == 0)
            fail($sformatf("datagram %0d neither completed nor aborted (delivered to offset %0d, allowed mask 0x%0h)",
                           d.id, d.delivered_end, d.allowed));
        end
      end
    endfunction

  endclass

endpackage
