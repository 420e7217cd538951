-- ============================================================================
-- messages.m : fragment ordering protocol between the units
-- ============================================================================

const
  CONTEXTS : 2;
  SLOTS    : 2;
  PAGES    : 3;
  KEYS     : 2;
  QUEUE    : 2;
  CREDITS  : 2;
  SENDS    : 5;

type
  ctx_t     : scalarset (CONTEXTS);
  slot_t    : 0 .. SLOTS - 1;
  page_t    : scalarset (PAGES);
  key_t     : scalarset (KEYS);
  frag_t    : 0 .. 4;
  unit_t    : 0 .. 4;
  beats_t   : 0 .. 2;
  count_t   : 0 .. SENDS;
  index_t   : 0 .. QUEUE - 1;
  depth_t   : 0 .. QUEUE;
  credit_t  : 0 .. CREDITS;
  reserve_t : 0 .. PAGES;

  entry_state_t : enum { E_FREE, E_VALID, E_CLEANUP };
  slot_state_t  : enum { S_FREE, S_WRITING, S_WRITTEN };
  owner_t       : enum { O_FREE, O_WRITER, O_SLOT, O_QUEUE, O_READER };
  admit_state_t : enum { A_EMPTY, A_PENDING, A_CUT, A_STORE };
  source_t      : enum { G_IDLE, G_ADMIT, G_READER };
  outcome_t     : enum { D_HOLD, D_CUT, D_STORE, D_DUP, D_DROP, D_FULL, D_SLOT, D_PAGES };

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
    eop   : boolean;
    taken : beats_t;
    pages : array [0 .. 1] of page_t;
  end;

  page_rec_t : record
    owner : owner_t;
    ctx   : ctx_t;
    slot  : slot_t;
  end;

  queue_rec_t : record
    marker : boolean;
    ctx    : ctx_t;
    key    : key_t;
    frag   : frag_t;
    pages  : array [0 .. 1] of page_t;
  end;

  reader_t : record
    busy   : boolean;
    marker : boolean;
    ctx    : ctx_t;
    key    : key_t;
    frag   : frag_t;
    issued : beats_t;
    pages  : array [0 .. 1] of page_t;
  end;

  admit_t : record
    state    : admit_state_t;
    key      : key_t;
    frag     : frag_t;
    reserved : boolean;
    hit      : boolean;
    ctx      : ctx_t;
    slot     : slot_t;
  end;

var
  sent     : count_t;
  entries  : array [ctx_t] of entry_t;
  hosts    : array [ctx_t] of host_t;
  slots    : array [ctx_t] of array [slot_t] of slot_rec_t;
  pages    : array [page_t] of page_rec_t;
  reserved : reserve_t;
  queue    : array [index_t] of queue_rec_t;
  depth    : depth_t;
  reader   : reader_t;
  admit    : admit_t;
  egress   : source_t;
  credits  : credit_t;

-- ============================================================================
-- Fragments of one datagram
-- ============================================================================

-- Fragment 3 covers units 0 and 1, so it overlaps fragments 0 and 1.
-- Fragment 4 lies past the end of the datagram, as a stray one would.
-- A fragment has one page for each beat.

function frag_offset (f : frag_t) : unit_t;
begin
  if f = 3 then return 0; end;
  if f = 4 then return 3; end;
  return f;
end;

function frag_end (f : frag_t) : unit_t;
begin
  if f = 3 then return 2; end;
  if f = 4 then return 4; end;
  return f + 1;
end;

function frag_beats (f : frag_t) : beats_t;
begin
  if f = 2 | f = 3 then return 2; end;
  return 1;
end;

function frag_last (f : frag_t) : boolean;
begin
  return f = 2;
end;

-- ============================================================================
-- Queries
-- ============================================================================

function free_pages () : reserve_t;
var n : reserve_t;
begin
  n := 0;
  for p : page_t do
    if pages[p].owner = O_FREE then n := n + 1; end;
  end;
  return n;
end;

