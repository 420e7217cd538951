-- ============================================================================
-- pipeline.m : match, admission and splice pipeline, cycle by cycle
-- ============================================================================

-- Every fragment takes one page.  in_ready is taken as combinational, so the
-- skid entry of P is left out, and a page is released when the read of its
-- last beat is issued.  Commands and the length rule are left out.

const
  CONTEXTS : 2;
  SLOTS    : 2;
  PAGES    : 2;
  KEYS     : 2;
  QUEUE    : 2;
  CREDITS  : 2;
  SENDS    : 4;

type
  ctx_t    : 0 .. CONTEXTS - 1;
  choice_t : 0 .. CONTEXTS;
  slot_t   : 0 .. SLOTS - 1;
  page_t   : 0 .. PAGES - 1;
  key_t    : scalarset (KEYS);
  frag_t   : 0 .. 2;
  offer_t  : 0 .. 3;
  unit_t   : 0 .. 3;
  beats_t  : 0 .. 2;
  sent_t   : 0 .. SENDS;
  depth_t  : 0 .. QUEUE;
  index_t  : 0 .. QUEUE - 1;
  credit_t : 0 .. CREDITS;
  count_t  : 0 .. PAGES;

  entry_state_t : enum { E_FREE, E_VALID, E_DRAIN };
  slot_state_t  : enum { S_FREE, S_WRITING, S_WRITTEN, S_GRANTED };
  owner_t       : enum { O_FREE, O_WRITER, O_SLOT, O_READER };
  mode_t        : enum { M_CUT, M_STORE, M_DROP };
  outcome_t     : enum { D_HOLD, D_CUT, D_STORE, D_DUP, D_DROP, D_ABORT };
  source_t      : enum { SRC_NONE, SRC_ADMIT, SRC_READER };

  entry_t : record
    state    : entry_state_t;
    key      : key_t;
    expected : unit_t;
    aborting : boolean;
    tail     : boolean;
  end;

  host_t : record
    closed : boolean;
    next   : unit_t;
    key    : key_t;
  end;

  slot_rec_t : record
    state  : slot_state_t;
    frag   : frag_t;
    key    : key_t;
    page   : page_t;
    orphan : boolean;
  end;

  page_rec_t : record
    owner : owner_t;
    ctx   : ctx_t;
    slot  : slot_t;
  end;

  beat_t : record
    valid    : boolean;
    key      : key_t;
    frag     : frag_t;
    first    : boolean;
    last     : boolean;
    reserved : boolean;
  end;

  stage_m2_t : record
    beat : beat_t;
    hit  : array [ctx_t] of boolean;
  end;

  passing_t : record
    open : boolean;
    mode : mode_t;
    ctx  : ctx_t;
    slot : slot_t;
  end;

  write_t : record
    valid : boolean;
    ctx   : ctx_t;
    slot  : slot_t;
    first : boolean;
    last  : boolean;
  end;

  out_beat_t : record
    valid    : boolean;
    marker   : boolean;
    ctx      : ctx_t;
    key      : key_t;
    frag     : frag_t;
    first    : boolean;
    last     : boolean;
    terminal : boolean;
  end;

  queue_rec_t : record
    marker : boolean;
    ctx    : ctx_t;
    slot   : slot_t;
    key    : key_t;
    frag   : frag_t;
  end;

  reader_t : record
    busy   : boolean;
    marker : boolean;
    ctx    : ctx_t;
    key    : key_t;
    frag   : frag_t;
    page   : page_t;
    issued : beats_t;
  end;

var
  sent     : sent_t;
  second   : beat_t;
  stage_p  : beat_t;
  stage_m1 : beat_t;
  stage_m2 : stage_m2_t;
  passing  : passing_t;
  writer   : write_t;
  entries  : array [ctx_t] of entry_t;
  hosts    : array [ctx_t] of host_t;
  slots    : array [ctx_t] of array [slot_t] of slot_rec_t;
  pages    : array [page_t] of page_rec_t;
  reserved : count_t;
  queue    : array [index_t] of queue_rec_t;
  depth    : depth_t;
  rr       : ctx_t;
  reader   : reader_t;
  stage_d  : out_beat_t;
  stage_r  : out_beat_t;
  read_req : out_beat_t;
  read_cap : out_beat_t;
  egress   : source_t;
  fifo     : credit_t;
  credits  : credit_t;
  ended    : boolean;

