-- ============================================================================
-- pipeline.m : match, admission and splice pipeline, cycle by cycle
-- ============================================================================

const
  CONTEXTS : 2;
  SLOTS    : 2;
  PAGES    : 2;
  KEYS     : 2;
  QUEUE    : 2;
  CREDITS  : 3;
  SENDS    : 4;

  COMMAND_CREDITS : 3;

type
  ctx_t    : 0 .. CONTEXTS - 1;
  choice_t : 0 .. CONTEXTS;
  slot_t   : 0 .. SLOTS - 1;
  page_t   : 0 .. PAGES - 1;
  key_t    : scalarset (KEYS);
  frag_t   : 0 .. 2;
  unit_t   : 0 .. 3;
  beats_t  : 0 .. 2;
  sent_t   : 0 .. SENDS;
  depth_t  : 0 .. QUEUE;
  index_t  : 0 .. QUEUE - 1;
  credit_t : 0 .. CREDITS;
  count_t  : 0 .. PAGES;

  entry_state_t : enum { E_FREE, E_VALID, E_CLEANUP };
  slot_state_t  : enum { S_FREE, S_WRITING, S_WRITTEN };
  owner_t       : enum { O_FREE, O_WRITER, O_SLOT, O_READER };
  mode_t        : enum { M_CUT, M_STORE, M_DROP };
  outcome_t     : enum { D_HOLD, D_CUT, D_STORE, D_DUP, D_DROP, D_FULL, D_SLOT, D_PAGES };
  kind_t        : enum { K_DATA, K_MARKER, K_RESPONSE };
  source_t      : enum { SRC_NONE, SRC_ADMIT, SRC_READER };
  armed_t       : enum { ARM_NONE, ARM_MARKER, ARM_CLEANUP };

  entry_t : record
    state    : entry_state_t;
    key      : key_t;
    expected : unit_t;
    aborting : boolean;
  end;

  host_t : record
    closed : boolean;
    next   : unit_t;
    key    : key_t;
  end;

  slot_rec_t : record
    state : slot_state_t;
    frag  : frag_t;
    key   : key_t;
    page  : page_t;
  end;

  page_rec_t : record
    owner : owner_t;
    ctx   : ctx_t;
    slot  : slot_t;
  end;

  beat_t : record
    valid    : boolean;
    command  : boolean;
    key      : key_t;
    frag     : frag_t;
    first    : boolean;
    last     : boolean;
    reserved : boolean;
    tried    : boolean;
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
    valid : boolean;
    kind  : kind_t;
    ctx   : ctx_t;
    key   : key_t;
    frag  : frag_t;
    first : boolean;
    last  : boolean;
  end;

  unit_rec_t : record
    valid  : boolean;
    marker : boolean;
    ctx    : ctx_t;
    key    : key_t;
    frag   : frag_t;
    page   : page_t;
  end;

  reader_t : record
    valid  : boolean;
    marker : boolean;
    ctx    : ctx_t;
    key    : key_t;
    frag   : frag_t;
    page   : page_t;
    issued : beats_t;
  end;

var
  sent      : sent_t;
  second    : beat_t;
  stage_p   : beat_t;
  stage_m1  : beat_t;
  stage_m2  : stage_m2_t;
  passing   : passing_t;
  writer    : write_t;
  entries   : array [ctx_t] of entry_t;
  hosts     : array [ctx_t] of host_t;
  slots     : array [ctx_t] of array [slot_t] of slot_rec_t;
  pages     : array [page_t] of page_rec_t;
  reserved  : count_t;
  free_pick : choice_t;
  touched   : choice_t;
  match_old : array [ctx_t] of boolean;
  granted   : unit_rec_t;
  queue     : array [index_t] of unit_rec_t;
  depth     : depth_t;
  pointer   : ctx_t;
  candidate : choice_t;
  armed     : armed_t;
  reader    : reader_t;
  credit_ok : boolean;
  stage_d   : out_beat_t;
  stage_r   : out_beat_t;
  read_req  : out_beat_t;
  read_cap  : out_beat_t;
  read_out  : out_beat_t;
  egress    : source_t;
  fifo      : credit_t;
  credits   : credit_t;
  ended     : boolean;

-- ============================================================================
-- Fragments of one datagram
-- ============================================================================

-- Fragment 1 is the last one, of two beats.  Fragment 2 lies past the end of
-- the datagram, as a stray fragment would.  Every fragment takes one page.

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
-- Queries on the state at the start of the cycle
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