function free_entry () : boolean;
begin
  return exists c : ctx_t do entries[c].state = E_FREE endexists;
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

-- A slot at the expected offset lets a fragment wait for it while it is
-- still being written, because the writer flags it some cycles after its eop.
function slot_due (e : ctx_t) : boolean;
begin
  return slot_at(e, entries[e].expected);
end;

function slot_ready (e : ctx_t; s : slot_t) : boolean;
begin
  return entries[e].state = E_VALID
       & !entries[e].aborting
       & slots[e][s].state = S_WRITTEN
       & frag_offset(slots[e][s].frag) = entries[e].expected;
end;

function ready_work () : boolean;
begin
  return exists e : ctx_t do exists s : slot_t do slot_ready(e, s) endexists endexists;
end;

function pending (e : ctx_t) : boolean;
begin
  return (entries[e].state = E_VALID & entries[e].aborting) | entries[e].state = E_CLEANUP;
end;

function pages_coming () : boolean;
begin
  return ready_work()
       | depth > 0
       | reader.busy
       | exists e : ctx_t do pending(e) & holds_slots(e) endexists;
end;

function queued (e : ctx_t) : boolean;
begin
  return exists i : index_t do i < depth & queue[i].ctx = e endexists;
end;

function writing (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state = S_WRITING endexists;
end;

function cut_open (e : ctx_t) : boolean;
begin
  return admit.state = A_CUT & admit.ctx = e;
end;

-- Nothing of the context is being written, cut through, queued or read
function idle (e : ctx_t) : boolean;
begin
  return !writing(e)
       & !cut_open(e)
       & !queued(e)
       & !(reader.busy & reader.ctx = e);
end;

function output_free () : boolean;
begin
  return depth = 0 & !reader.busy & credits > 0;
end;

-- ============================================================================
-- Admission decision
-- ============================================================================

-- The hit found at arrival counts only while its entry is still valid
function admit_hit () : boolean;
begin
  return admit.hit & entries[admit.ctx].state = E_VALID;
end;

function admit_in_order () : boolean;
begin
  if admit_hit() then
    return frag_offset(admit.frag) = entries[admit.ctx].expected;
  end;
  return frag_offset(admit.frag) = 0;
end;

function claim () : boolean;
begin
  return admit.state = A_CUT | (admit.state = A_PENDING & admit_in_order());
end;

function outcome () : outcome_t;
var
  e        : ctx_t;
  o        : unit_t;
  slot_ok  : boolean;
  pages_ok : boolean;
begin
  o        := frag_offset(admit.frag);
  pages_ok := admit.reserved | free_pages() - reserved >= frag_beats(admit.frag);

  if admit_hit() then
    e := admit.ctx;
    if entries[e].aborting then return D_DROP; end;
    if o < entries[e].expected | slot_at(e, o) then return D_DUP; end;
    slot_ok := free_slot(e);
  else
    if !free_entry() then return D_FULL; end;
    slot_ok := true;
  end;

  if admit_in_order() then
    if output_free() then return D_CUT; end;
    if slot_ok & pages_ok then return D_STORE; end;
    return D_HOLD;
  end;

  if slot_ok & pages_ok then return D_STORE; end;
  if !slot_ok then
    if slot_due(e) then return D_HOLD; end;
    return D_SLOT;
  end;
  if pages_coming() then return D_HOLD; end;
  return D_PAGES;
end;

function needs_entry (d : outcome_t) : boolean;
begin
  return !admit_hit() & (d = D_CUT | d = D_STORE | d = D_PAGES);
end;

-- ============================================================================
-- Host side checks
-- ============================================================================

procedure deliver (source : source_t; e : ctx_t; k : key_t; marker : boolean;
                   f : frag_t; first : boolean; last : boolean);
begin
  if first then
    assert egress = G_IDLE "units interleave at the egress";
    assert !hosts[e].closed "unit after the end of its datagram";
    assert hosts[e].key = k "unit under another datagram's tag";
    if !marker then
      assert frag_offset(f) = hosts[e].next "data out of offset order";
    end;
  else
    assert egress = source "units interleave at the egress";
  end;

  if last then
    egress := G_IDLE;
    if marker | frag_last(f) then
      hosts[e].closed := true;
      undefine hosts[e].next;
      undefine hosts[e].key;
    else
      hosts[e].next := frag_end(f);
    end;
  else
    egress := source;
  end;
end;

-- ============================================================================
-- Pages, slots and entries
-- ============================================================================

procedure release_page (p : page_t; from : owner_t);
begin
  assert pages[p].owner != O_FREE "page released twice";
  assert pages[p].owner != O_WRITER | from = O_WRITER "page released while the writer owns it";
  assert pages[p].owner != O_QUEUE | from = O_QUEUE "page released while queued";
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
  undefine slots[e][s].eop;
  undefine slots[e][s].taken;
  undefine slots[e][s].pages;
end;

-- The cleanup pass frees only pages that slots own
procedure release_slots (e : ctx_t);
begin
  for s : slot_t do
    if slots[e][s].state != S_FREE then
      cover "cleanup frees a stored slot" true;
      for i : beats_t do
        if i < slots[e][s].taken then
          release_page(slots[e][s].pages[i], O_SLOT);
        end;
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

procedure allocate (e : ctx_t; k : key_t; aborting : boolean);
begin
  assert entries[e].state = E_FREE "allocation of an entry in use";
  assert hosts[e].closed "entry reused before its datagram ended at the host";
  assert !queued(e) & !(reader.busy & reader.ctx = e) "entry reused while read out";
  assert !holds_slots(e) "entry reused with a slot in use";
  cover "entry reused" sent > 2;
  entries[e].state    := E_VALID;
  entries[e].key      := k;
  entries[e].expected := 0;
  entries[e].aborting := aborting;
  hosts[e].closed     := false;
  hosts[e].next       := 0;
  hosts[e].key        := k;
end;

-- The last fragment has left in order.  The entry stops matching and waits
-- for the cleanup pass, which frees what is left behind.
procedure complete (e : ctx_t);
begin
  entries[e].state := E_CLEANUP;
  undefine entries[e].key;
  undefine entries[e].expected;
  undefine entries[e].aborting;
end;

procedure push (marker : boolean; e : ctx_t; k : key_t);
begin
  assert depth < QUEUE "read queue overrun";
  queue[depth].marker := marker;
  queue[depth].ctx    := e;
  queue[depth].key    := k;
  depth := depth + 1;
end;

procedure clear_admit ();
begin
  admit.state := A_EMPTY;
  undefine admit.key;
  undefine admit.frag;
  undefine admit.reserved;
  undefine admit.hit;
  undefine admit.ctx;
  undefine admit.slot;
end;

procedure clear_reader ();
begin
  reader.busy := false;
  undefine reader.marker;
  undefine reader.ctx;
  undefine reader.key;
  undefine reader.frag;
  undefine reader.issued;
  undefine reader.pages;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  sent := 0;
  for e : ctx_t do
    clear_entry(e);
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
  clear_reader();
  clear_admit();
  egress  := G_IDLE;
  credits := CREDITS;
end;

-- ============================================================================
-- Fragment source, page reservation and lookup
-- ============================================================================

ruleset k : key_t; f : frag_t do
  rule "fragment arrives"
    admit.state = A_EMPTY & sent < SENDS
  ==>
  begin
    sent           := sent + 1;
    admit.state    := A_PENDING;
    admit.key      := k;
    admit.frag     := f;
    admit.reserved := free_pages() - reserved >= frag_beats(f);
    if admit.reserved then
      reserved := reserved + frag_beats(f);
    end;
    admit.hit := false;
    for c : ctx_t do
      if entries[c].state = E_VALID & entries[c].key = k then
        admit.hit := true;
        admit.ctx := c;
      end;
    end;
  end;
end;

-- ============================================================================
-- Admission
-- ============================================================================

-- c is the free entry that a miss takes.  Outcomes that take no entry fire
-- for every c, with the same result.
ruleset c : ctx_t do
  rule "admit decides"
    admit.state = A_PENDING
    & outcome() != D_HOLD
    & (needs_entry(outcome()) -> entries[c].state = E_FREE)
  ==>
  var
    e      : ctx_t;
    f      : frag_t;
    beats  : beats_t;
    result : outcome_t;
    found  : boolean;
    s      : slot_t;
  begin
    f      := admit.frag;
    beats  := frag_beats(f);
    result := outcome();
    cover "stale hit taken as a miss" admit.hit & !admit_hit();

    if admit_hit() then
      e := admit.ctx;
    else
      e := c;
      if needs_entry(result) then
        allocate(e, admit.key, result = D_PAGES);
      end;
    end;

    switch result
    case D_CUT:
      credits := credits - 1;
      if admit.reserved then
        reserved := reserved - beats;
      end;
      deliver(G_ADMIT, e, admit.key, false, f, true, beats = 1);
      entries[e].expected := frag_end(f);
      if frag_last(f) then
        cover "datagram completed by a cut-through" beats > 1;
        complete(e);
      end;
      if beats > 1 then
        admit.state := A_CUT;
        admit.ctx   := e;
        undefine admit.reserved;
        undefine admit.hit;
      else
        clear_admit();
      end;

    case D_STORE:
      if !admit.reserved then
        reserved := reserved + beats;
      end;
      found := false;
      for t : slot_t do
        if !found & slots[e][t].state = S_FREE then
          found := true;
          s     := t;
        end;
      end;
      slots[e][s].state := S_WRITING;
      slots[e][s].frag  := f;
      slots[e][s].key   := admit.key;
      slots[e][s].eop   := beats = 1;
      slots[e][s].taken := 0;
      if beats > 1 then
        admit.state := A_STORE;
        admit.ctx   := e;
        admit.slot  := s;
        undefine admit.reserved;
        undefine admit.hit;
      else
        clear_admit();
      end;

    case D_DUP, D_DROP, D_FULL, D_SLOT, D_PAGES:
      cover "new key dropped with the table full" result = D_FULL;
      cover "dropped for want of a slot" result = D_SLOT;
      cover "dropped for want of pages" result = D_PAGES;
      if admit.reserved then
        reserved := reserved - beats;
      end;
      if result = D_SLOT | result = D_PAGES then
        entries[e].aborting := true;
      end;
      if result = D_PAGES then
        for o : ctx_t do
          if o != e & entries[o].state = E_VALID & !entries[o].aborting & holds_slots(o) then
            cover "other context aborted for pages" true;
            entries[o].aborting := true;
          end;
        end;
      end;
      clear_admit();
    end;
  end;
end;

-- A cut-through beat takes its credit as it passes M2 and waits there
-- without one.
rule "cut-through beat passes M2"
  admit.state = A_CUT & credits > 0
==>
begin
  credits := credits - 1;
  deliver(G_ADMIT, admit.ctx, admit.key, false, admit.frag, false, true);
  clear_admit();
end;

rule "stored eop passes M2"
  admit.state = A_STORE
==>
begin
  assert slots[admit.ctx][admit.slot].state = S_WRITING
       & !slots[admit.ctx][admit.slot].eop "eop for a slot that is not being written";
  slots[admit.ctx][admit.slot].eop := true;
  clear_admit();
end;

-- ============================================================================
-- Store writer
-- ============================================================================

ruleset e : ctx_t; s : slot_t; p : page_t do
  rule "writer takes a page"
    slots[e][s].state = S_WRITING
    & slots[e][s].taken < frag_beats(slots[e][s].frag)
    & pages[p].owner = O_FREE
  ==>
  begin
    assert reserved > 0 "page taken without a reservation";
    reserved := reserved - 1;
    pages[p].owner := O_WRITER;
    pages[p].ctx   := e;
    pages[p].slot  := s;
    slots[e][s].pages[slots[e][s].taken] := p;
    slots[e][s].taken := slots[e][s].taken + 1;
  end;
end;

ruleset e : ctx_t; s : slot_t do
  rule "writer flags the slot written"
    slots[e][s].state = S_WRITING
    & slots[e][s].eop
    & slots[e][s].taken = frag_beats(slots[e][s].frag)
  ==>
  begin
    for i : beats_t do
      if i < slots[e][s].taken then
        assert pages[slots[e][s].pages[i]].owner = O_WRITER "written page not owned by the writer";
        pages[slots[e][s].pages[i]].owner := O_SLOT;
      end;
    end;
    slots[e][s].state := S_WRITTEN;
    undefine slots[e][s].eop;
  end;
end;

-- ============================================================================
-- Splice scheduler
-- ============================================================================

-- The slot is freed at its grant and its pages go with the queue entry
ruleset e : ctx_t; s : slot_t do
  rule "grant"
    !claim() & depth < QUEUE & slot_ready(e, s)
  ==>
  var f : frag_t;
  begin
    f := slots[e][s].frag;
    for i : beats_t do
      if i < slots[e][s].taken then
        assert pages[slots[e][s].pages[i]].owner = O_SLOT "granted page not owned by its slot";
        pages[slots[e][s].pages[i]].owner := O_QUEUE;
        undefine pages[slots[e][s].pages[i]].ctx;
        undefine pages[slots[e][s].pages[i]].slot;
        queue[depth].pages[i] := slots[e][s].pages[i];
      end;
    end;
    queue[depth].frag := f;
    push(false, e, slots[e][s].key);
    clear_slot(e, s);
    entries[e].expected := frag_end(f);
    if frag_last(f) then
      cover "datagram completed by a grant" true;
      complete(e);
    end;
  end;
end;

-- ============================================================================
-- Splice reader and host
-- ============================================================================

rule "reader takes the queue head"
  !reader.busy & depth > 0
==>
begin
  reader.busy   := true;
  reader.marker := queue[0].marker;
  reader.ctx    := queue[0].ctx;
  reader.key    := queue[0].key;
  reader.issued := 0;
  if !queue[0].marker then
    reader.frag := queue[0].frag;
    for i : beats_t do
      if i < frag_beats(queue[0].frag) then
        assert pages[queue[0].pages[i]].owner = O_QUEUE "read of a page that was not granted";
        pages[queue[0].pages[i]].owner := O_READER;
        reader.pages[i] := queue[0].pages[i];
      end;
    end;
  end;

  for i : index_t do
    if i + 1 < depth then
      queue[i] := queue[i + 1];
    end;
  end;
  depth := depth - 1;
  undefine queue[depth];
end;

-- Each page here holds one beat, so it is freed at the read of that beat
rule "reader sends a beat"
  reader.busy & credits > 0
==>
var last : boolean;
begin
  credits := credits - 1;
  if reader.marker then
    deliver(G_READER, reader.ctx, reader.key, true, 0, true, true);
    clear_reader();
  else
    last := reader.issued + 1 = frag_beats(reader.frag);
    release_page(reader.pages[reader.issued], O_READER);
    undefine reader.pages[reader.issued];
    deliver(G_READER, reader.ctx, reader.key, false, reader.frag, reader.issued = 0, last);
    if last then
      clear_reader();
    else
      reader.issued := reader.issued + 1;
    end;
  end;
end;

rule "host takes a beat"
  credits < CREDITS
==>
begin
  cover "cut-through beat waits for a credit" admit.state = A_CUT & credits = 0;
  credits := credits + 1;
end;

-- ============================================================================
-- Timeout and cleanup pass
-- ============================================================================

ruleset e : ctx_t do
  rule "timeout"
    entries[e].state = E_VALID & !entries[e].aborting
  ==>
  begin
    entries[e].aborting := true;
  end;
end;

ruleset e : ctx_t do
  rule "cleanup pass queues the marker"
    entries[e].state = E_VALID
    & entries[e].aborting
    & idle(e)
    & depth < QUEUE
    & !claim()
  ==>
  var k : key_t;
  begin
    cover "abort frees stored pages" holds_slots(e);
    k := entries[e].key;
    release_slots(e);
    push(true, e, k);
    entries[e].state := E_CLEANUP;
    undefine entries[e].key;
    undefine entries[e].expected;
    undefine entries[e].aborting;
  end;
end;

ruleset e : ctx_t do
  rule "cleanup pass frees the entry"
    entries[e].state = E_CLEANUP & idle(e)
  ==>
  begin
    release_slots(e);
    clear_entry(e);
  end;
end;

-- ============================================================================
-- End of traffic
-- ============================================================================

function quiet () : boolean;
begin
  return sent = SENDS
       & admit.state = A_EMPTY
       & depth = 0
       & !reader.busy
       & credits = CREDITS
       & (forall e : ctx_t do entries[e].state = E_FREE endforall);
end;

rule "traffic ends"
  quiet()
==>
begin
  assert forall p : page_t do pages[p].owner = O_FREE endforall "page leaked";
  assert reserved = 0 "reservation leaked";
  assert forall e : ctx_t do !holds_slots(e) endforall "slot leaked";
  assert forall e : ctx_t do hosts[e].closed endforall "datagram left open at the host";
end;

-- Every rule moves a bounded measure on (fragments sent, beats delivered,
-- credits, one timeout for each datagram), so the state graph has no cycle
-- and a stuck state that is not quiet stands for every failure to drain.

-- ============================================================================
-- Invariants and cover points
-- ============================================================================

cover "held for the output"
  admit.state = A_PENDING & admit_in_order() & outcome() = D_HOLD;

cover "held for a slot"
  admit.state = A_PENDING & !admit_in_order() & admit_hit()
  & !free_slot(admit.ctx) & outcome() = D_HOLD;

cover "held for pages"
  admit.state = A_PENDING & !admit_in_order()
  & (!admit_hit() | free_slot(admit.ctx)) & outcome() = D_HOLD;

invariant "reservations covered by free pages"
  reserved <= free_pages();

function holders (p : page_t) : reserve_t;
var n : reserve_t;
begin
  n := 0;
  for e : ctx_t do
    for s : slot_t do
      if slots[e][s].state != S_FREE then
        for i : beats_t do
          if i < slots[e][s].taken & slots[e][s].pages[i] = p then n := n + 1; end;
        end;
      end;
    end;
  end;
  for q : index_t do
    if q < depth & !queue[q].marker then
      for i : beats_t do
        if i < frag_beats(queue[q].frag) & queue[q].pages[i] = p then n := n + 1; end;
      end;
    end;
  end;
  if reader.busy & !reader.marker then
    for i : beats_t do
      if i >= reader.issued & i < frag_beats(reader.frag) & reader.pages[i] = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "one owner for each page"
  forall p : page_t do
    (pages[p].owner = O_FREE -> holders(p) = 0)
    & (pages[p].owner != O_FREE -> holders(p) = 1)
    & (pages[p].owner = O_WRITER -> slots[pages[p].ctx][pages[p].slot].state = S_WRITING)
    & (pages[p].owner = O_SLOT -> slots[pages[p].ctx][pages[p].slot].state = S_WRITTEN)
  endforall;

invariant "two valid entries never hold one key"
  forall a : ctx_t do forall b : ctx_t do
    (a != b & entries[a].state = E_VALID & entries[b].state = E_VALID)
      -> entries[a].key != entries[b].key
  endforall endforall;

invariant "slots belong to their entry's datagram"
  forall e : ctx_t do forall s : slot_t do
    (entries[e].state = E_VALID & slots[e][s].state != S_FREE)
      -> slots[e][s].key = entries[e].key
  endforall endforall;

invariant "a free entry holds no slot"
  forall e : ctx_t do
    entries[e].state = E_FREE -> !holds_slots(e)
  endforall;