-- ============================================================================
-- Fragments of one datagram
-- ============================================================================

-- Fragment 2 lies past the end of the datagram that fragment 1 completes, as a
-- stray or forged fragment would.

function frag_offset (f : frag_t) : unit_t;
begin
  return f;
end;

function frag_end (f : frag_t) : unit_t;
begin
  return f + 1;
end;

function frag_beats (f : frag_t) : beats_t;
begin
  if f = 1 then return 2; end;
  return 1;
end;

function frag_last (f : frag_t) : boolean;
begin
  return f = 1;
end;

-- ============================================================================
-- Queries on the start-of-cycle state
-- ============================================================================

function free_pages () : count_t;
var n : count_t;
begin
  n := 0;
  for p : page_t do
    if pages[p].owner = O_FREE then n := n + 1; end;
  end;
  return n;
end;

function free_slot (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state = S_FREE endexists;
end;

function slot_at (e : ctx_t; o : unit_t) : boolean;
begin
  return exists s : slot_t do
    slots[e][s].state != S_FREE & frag_offset(slots[e][s].frag) = o
  endexists;
end;

function slot_ready (e : ctx_t; s : slot_t) : boolean;
begin
  return entries[e].state = E_VALID
       & slots[e][s].state = S_WRITTEN
       & frag_offset(slots[e][s].frag) = entries[e].expected;
end;

function context_ready (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slot_ready(e, s) endexists;
end;

function slot_progress (e : ctx_t) : boolean;
begin
  return exists s : slot_t do
    slots[e][s].state = S_GRANTED
    | ((slots[e][s].state = S_WRITING | slots[e][s].state = S_WRITTEN)
       & frag_offset(slots[e][s].frag) = entries[e].expected)
  endexists;
end;

function ready_work () : boolean;
begin
  return exists e : ctx_t do context_ready(e) endexists;
end;

function reading_out () : boolean;
begin
  return depth > 0 | reader.busy;
end;

function holds_pages (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state != S_FREE & !isundefined(slots[e][s].page) endexists;
end;

function queued (e : ctx_t) : boolean;
begin
  return exists i : index_t do i < depth & queue[i].ctx = e endexists;
end;

function writing (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state = S_WRITING endexists;
end;

function cut_owner () : boolean;
begin
  return passing.open & passing.mode = M_CUT;
end;

-- The hit vector of the first beat in M2, requalified with the current valid bits.
function m2_hit (e : ctx_t) : boolean;
begin
  return stage_m2.beat.valid & stage_m2.beat.first
       & stage_m2.hit[e] & entries[e].state = E_VALID;
end;

function m2_hits () : boolean;
begin
  return exists e : ctx_t do m2_hit(e) endexists;
end;

function m2_context () : ctx_t;
var r : ctx_t;
begin
  for e : ctx_t do
    if m2_hit(e) then r := e; end;
  end;
  return r;
end;

function free_entry () : boolean;
begin
  return exists e : ctx_t do entries[e].state = E_FREE endexists;
end;

function first_free_entry () : ctx_t;
var
  r     : ctx_t;
  found : boolean;
begin
  found := false;
  for e : ctx_t do
    if !found & entries[e].state = E_FREE then
      found := true;
      r     := e;
    end;
  end;
  return r;
end;

-- Decision on the first beat in M2.  A miss is judged as a new context at
-- offset 0 with no slots, and the entry is only allocated when the fragment
-- is not held.
function outcome () : outcome_t;
var
  e        : ctx_t;
  f        : frag_t;
  o        : unit_t;
  expected : unit_t;
  hit      : boolean;
  slot_ok  : boolean;
  pages_ok : boolean;
begin
  f        := stage_m2.beat.frag;
  o        := frag_offset(f);
  hit      := m2_hits();
  pages_ok := stage_m2.beat.reserved | free_pages() - reserved >= 1;

  if hit then
    e := m2_context();
    if entries[e].aborting then return D_DROP; end;
    expected := entries[e].expected;
    slot_ok  := free_slot(e);
    if o < expected | slot_at(e, o) then return D_DUP; end;
  else
    if !free_entry() then return D_DROP; end;
    expected := 0;
    slot_ok  := true;
  end;

  if o = expected then
    if depth = 0 & !reader.busy & credits >= frag_beats(f) then return D_CUT; end;
    if slot_ok & pages_ok then return D_STORE; end;
    return D_HOLD;
  end;

  if slot_ok & pages_ok then return D_STORE; end;
  if !slot_ok then
    if slot_progress(e) then return D_HOLD; end;
    return D_ABORT;
  end;
  if ready_work() | reading_out() then return D_HOLD; end;
  return D_ABORT;
end;

function m2_first () : boolean;
begin
  return stage_m2.beat.valid & stage_m2.beat.first;
end;

-- ============================================================================
-- Host side checks at the egress mux
-- ============================================================================

procedure take_beat (b : out_beat_t);
begin
  assert hosts[b.ctx].key = b.key "unit under another datagram's tag";
  if b.first then
    assert !hosts[b.ctx].closed "unit after the end of its datagram";
    if !b.marker then
      assert frag_offset(b.frag) = hosts[b.ctx].next "data out of offset order";
    end;
  end;
  if b.last then
    if b.marker then
      hosts[b.ctx].closed := true;
      undefine hosts[b.ctx].next;
    else
      hosts[b.ctx].next := frag_end(b.frag);
      if frag_last(b.frag) then
        hosts[b.ctx].closed := true;
        undefine hosts[b.ctx].next;
      end;
    end;
  end;
  fifo := fifo + 1;
end;

-- ============================================================================
-- Pages, slots and entries
-- ============================================================================

procedure release_page (p : page_t; from : owner_t);
begin
  assert pages[p].owner != O_FREE "page released twice";
  assert pages[p].owner != O_WRITER | from = O_WRITER "page released while the writer owns it";
  assert pages[p].owner != O_READER | from = O_READER "page released while read";
  assert pages[p].owner = from "page released by a unit that does not own it";
  pages[p].owner := O_FREE;
  undefine pages[p].ctx;
  undefine pages[p].slot;
end;

procedure clear_slot (e : ctx_t; s : slot_t);
begin
  slots[e][s].state := S_FREE;
  undefine slots[e][s].frag;
  undefine slots[e][s].key;
  undefine slots[e][s].page;
  undefine slots[e][s].orphan;
end;

procedure release_slot (e : ctx_t; s : slot_t; from : owner_t);
begin
  if !isundefined(slots[e][s].page) then
    release_page(slots[e][s].page, from);
  end;
  clear_slot(e, s);
end;

-- The key stays in the entry after release, as it does in the flops.
procedure clear_entry (e : ctx_t);
begin
  entries[e].state := E_FREE;
  undefine entries[e].expected;
  undefine entries[e].aborting;
  undefine entries[e].tail;
end;

procedure settle (e : ctx_t);
begin
  if entries[e].state = E_DRAIN
     & !entries[e].tail
     & (forall s : slot_t do slots[e][s].state = S_FREE endforall)
  then
    clear_entry(e);
  end;
end;

procedure complete (e : ctx_t);
begin
  for s : slot_t do
    if slots[e][s].state = S_WRITTEN then
      release_slot(e, s, O_SLOT);
    end;
    if slots[e][s].state = S_WRITING then
      slots[e][s].orphan := true;
    end;
  end;
  entries[e].state := E_DRAIN;
  entries[e].tail  := true;
  undefine entries[e].expected;
  undefine entries[e].aborting;
end;

procedure push (marker : boolean; e : ctx_t; s : slot_t; k : key_t; f : frag_t);
begin
  assert depth < QUEUE "read queue overrun";
  queue[depth].marker := marker;
  queue[depth].ctx    := e;
  queue[depth].key    := k;
  if !marker then
    queue[depth].slot := s;
    queue[depth].frag := f;
  end;
  depth := depth + 1;
end;

procedure clear_beat (var b : beat_t);
begin
  b.valid := false;
  undefine b.key;
  undefine b.frag;
  undefine b.first;
  undefine b.last;
  undefine b.reserved;
end;

procedure clear_out (var b : out_beat_t);
begin
  b.valid := false;
  undefine b.marker;
  undefine b.ctx;
  undefine b.key;
  undefine b.frag;
  undefine b.first;
  undefine b.last;
  undefine b.terminal;
end;

procedure clear_passing ();
begin
  passing.open := false;
  undefine passing.mode;
  undefine passing.ctx;
  undefine passing.slot;
end;

procedure clear_writer ();
begin
  writer.valid := false;
  undefine writer.ctx;
  undefine writer.slot;
  undefine writer.first;
  undefine writer.last;
end;

procedure clear_reader ();
begin
  reader.busy := false;
  undefine reader.marker;
  undefine reader.ctx;
  undefine reader.key;
  undefine reader.frag;
  undefine reader.page;
  undefine reader.issued;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  sent := 0;
  clear_beat(second);
  clear_beat(stage_p);
  clear_beat(stage_m1);
  clear_beat(stage_m2.beat);
  undefine stage_m2.hit;
  clear_passing();
  clear_writer();
  for e : ctx_t do
    clear_entry(e);
    undefine entries[e].key;
    hosts[e].closed := true;
    undefine hosts[e].next;
    undefine hosts[e].key;
    for s : slot_t do
      clear_slot(e, s);
    end;
  end;
  for p : page_t do
    pages[p].owner := O_FREE;
    undefine pages[p].ctx;
    undefine pages[p].slot;
  end;
  reserved := 0;
  undefine queue;
  depth := 0;
  rr := 0;
  clear_reader();
  clear_out(stage_d);
  clear_out(stage_r);
  clear_out(read_req);
  clear_out(read_cap);
  egress  := SRC_NONE;
  fifo    := 0;
  credits := CREDITS;
  ended   := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- offer is the fragment that the source starts this cycle (3: none), ready is
-- out_ready, and timeout names the context whose age expires (CONTEXTS: none).

ruleset k : key_t; offer : offer_t; ready : boolean; timeout : choice_t do
  rule "cycle"
    true
  ==>
  var
    decided   : boolean;
    result    : outcome_t;
    target    : ctx_t;
    is_new    : boolean;
    allocated : boolean;
    alloc_ctx : ctx_t;
    alloc_key : key_t;
    hold      : boolean;
    grant     : boolean;
    grant_ctx : ctx_t;
    grant_slt : slot_t;
    abort     : boolean;
    abort_ctx : ctx_t;
    pop       : boolean;
    issue     : boolean;
    to_d      : out_beat_t;
    incoming  : beat_t;
    s         : slot_t;
    found     : boolean;
    f         : frag_t;
    m1_hit    : array [ctx_t] of boolean;
  begin
    -- M1 compares its key with every valid key
    for e : ctx_t do
      m1_hit[e] := stage_m1.valid & stage_m1.first
                 & entries[e].state = E_VALID & entries[e].key = stage_m1.key;
    end;

    -- ------------------------------------------------------------------
    -- Decisions from the start-of-cycle state
    -- ------------------------------------------------------------------

    decided := false;
    hold    := false;
    cover "grant waits for a cut-through" cut_owner() & ready_work();
    if m2_first() then
      cover "stale hit requalified as a miss"
        exists e : ctx_t do stage_m2.hit[e] & entries[e].state != E_VALID endexists;
      result := outcome();
      if result = D_HOLD then
        hold := true;
      else
        decided := true;
        is_new  := !m2_hits();
        if is_new then
          if result != D_DROP then
            target := first_free_entry();
          end;
        else
          target := m2_context();
        end;
      end;
    end;

    abort := false;
    for e : ctx_t do
      if !abort
         & entries[e].state = E_VALID
         & entries[e].aborting
         & !(passing.open & !isundefined(passing.ctx) & passing.ctx = e)
         & !writing(e)
         & !m2_hit(e)
         & !queued(e)
         & !(reader.busy & reader.ctx = e)
         & depth < QUEUE
      then
        abort     := true;
        abort_ctx := e;
      end;
    end;

    grant := false;
    -- An abort takes the read queue's write port for its marker, so no grant
    -- is made in the same cycle.
    if !abort & !cut_owner() & !(decided & result = D_CUT) & depth < QUEUE then
      for i : ctx_t do
        if !grant & context_ready((rr + i) % CONTEXTS) then
          grant     := true;
          grant_ctx := (rr + i) % CONTEXTS;
        end;
      end;
      if grant then
        found := false;
        for c : slot_t do
          if !found & slot_ready(grant_ctx, c) then
            found     := true;
            grant_slt := c;
          end;
        end;
      end;
    end;

    pop   := !reader.busy & depth > 0 & !cut_owner();
    issue := false;
    if reader.busy & credits > 0 then
      if reader.marker then
        issue := reader.issued = 0;
      else
        issue := reader.issued < frag_beats(reader.frag);
      end;
    end;

    -- ------------------------------------------------------------------
    -- Egress mux and host port
    -- ------------------------------------------------------------------

    assert !(stage_r.valid & read_cap.valid) "admission and reader beats meet at the egress mux";
    if stage_r.valid then
      assert egress != SRC_READER "egress changed source inside a unit";
      take_beat(stage_r);
      egress := stage_r.last ? SRC_NONE : SRC_ADMIT;
      if stage_r.last & stage_r.terminal then
        entries[stage_r.ctx].tail := false;
        settle(stage_r.ctx);
      end;
    end;
    if read_cap.valid then
      assert egress != SRC_ADMIT "egress changed source inside a unit";
      take_beat(read_cap);
      egress := read_cap.last ? SRC_NONE : SRC_READER;
      if read_cap.last then
        if read_cap.terminal then
          assert entries[read_cap.ctx].state = E_DRAIN & entries[read_cap.ctx].tail
            "last unit for an entry that is not draining";
          entries[read_cap.ctx].tail := false;
          settle(read_cap.ctx);
        end;
        clear_reader();
      end;
    end;
    if ready & fifo > 0 then
      fifo    := fifo - 1;
      credits := credits + 1;
    end;
    stage_r  := stage_d;
    read_cap := read_req;
    clear_out(stage_d);
    clear_out(read_req);

    -- ------------------------------------------------------------------
    -- Store writer (beat registered beside admit in the previous cycle)
    -- ------------------------------------------------------------------

    if writer.valid then
      if writer.first then
        found := false;
        for p : page_t do
          if !found & pages[p].owner = O_FREE then
            found := true;
            assert reserved > 0 "page taken without a reservation";
            reserved := reserved - 1;
            pages[p].owner := O_WRITER;
            pages[p].ctx   := writer.ctx;
            pages[p].slot  := writer.slot;
            slots[writer.ctx][writer.slot].page := p;
          end;
        end;
        assert found "no page for a reserved fragment";
      end;
      if writer.last then
        s := writer.slot;
        assert slots[writer.ctx][s].state = S_WRITING "slot written that is not being written";
        if slots[writer.ctx][s].orphan then
          cover "slot stored in the completing cycle released by the writer" true;
          release_slot(writer.ctx, s, O_WRITER);
          settle(writer.ctx);
        else
          pages[slots[writer.ctx][s].page].owner := O_SLOT;
          slots[writer.ctx][s].state := S_WRITTEN;
          undefine slots[writer.ctx][s].orphan;
        end;
      end;
      clear_writer();
    end;

    -- ------------------------------------------------------------------
    -- Splice reader
    -- ------------------------------------------------------------------

    if issue then
      credits := credits - 1;
      read_req.valid    := true;
      read_req.marker   := reader.marker;
      read_req.ctx      := reader.ctx;
      read_req.key      := reader.key;
      read_req.first    := reader.issued = 0;
      if reader.marker then
        read_req.last     := true;
        read_req.terminal := true;
      else
        read_req.frag     := reader.frag;
        read_req.last     := reader.issued + 1 = frag_beats(reader.frag);
        read_req.terminal := frag_last(reader.frag);
        if read_req.last then
          release_page(reader.page, O_READER);
          undefine reader.page;
        end;
      end;
      reader.issued := reader.issued + 1;
    end;

    if pop then
      reader.busy   := true;
      reader.marker := queue[0].marker;
      reader.ctx    := queue[0].ctx;
      reader.key    := queue[0].key;
      reader.issued := 0;
      if !queue[0].marker then
        s := queue[0].slot;
        reader.frag := queue[0].frag;
        assert slots[reader.ctx][s].state = S_GRANTED "read of a slot that was not granted";
        assert pages[slots[reader.ctx][s].page].owner = O_SLOT "granted page not owned by its slot";
        reader.page := slots[reader.ctx][s].page;
        pages[reader.page].owner := O_READER;
        undefine pages[reader.page].ctx;
        undefine pages[reader.page].slot;
        clear_slot(reader.ctx, s);
      end;
      for i : index_t do
        if i + 1 < depth then
          queue[i] := queue[i + 1];
        end;
      end;
      depth := depth - 1;
      undefine queue[depth];
    end;

    -- ------------------------------------------------------------------
    -- Splice grant and abort
    -- ------------------------------------------------------------------

    if grant then
      f := slots[grant_ctx][grant_slt].frag;
      slots[grant_ctx][grant_slt].state := S_GRANTED;
      entries[grant_ctx].expected := frag_end(f);
      push(false, grant_ctx, grant_slt, slots[grant_ctx][grant_slt].key, f);
      rr := (grant_ctx + 1) % CONTEXTS;
      if frag_last(f) then
        cover "datagram completed by a grant" true;
        complete(grant_ctx);
      end;
    end;

    if abort then
      cover "abort releases stored pages" holds_pages(abort_ctx);
      for c : slot_t do
        assert slots[abort_ctx][c].state != S_GRANTED "abort of a granted slot";
        if slots[abort_ctx][c].state = S_WRITTEN then
          release_slot(abort_ctx, c, O_SLOT);
        end;
      end;
      push(true, abort_ctx, 0, entries[abort_ctx].key, 0);
      entries[abort_ctx].state := E_DRAIN;
      entries[abort_ctx].tail  := true;
      undefine entries[abort_ctx].expected;
      undefine entries[abort_ctx].aborting;
    end;

    if timeout < CONTEXTS then
      if entries[timeout].state = E_VALID then
        entries[timeout].aborting := true;
      end;
    end;

    -- ------------------------------------------------------------------
    -- M2: admission decision and context update
    -- ------------------------------------------------------------------

    clear_out(to_d);
    allocated := false;

    if decided then
      f := stage_m2.beat.frag;
      if is_new & result != D_DROP then
        assert entries[target].state = E_FREE "allocation of an entry in use";
        assert hosts[target].closed "entry reused before its datagram ended at the host";
        assert !queued(target) & !(reader.busy & reader.ctx = target) "entry reused while read out";
        assert forall c : slot_t do slots[target][c].state = S_FREE endforall "entry reused with a slot in use";
        entries[target].state    := E_VALID;
        entries[target].key      := stage_m2.beat.key;
        entries[target].expected := 0;
        entries[target].aborting := false;
        entries[target].tail     := false;
        hosts[target].closed     := false;
        hosts[target].next       := 0;
        hosts[target].key        := stage_m2.beat.key;
        cover "entry reused" !isundefined(entries[target].key);
        allocated := true;
        alloc_ctx := target;
        alloc_key := stage_m2.beat.key;
      end;
      if result != D_DROP | !is_new then
        assert entries[target].key = stage_m2.beat.key "fragment joins the wrong context";
      end;

      switch result
      case D_CUT:
        credits := credits - frag_beats(f);
        if stage_m2.beat.reserved then
          reserved := reserved - 1;
        end;
        entries[target].expected := frag_end(f);
        to_d.valid    := true;
        to_d.marker   := false;
        to_d.ctx      := target;
        to_d.key      := stage_m2.beat.key;
        to_d.frag     := f;
        to_d.first    := true;
        to_d.last     := frag_beats(f) = 1;
        to_d.terminal := frag_last(f);
        if frag_last(f) then
          complete(target);
        end;
        if frag_beats(f) > 1 then
          passing.open := true;
          passing.mode := M_CUT;
          passing.ctx  := target;
        end;

      case D_STORE:
        if !stage_m2.beat.reserved then
          reserved := reserved + 1;
        end;
        found := false;
        for c : slot_t do
          if !found & slots[target][c].state = S_FREE then
            found := true;
            s     := c;
          end;
        end;
        -- A grant in this cycle may have completed the datagram.  The new
        -- slot is then left to the writer, which releases it when done.
        slots[target][s].state  := S_WRITING;
        slots[target][s].frag   := f;
        slots[target][s].key    := stage_m2.beat.key;
        slots[target][s].orphan := entries[target].state != E_VALID;
        writer.valid := true;
        writer.ctx   := target;
        writer.slot  := s;
        writer.first := true;
        writer.last  := frag_beats(f) = 1;
        if frag_beats(f) > 1 then
          passing.open := true;
          passing.mode := M_STORE;
          passing.ctx  := target;
          passing.slot := s;
        end;

      case D_DUP, D_DROP, D_ABORT:
        if stage_m2.beat.reserved then
          reserved := reserved - 1;
        end;
        if result = D_ABORT & entries[target].state = E_VALID then
          entries[target].aborting := true;
          if !reading_out() then
            for c : ctx_t do
              if c != target & entries[c].state = E_VALID & holds_pages(c) then
                entries[c].aborting := true;
              end;
            end;
          end;
        end;
        if frag_beats(f) > 1 then
          passing.open := true;
          passing.mode := M_DROP;
          if !is_new | result != D_DROP then
            passing.ctx := target;
          end;
        end;
      end;
    end;

    if stage_m2.beat.valid & !stage_m2.beat.first then
      assert passing.open "data beat in M2 without a fragment";
      switch passing.mode
      case M_CUT:
        to_d.valid    := true;
        to_d.marker   := false;
        to_d.ctx      := passing.ctx;
        to_d.key      := stage_m2.beat.key;
        to_d.frag     := stage_m2.beat.frag;
        to_d.first    := false;
        to_d.last     := stage_m2.beat.last;
        to_d.terminal := frag_last(stage_m2.beat.frag);
      case M_STORE:
        assert slots[passing.ctx][passing.slot].state = S_WRITING "beat for a slot that is not being written";
        writer.valid := true;
        writer.ctx   := passing.ctx;
        writer.slot  := passing.slot;
        writer.first := false;
        writer.last  := stage_m2.beat.last;
      case M_DROP:
      end;
      if stage_m2.beat.last then
        clear_passing();
      end;
    end;
    stage_d := to_d;

    -- ------------------------------------------------------------------
    -- Pipeline advance: P and M1 hold behind a held first beat in M2
    -- ------------------------------------------------------------------

    clear_beat(incoming);
    if second.valid then
      if offer < 3 then
        incoming := second;
      end;
    elsif offer < 3 & sent < SENDS then
      incoming.valid := true;
      incoming.key   := k;
      incoming.frag  := offer;
      incoming.first := true;
      incoming.last  := frag_beats(offer) = 1;
    end;

    if !hold then
      stage_m2.beat := stage_m1;
      undefine stage_m2.hit;
      if stage_m1.valid & stage_m1.first then
        for e : ctx_t do
          stage_m2.hit[e] := m1_hit[e];
        end;
        if allocated then
          cover "bypass takes the new entry" stage_m1.key = alloc_key;
          stage_m2.hit[alloc_ctx] := stage_m1.key = alloc_key;
        end;
      end;
      stage_m1 := stage_p;
      clear_beat(stage_p);
    end;

    if !stage_p.valid & incoming.valid then
      stage_p := incoming;
      if incoming.first then
        sent := sent + 1;
        stage_p.reserved := free_pages() - reserved >= 1;
        if stage_p.reserved then
          reserved := reserved + 1;
        end;
        if frag_beats(incoming.frag) > 1 then
          second.valid := true;
          second.key   := incoming.key;
          second.frag  := incoming.frag;
          second.first := false;
          second.last  := true;
        end;
      else
        clear_beat(second);
      end;
    end;
  end;
end;

-- ============================================================================
-- End of traffic
-- ============================================================================

function quiet () : boolean;
begin
  return sent = SENDS
       & !second.valid & !stage_p.valid & !stage_m1.valid & !stage_m2.beat.valid
       & !passing.open & !writer.valid
       & depth = 0 & !reader.busy
       & !stage_d.valid & !stage_r.valid & !read_req.valid & !read_cap.valid
       & fifo = 0
       & (forall e : ctx_t do entries[e].state = E_FREE endforall);
end;

-- Deadlock is checked as stuttering: a state in which no input changes
-- anything.  The drained state toggles ended so that it is not taken for one.
rule "traffic ends"
  quiet()
==>
begin
  ended := !ended;
end;

-- ============================================================================
-- Invariants and cover points
-- ============================================================================

function m2_expected () : unit_t;
begin
  if m2_hits() then return entries[m2_context()].expected; end;
  return 0;
end;

function m2_held () : boolean;
begin
  return m2_first() & outcome() = D_HOLD;
end;

cover "held for the output"
  m2_held() & frag_offset(stage_m2.beat.frag) = m2_expected();

cover "held for a slot"
  m2_held() & frag_offset(stage_m2.beat.frag) > m2_expected() & m2_hits() & !free_slot(m2_context());

cover "held for pages"
  m2_held() & frag_offset(stage_m2.beat.frag) > m2_expected() & (!m2_hits() | free_slot(m2_context()));

cover "cut-through fragment of two beats"
  cut_owner();

invariant "drained state is clean"
  quiet()
  -> (forall p : page_t do pages[p].owner = O_FREE endforall)
     & reserved = 0
     & credits = CREDITS
     & (forall e : ctx_t do hosts[e].closed endforall)
     & (forall e : ctx_t do forall c : slot_t do slots[e][c].state = S_FREE endforall endforall);

invariant "reservations covered by free pages"
  reserved <= free_pages();

invariant "one owner for each page"
  forall p : page_t do
    (pages[p].owner = O_FREE
      -> !(exists e : ctx_t do exists c : slot_t do
            slots[e][c].state != S_FREE & !isundefined(slots[e][c].page) & slots[e][c].page = p
          endexists endexists)
         & !(reader.busy & !reader.marker & !isundefined(reader.page) & reader.page = p))
    & (pages[p].owner = O_WRITER
      -> slots[pages[p].ctx][pages[p].slot].state = S_WRITING
         & slots[pages[p].ctx][pages[p].slot].page = p)
    & (pages[p].owner = O_SLOT
      -> (slots[pages[p].ctx][pages[p].slot].state = S_WRITTEN
          | slots[pages[p].ctx][pages[p].slot].state = S_GRANTED)
         & slots[pages[p].ctx][pages[p].slot].page = p)
    & (pages[p].owner = O_READER
      -> reader.busy & !reader.marker & reader.page = p)
  endforall;

invariant "two valid entries never hold one key"
  forall a : ctx_t do forall b : ctx_t do
    (a != b & entries[a].state = E_VALID & entries[b].state = E_VALID)
      -> entries[a].key != entries[b].key
  endforall endforall;

invariant "a released entry holds no live slot"
  forall e : ctx_t do forall c : slot_t do
    (entries[e].state != E_VALID & slots[e][c].state != S_FREE)
      -> slots[e][c].state = S_GRANTED
         | (slots[e][c].state = S_WRITING & slots[e][c].orphan)
  endforall endforall;

invariant "slots belong to their entry's datagram"
  forall e : ctx_t do forall c : slot_t do
    (entries[e].state = E_VALID & slots[e][c].state != S_FREE)
      -> slots[e][c].key = entries[e].key
  endforall endforall;