function holds_slots (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state != S_FREE endexists;
end;

function slot_at (e : ctx_t; o : unit_t) : boolean;
begin
  return exists s : slot_t do
    slots[e][s].state != S_FREE & frag_offset(slots[e][s].frag) = o
  endexists;
end;

function slot_due (e : ctx_t) : boolean;
begin
  return entries[e].state = E_VALID & slot_at(e, entries[e].expected);
end;

function grantable (e : ctx_t) : boolean;
begin
  return entries[e].state = E_VALID & !entries[e].aborting;
end;

function slot_ready (e : ctx_t; s : slot_t) : boolean;
begin
  return grantable(e)
       & slots[e][s].state = S_WRITTEN
       & frag_offset(slots[e][s].frag) = entries[e].expected;
end;

function context_ready (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slot_ready(e, s) endexists;
end;

function ready_work () : boolean;
begin
  return exists e : ctx_t do context_ready(e) endexists;
end;

function pending (e : ctx_t) : boolean;
begin
  return (entries[e].state = E_VALID & entries[e].aborting) | entries[e].state = E_CLEANUP;
end;

-- The grant register is taken as part of the read queue
function queue_busy () : boolean;
begin
  return depth > 0 | granted.valid;
end;

function reader_holds () : boolean;
begin
  return reader.valid | read_req.valid | read_cap.valid | read_out.valid;
end;

function pages_coming () : boolean;
begin
  return ready_work()
       | queue_busy()
       | reader_holds()
       | exists e : ctx_t do pending(e) & holds_slots(e) endexists;
end;

function queued_or_read (e : ctx_t) : boolean;
begin
  return (exists i : index_t do i < depth & queue[i].ctx = e endexists)
       | (granted.valid & granted.ctx = e)
       | (reader.valid & reader.ctx = e)
       | (read_req.valid & read_req.ctx = e)
       | (read_cap.valid & read_cap.ctx = e)
       | (read_out.valid & read_out.ctx = e);
end;

function writing (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state = S_WRITING endexists;
end;

function cut_owner () : boolean;
begin
  return passing.open & passing.mode = M_CUT;
end;

function cut_open (e : ctx_t) : boolean;
begin
  return cut_owner() & passing.ctx = e;
end;

function output_free () : boolean;
begin
  return !queue_busy() & !reader_holds() & credits > 0;
end;

-- ============================================================================
-- M2
-- ============================================================================

function m2_first () : boolean;
begin
  return stage_m2.beat.valid & !stage_m2.beat.command & stage_m2.beat.first;
end;

function m2_command () : boolean;
begin
  return stage_m2.beat.valid & stage_m2.beat.command;
end;

function m2_data () : boolean;
begin
  return stage_m2.beat.valid & !stage_m2.beat.command & !stage_m2.beat.first;
end;

-- The hit register, checked against the valid bit as it is now
function m2_hit (e : ctx_t) : boolean;
begin
  return m2_first() & stage_m2.hit[e] & entries[e].state = E_VALID;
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

function m2_in_order () : boolean;
begin
  if m2_hits() then
    return frag_offset(stage_m2.beat.frag) = entries[m2_context()].expected;
  end;
  return frag_offset(stage_m2.beat.frag) = 0;
end;

function claim () : boolean;
begin
  return cut_owner() | m2_command() | (m2_first() & m2_in_order());
end;

function retry_ok () : boolean;
begin
  return free_pages() - reserved >= 1;
end;

-- The slot summary is a cycle old.  A context that the previous decision
-- changed counts as holding a slot at its expected offset.
function outcome () : outcome_t;
var
  e        : ctx_t;
  o        : unit_t;
  slot_ok  : boolean;
  pages_ok : boolean;
begin
  o        := frag_offset(stage_m2.beat.frag);
  pages_ok := stage_m2.beat.reserved | retry_ok();

  if m2_hits() then
    e := m2_context();
    if entries[e].aborting then return D_DROP; end;
    if o < entries[e].expected | slot_at(e, o) then return D_DUP; end;
    slot_ok := free_slot(e);
  else
    if free_pick = CONTEXTS then return D_FULL; end;
    slot_ok := true;
  end;

  if m2_in_order() then
    if output_free() then return D_CUT; end;
    if slot_ok & pages_ok then return D_STORE; end;
    return D_HOLD;
  end;

  if slot_ok & pages_ok then return D_STORE; end;
  if !slot_ok then
    if match_old[e] | touched = e then return D_HOLD; end;
    return D_SLOT;
  end;
  if pages_coming() then return D_HOLD; end;
  return D_PAGES;
end;

-- ============================================================================
-- Host side checks at the egress merge
-- ============================================================================

procedure take_beat (b : out_beat_t; source : source_t);
begin
  if b.first then
    assert egress = SRC_NONE "egress changed source inside a unit";
  else
    assert egress = source "egress changed source inside a unit";
  end;
  egress := b.last ? SRC_NONE : source;

  if b.kind != K_RESPONSE then
    if b.first then
      assert !hosts[b.ctx].closed "unit after the end of its datagram";
      assert hosts[b.ctx].key = b.key "unit under another datagram's tag";
      if b.kind = K_DATA then
        assert frag_offset(b.frag) = hosts[b.ctx].next "data out of offset order";
      end;
    end;
    if b.last then
      if b.kind = K_MARKER | frag_last(b.frag) then
        hosts[b.ctx].closed := true;
        undefine hosts[b.ctx].next;
        undefine hosts[b.ctx].key;
      else
        hosts[b.ctx].next := frag_end(b.frag);
      end;
    end;
  end;

  assert fifo < CREDITS "egress FIFO overrun";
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
end;

-- The cleanup pass frees only pages that slots own
procedure release_slots (e : ctx_t);
begin
  for s : slot_t do
    if slots[e][s].state != S_FREE then
      cover "cleanup frees a stored slot" true;
      if !isundefined(slots[e][s].page) then
        release_page(slots[e][s].page, O_SLOT);
      end;
      clear_slot(e, s);
    end;
  end;
end;

procedure clear_entry (e : ctx_t);
begin
  entries[e].state := E_FREE;
  undefine entries[e].key;
  undefine entries[e].expected;
  undefine entries[e].aborting;
end;

procedure complete (e : ctx_t);
begin
  entries[e].state := E_CLEANUP;
  undefine entries[e].key;
  undefine entries[e].expected;
  undefine entries[e].aborting;
end;

procedure push (u : unit_rec_t);
begin
  assert depth < QUEUE "read queue overrun";
  queue[depth] := u;
  depth := depth + 1;
end;

procedure clear_beat (var b : beat_t);
begin
  b.valid := false;
  undefine b.command;
  undefine b.key;
  undefine b.frag;
  undefine b.first;
  undefine b.last;
  undefine b.reserved;
  undefine b.tried;
end;

procedure clear_out (var b : out_beat_t);
begin
  b.valid := false;
  undefine b.kind;
  undefine b.ctx;
  undefine b.key;
  undefine b.frag;
  undefine b.first;
  undefine b.last;
end;

procedure clear_unit (var u : unit_rec_t);
begin
  u.valid := false;
  undefine u.marker;
  undefine u.ctx;
  undefine u.key;
  undefine u.frag;
  undefine u.page;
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
  reader.valid := false;
  undefine reader.marker;
  undefine reader.ctx;
  undefine reader.key;
  undefine reader.frag;
  undefine reader.page;
  undefine reader.issued;
end;

function lowest_free (skip : choice_t) : choice_t;
var r : choice_t;
begin
  r := CONTEXTS;
  for e : ctx_t do
    if r = CONTEXTS & e != skip & entries[e].state = E_FREE then r := e; end;
  end;
  return r;
end;

function next_pending () : choice_t;
var r : choice_t;
begin
  r := CONTEXTS;
  if candidate < CONTEXTS then
    for e : ctx_t do
      if r = CONTEXTS & e > candidate & pending(e) then r := e; end;
    end;
  end;
  for e : ctx_t do
    if r = CONTEXTS & pending(e) then r := e; end;
  end;
  return r;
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
    hosts[e].closed := true;
    undefine hosts[e].next;
    undefine hosts[e].key;
    match_old[e] := false;
    for s : slot_t do
      clear_slot(e, s);
    end;
  end;
  for p : page_t do
    pages[p].owner := O_FREE;
    undefine pages[p].ctx;
    undefine pages[p].slot;
  end;
  reserved  := 0;
  free_pick := 0;
  touched   := CONTEXTS;
  clear_unit(granted);
  undefine queue;
  depth     := 0;
  pointer   := 0;
  candidate := CONTEXTS;
  armed     := ARM_NONE;
  clear_reader();
  credit_ok := true;
  clear_out(stage_d);
  clear_out(stage_r);
  clear_out(read_req);
  clear_out(read_cap);
  clear_out(read_out);
  egress  := SRC_NONE;
  fifo    := 0;
  credits := CREDITS;
  ended   := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- offered is the beat that the source offers in this cycle, ready is
-- out_ready, and timeout names the context whose age expires (CONTEXTS for
-- none).

procedure cycle (offered : beat_t; ready : boolean; timeout : choice_t);
  var
    result     : outcome_t;
    decided    : boolean;
    hold       : boolean;
    is_new     : boolean;
    target     : ctx_t;
    store_slot : slot_t;
    allocated  : boolean;
    alloc_key  : key_t;
    retry      : boolean;
    retried    : boolean;
    owned      : boolean;
    command_go : boolean;
    takes      : credit_t;
    returned   : boolean;
    next_ok    : boolean;
    ready_now  : boolean;
    arm_kind   : armed_t;
    next_cand  : choice_t;
    next_pick  : choice_t;
    fire       : boolean;
    fire_kind  : armed_t;
    fire_ctx   : ctx_t;
    grant      : boolean;
    grant_ctx  : ctx_t;
    grant_slot : slot_t;
    issue      : boolean;
    issue_last : boolean;
    pop        : boolean;
    p_leaves   : boolean;
    p_reserve  : boolean;
    abort_ctx  : choice_t;
    other_ctx  : choice_t;
    to_d       : out_beat_t;
    to_req     : out_beat_t;
    u          : unit_rec_t;
    found      : boolean;
    f          : frag_t;
    next_match : array [ctx_t] of boolean;
    m1_hit     : array [ctx_t] of boolean;
  begin
    -- ------------------------------------------------------------------
    -- Decisions from the state at the start of the cycle
    -- ------------------------------------------------------------------

    -- M1 compares its key with every valid key
    for e : ctx_t do
      m1_hit[e] := stage_m1.valid & !stage_m1.command & stage_m1.first
                 & entries[e].state = E_VALID & entries[e].key = stage_m1.key;
      next_match[e] := slot_due(e);
    end;

    -- M2 decision on a first beat
    owned      := claim();
    decided    := false;
    hold       := false;
    command_go := false;
    retry      := m2_first() & !stage_m2.beat.reserved;
    retried    := retry & retry_ok();
    takes      := 0;

    if m2_first() then
      cover "stale hit taken as a miss"
        exists e : ctx_t do stage_m2.hit[e] & entries[e].state != E_VALID endexists;
      result := outcome();
      if result = D_HOLD then
        hold := true;
      else
        decided := true;
        is_new  := !m2_hits();
        if is_new then
          if result != D_FULL then
            target := free_pick;
          end;
        else
          target := m2_context();
        end;
        if result = D_STORE then
          found := false;
          for c : slot_t do
            if !found & slots[target][c].state = S_FREE then
              found      := true;
              store_slot := c;
            end;
          end;
        end;
        if result = D_CUT then
          takes := takes + 1;
        end;
      end;
    end;

    -- M2 data beat and command
    if m2_data() & passing.open & passing.mode = M_CUT then
      if credits > 0 then
        takes := takes + 1;
      else
        cover "cut-through beat waits for a credit" true;
        hold := true;
      end;
    end;

    if m2_command() then
      if !queue_busy() & !reader_holds() then
        command_go := true;
      else
        hold := true;
      end;
    end;

    -- P: a command waits for its credits, then takes one as it leaves
    p_leaves := stage_p.valid & !hold;
    if stage_p.valid & stage_p.command then
      if credits >= COMMAND_CREDITS then
        if !hold then
          takes := takes + 1;
        end;
      else
        cover "command waits in P for credits" true;
        p_leaves := false;
      end;
    end;

    -- P reserves once, and fails in a cycle in which M2 retries
    p_reserve := false;
    if stage_p.valid & !stage_p.command & stage_p.first & !stage_p.tried then
      p_reserve := !retry & free_pages() - reserved >= 1;
    end;

    -- Cleanup pass, with readiness registered a cycle ahead
    ready_now := false;
    arm_kind  := ARM_NONE;
    if candidate < CONTEXTS then
      ready_now := pending(candidate)
                 & !writing(candidate)
                 & !cut_open(candidate)
                 & !queued_or_read(candidate);
      if ready_now then
        arm_kind := entries[candidate].state = E_VALID ? ARM_MARKER : ARM_CLEANUP;
      end;
    end;
    fire := armed = ARM_CLEANUP
          | (armed = ARM_MARKER & depth < QUEUE & !granted.valid & !owned);
    cover "armed marker waits for the output" armed = ARM_MARKER & owned;
    if fire then
      fire_kind := armed;
      fire_ctx  := candidate;
      assert !writing(fire_ctx) & !cut_open(fire_ctx) & !queued_or_read(fire_ctx)
        "cleanup of a context that still has work";
    end;
    next_cand := candidate;
    if candidate = CONTEXTS | fire | !ready_now then
      next_cand := next_pending();
    end;

    -- Splice grant
    grant := false;
    if !owned & armed != ARM_MARKER & depth + (granted.valid ? 1 : 0) < QUEUE then
      for i : ctx_t do
        if !grant & context_ready((pointer + i) % CONTEXTS) then
          grant     := true;
          grant_ctx := (pointer + i) % CONTEXTS;
        end;
      end;
      if grant then
        found := false;
        for c : slot_t do
          if !found & slot_ready(grant_ctx, c) then
            found      := true;
            grant_slot := c;
          end;
        end;
      end;
    end;
    cover "grant waits for a cut-through" cut_owner() & ready_work();

    -- Splice reader, with a credit check that is a cycle old
    issue      := reader.valid & credit_ok;
    issue_last := false;
    if issue then
      takes := takes + 1;
      if reader.marker then
        issue_last := true;
      else
        issue_last := reader.issued + 1 = frag_beats(reader.frag);
      end;
    end;
    pop      := depth > 0 & (!reader.valid | issue_last);
    next_ok  := credits > (issue ? 1 : 0);
    returned := ready & fifo > 0;
    assert takes <= credits "credits overrun";

    -- The free entry is picked from registers.  An allocation takes the
    -- current pick, so the next one skips it.
    if decided & is_new & result != D_FULL then
      next_pick := lowest_free(free_pick);
    else
      next_pick := lowest_free(CONTEXTS);
    end;

    -- ------------------------------------------------------------------
    -- Egress merge and host port
    -- ------------------------------------------------------------------

    assert !(stage_r.valid & read_out.valid) "admission and reader beats meet at the egress merge";
    if returned then
      fifo := fifo - 1;
    end;
    if stage_r.valid then
      take_beat(stage_r, SRC_ADMIT);
    end;
    if read_out.valid then
      take_beat(read_out, SRC_READER);
    end;
    credits   := credits - takes + (returned ? 1 : 0);
    credit_ok := next_ok;

    -- ------------------------------------------------------------------
    -- Store writer, one cycle behind M2
    -- ------------------------------------------------------------------

    if writer.valid then
      assert slots[writer.ctx][writer.slot].state = S_WRITING "beat for a slot that is not being written";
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
        pages[slots[writer.ctx][writer.slot].page].owner := O_SLOT;
        slots[writer.ctx][writer.slot].state := S_WRITTEN;
      end;
      clear_writer();
    end;

    -- ------------------------------------------------------------------
    -- Splice reader and read path
    -- ------------------------------------------------------------------

    read_out := read_cap;
    read_cap := read_req;
    clear_out(to_req);
    if issue then
      to_req.valid := true;
      to_req.ctx   := reader.ctx;
      to_req.key   := reader.key;
      to_req.first := reader.issued = 0;
      to_req.last  := issue_last;
      if reader.marker then
        to_req.kind := K_MARKER;
      else
        to_req.kind := K_DATA;
        to_req.frag := reader.frag;
        if issue_last then
          release_page(reader.page, O_READER);
        end;
      end;
      if issue_last then
        clear_reader();
      else
        reader.issued := reader.issued + 1;
      end;
    end;
    read_req := to_req;

    if pop then
      u := queue[0];
      reader.valid  := true;
      reader.marker := u.marker;
      reader.ctx    := u.ctx;
      reader.key    := u.key;
      reader.issued := 0;
      if !u.marker then
        reader.frag := u.frag;
        reader.page := u.page;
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
    -- M2: decision, context update, data beats and commands
    -- ------------------------------------------------------------------

    clear_out(to_d);
    allocated := false;
    abort_ctx := CONTEXTS;
    other_ctx := CONTEXTS;

    if retry & hold & retried then
        reserved := reserved + 1;
      stage_m2.beat.reserved := true;
    end;

    if decided then
      f := stage_m2.beat.frag;
      if is_new then
        assert !exists e : ctx_t do
                 entries[e].state = E_VALID & entries[e].key = stage_m2.beat.key
               endexists "fragment misses the entry of its own key";
      end;
      if is_new & result != D_FULL then
        assert entries[target].state = E_FREE "allocation of an entry in use";
        assert hosts[target].closed "entry reused before its datagram ended at the host";
        assert !queued_or_read(target) & !holds_slots(target) "entry reused while it still holds work";
        cover "entry reused" sent > 2;
        entries[target].state    := E_VALID;
        entries[target].key      := stage_m2.beat.key;
        entries[target].expected := 0;
        entries[target].aborting := result = D_PAGES;
        hosts[target].closed     := false;
        hosts[target].next       := 0;
        hosts[target].key        := stage_m2.beat.key;
        allocated := true;
        alloc_key := stage_m2.beat.key;
      end;
      if result != D_FULL then
        assert entries[target].key = stage_m2.beat.key "fragment joins the wrong context";
      end;

      switch result
      case D_CUT:
        if stage_m2.beat.reserved then
          reserved := reserved - 1;
        end;
        entries[target].expected := frag_end(f);
        to_d.valid := true;
        to_d.kind  := K_DATA;
        to_d.ctx   := target;
        to_d.key   := stage_m2.beat.key;
        to_d.frag  := f;
        to_d.first := true;
        to_d.last  := frag_beats(f) = 1;
        if frag_beats(f) > 1 then
          passing.open := true;
          passing.mode := M_CUT;
          passing.ctx  := target;
        end;
        if frag_last(f) then
          complete(target);
        end;

      case D_STORE:
        if !stage_m2.beat.reserved then
          reserved := reserved + 1;
        end;
        assert slots[target][store_slot].state = S_FREE "store into a slot in use";
        slots[target][store_slot].state := S_WRITING;
        slots[target][store_slot].frag  := f;
        slots[target][store_slot].key   := stage_m2.beat.key;
        writer.valid := true;
        writer.ctx   := target;
        writer.slot  := store_slot;
        writer.first := true;
        writer.last  := frag_beats(f) = 1;
        if frag_beats(f) > 1 then
          passing.open := true;
          passing.mode := M_STORE;
          passing.ctx  := target;
          passing.slot := store_slot;
        end;

      case D_DUP, D_DROP, D_FULL, D_SLOT, D_PAGES:
        cover "new key dropped with the table full" result = D_FULL;
        cover "dropped for want of pages" result = D_PAGES;
        if result = D_SLOT then
          assert !slot_due(target) "fragment dropped while a slot waits at its expected offset";
        end;
        if stage_m2.beat.reserved then
          reserved := reserved - 1;
        end;
        if result = D_SLOT | (result = D_PAGES & !is_new) then
          abort_ctx := target;
        end;
        if result = D_PAGES then
          for c : ctx_t do
            if c != target & grantable(c) & holds_slots(c) then
              cover "other context aborted for pages" true;
              other_ctx := c;
            end;
          end;
        end;
        if frag_beats(f) > 1 then
          passing.open := true;
          passing.mode := M_DROP;
        end;
      end;
    end;

    if m2_data() & !hold then
      assert passing.open "data beat in M2 without a fragment";
      switch passing.mode
      case M_CUT:
        to_d.valid := true;
        to_d.kind  := K_DATA;
        to_d.ctx   := passing.ctx;
        to_d.key   := stage_m2.beat.key;
        to_d.frag  := stage_m2.beat.frag;
        to_d.first := false;
        to_d.last  := stage_m2.beat.last;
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

    if command_go then
      to_d.valid := true;
      to_d.kind  := K_RESPONSE;
      to_d.first := true;
      to_d.last  := true;
    end;

    -- ------------------------------------------------------------------
    -- Read queue write port: the grant register or a marker
    -- ------------------------------------------------------------------

    assert !(granted.valid & fire & fire_kind = ARM_MARKER) "grant and marker meet at the read queue";
    if granted.valid then
      push(granted);
      clear_unit(granted);
    end;

    if fire then
      if fire_kind = ARM_MARKER then
        cover "abort frees stored pages" holds_slots(fire_ctx);
        u.valid  := true;
        u.marker := true;
        u.ctx    := fire_ctx;
        u.key    := entries[fire_ctx].key;
        undefine u.frag;
        undefine u.page;
        push(u);
        release_slots(fire_ctx);
        complete(fire_ctx);
      else
        release_slots(fire_ctx);
        clear_entry(fire_ctx);
      end;
    end;

    -- ------------------------------------------------------------------
    -- Splice grant: the slot is freed and its page goes to the reader
    -- ------------------------------------------------------------------

    if grant then
      f := slots[grant_ctx][grant_slot].frag;
      assert pages[slots[grant_ctx][grant_slot].page].owner = O_SLOT "granted page not owned by its slot";
      granted.valid  := true;
      granted.marker := false;
      granted.ctx    := grant_ctx;
      granted.key    := slots[grant_ctx][grant_slot].key;
      granted.frag   := f;
      granted.page   := slots[grant_ctx][grant_slot].page;
      pages[granted.page].owner := O_READER;
      undefine pages[granted.page].ctx;
      undefine pages[granted.page].slot;
      clear_slot(grant_ctx, grant_slot);
      entries[grant_ctx].expected := frag_end(f);
      pointer := (grant_ctx + 1) % CONTEXTS;
      if frag_last(f) then
        cover "datagram completed by a grant" true;
        complete(grant_ctx);
      end;
    end;

    -- ------------------------------------------------------------------
    -- Abort requests: a completion or release in the same cycle wins
    -- ------------------------------------------------------------------

    for e : ctx_t do
      if (e = abort_ctx | e = other_ctx | e = timeout) & entries[e].state = E_VALID then
        entries[e].aborting := true;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Registers beside the tables
    -- ------------------------------------------------------------------

    touched := CONTEXTS;
    if decided & (result = D_CUT | result = D_STORE | allocated) then
      touched := target;
    end;
    free_pick := next_pick;
    match_old := next_match;
    armed     := fire ? ARM_NONE : arm_kind;
    candidate := next_cand;

    -- ------------------------------------------------------------------
    -- Pipeline advance: P and M1 hold behind M2
    -- ------------------------------------------------------------------

    stage_r := stage_d;
    stage_d := to_d;

    if p_reserve then
      reserved := reserved + 1;
      stage_p.reserved := true;
    end;
    if stage_p.valid & !stage_p.command & stage_p.first then
      stage_p.tried := true;
    end;

    if !hold then
      stage_m2.beat := stage_m1;
      undefine stage_m2.hit;
      if stage_m1.valid & !stage_m1.command & stage_m1.first then
        for e : ctx_t do
          stage_m2.hit[e] := m1_hit[e];
        end;
        -- The bypass compare, kept in the hit register while M2 holds
        if allocated then
          cover "bypass takes the new entry" stage_m1.key = alloc_key;
          stage_m2.hit[target] := stage_m1.key = alloc_key;
        end;
      end;
      if p_leaves then
        stage_m1 := stage_p;
        undefine stage_m1.tried;
        clear_beat(stage_p);
      else
        clear_beat(stage_m1);
      end;
    end;

    if !stage_p.valid & offered.valid then
      stage_p := offered;
      if offered.first then
        sent := sent + 1;
        if !offered.last then
          second       := offered;
          second.first := false;
          second.last  := true;
          undefine second.reserved;
          undefine second.tried;
        end;
      else
        clear_beat(second);
      end;
    end;
  end;

-- Inputs that change nothing are left out: out_ready with the FIFO empty,
-- and a timeout of a context that cannot take one.
function useful (ready : boolean; timeout : choice_t) : boolean;
begin
  return (!ready | fifo > 0)
       & (timeout = CONTEXTS
          | (entries[timeout].state = E_VALID & !entries[timeout].aborting));
end;

ruleset k : key_t; f : frag_t; ready : boolean; timeout : choice_t do
  rule "cycle, fragment offered"
    sent < SENDS & !second.valid & useful(ready, timeout)
  ==>
  var b : beat_t;
  begin
    b.valid    := true;
    b.command  := false;
    b.key      := k;
    b.frag     := f;
    b.first    := true;
    b.last     := frag_beats(f) = 1;
    b.reserved := false;
    b.tried    := false;
    cycle(b, ready, timeout);
  end;
end;

ruleset ready : boolean; timeout : choice_t do
  rule "cycle, command offered"
    sent < SENDS & !second.valid & useful(ready, timeout)
  ==>
  var b : beat_t;
  begin
    clear_beat(b);
    b.valid   := true;
    b.command := true;
    b.first   := true;
    b.last    := true;
    cycle(b, ready, timeout);
  end;
end;

ruleset ready : boolean; timeout : choice_t do
  rule "cycle, second beat offered"
    second.valid & useful(ready, timeout)
  ==>
  begin
    cycle(second, ready, timeout);
  end;
end;

ruleset ready : boolean; timeout : choice_t do
  rule "cycle, nothing offered"
    useful(ready, timeout)
  ==>
  var b : beat_t;
  begin
    clear_beat(b);
    cycle(b, ready, timeout);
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
       & !granted.valid & depth = 0 & !reader.valid
       & !stage_d.valid & !stage_r.valid
       & !read_req.valid & !read_cap.valid & !read_out.valid
       & fifo = 0
       & armed = ARM_NONE
       & (forall e : ctx_t do entries[e].state = E_FREE endforall);
end;

-- Deadlock is checked as stuttering, a state that no input changes.  The
-- drained state toggles ended so that it is not taken for one.
rule "traffic ends"
  quiet()
==>
begin
  ended := !ended;
end;

-- ============================================================================
-- Invariants and cover points
-- ============================================================================

function m2_held () : boolean;
begin
  return m2_first() & outcome() = D_HOLD;
end;

cover "held for the output"
  m2_held() & m2_in_order();

cover "held for a slot"
  m2_held() & !m2_in_order() & m2_hits() & !free_slot(m2_context());

cover "held for pages"
  m2_held() & !m2_in_order() & (!m2_hits() | free_slot(m2_context()));

invariant "drained state is clean"
  quiet()
  -> (forall p : page_t do pages[p].owner = O_FREE endforall)
     & reserved = 0
     & credits = CREDITS
     & (forall e : ctx_t do hosts[e].closed endforall)
     & (forall e : ctx_t do !holds_slots(e) endforall);

invariant "reservations covered by free pages"
  reserved <= free_pages();

function holders (p : page_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : ctx_t do
    for c : slot_t do
      if slots[e][c].state != S_FREE & !isundefined(slots[e][c].page) then
        if slots[e][c].page = p then n := n + 1; end;
      end;
    end;
  end;
  if granted.valid & !granted.marker then
    if granted.page = p then n := n + 1; end;
  end;
  for i : index_t do
    if i < depth & !queue[i].marker then
      if queue[i].page = p then n := n + 1; end;
    end;
  end;
  if reader.valid & !reader.marker then
    if reader.page = p then n := n + 1; end;
  end;
  return n;
end;

invariant "one owner for each page"
  forall p : page_t do
    (pages[p].owner = O_FREE -> holders(p) = 0)
    & (pages[p].owner != O_FREE -> holders(p) = 1)
    & (pages[p].owner = O_WRITER
       -> slots[pages[p].ctx][pages[p].slot].state = S_WRITING
          & slots[pages[p].ctx][pages[p].slot].page = p)
    & (pages[p].owner = O_SLOT
       -> slots[pages[p].ctx][pages[p].slot].state = S_WRITTEN
          & slots[pages[p].ctx][pages[p].slot].page = p)
  endforall;

invariant "two valid entries never hold one key"
  forall a : ctx_t do forall b : ctx_t do
    (a != b & entries[a].state = E_VALID & entries[b].state = E_VALID)
      -> entries[a].key != entries[b].key
  endforall endforall;

invariant "slots belong to their entry's datagram"
  forall e : ctx_t do forall c : slot_t do
    (entries[e].state = E_VALID & slots[e][c].state != S_FREE)
      -> slots[e][c].key = entries[e].key
  endforall endforall;

invariant "a free entry holds no slot"
  forall e : ctx_t do
    entries[e].state = E_FREE -> !holds_slots(e)
  endforall;

function in_flight () : credit_t;
var n : credit_t;
begin
  n := fifo;
  if stage_d.valid then n := n + 1; end;
  if stage_r.valid then n := n + 1; end;
  if read_req.valid then n := n + 1; end;
  if read_cap.valid then n := n + 1; end;
  if read_out.valid then n := n + 1; end;
  if stage_m1.valid & stage_m1.command then n := n + 1; end;
  if stage_m2.beat.valid & stage_m2.beat.command then n := n + 1; end;
  return n;
end;

invariant "every east beat holds one credit"
  credits + in_flight() = CREDITS;
