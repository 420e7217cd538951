-- ============================================================================
-- messages.m : fragment ordering protocol between the units
-- ============================================================================

-- Cut down to finish within five minutes.  It has two slots per context, not
-- four, and the source sends five fragments in all, any kind any number of
-- times.  Every unit takes one egress credit whatever its length, and the
-- reader sends a unit in one step.  Commands are left out, and so is the
-- length rule, since a timeout can already request an abort in any state.

const
  CONTEXTS : 2;
  SLOTS    : 2;
  PAGES    : 4;
  KEYS     : 2;
  QUEUE    : 2;
  CREDITS  : 2;
  SENDS    : 5;

type
  ctx_t     : 0 .. CONTEXTS - 1;
  slot_t    : 0 .. SLOTS - 1;
  page_t    : scalarset (PAGES);
  key_t     : scalarset (KEYS);
  frag_t    : 0 .. 4;
  unit_t    : 0 .. 4;
  count_t   : 0 .. SENDS;
  taken_t   : 0 .. 2;
  index_t   : 0 .. QUEUE - 1;
  depth_t   : 0 .. QUEUE;
  credit_t  : 0 .. CREDITS;
  reserve_t : 0 .. PAGES;

  entry_state_t : enum { E_FREE, E_VALID, E_DRAIN };
  slot_state_t  : enum { S_FREE, S_WRITING, S_WRITTEN, S_GRANTED };
  owner_t       : enum { O_FREE, O_WRITER, O_SLOT, O_READER };
  admit_state_t : enum { A_EMPTY, A_PENDING, A_CUT, A_STORE };
  outcome_t     : enum { D_HOLD, D_CUT, D_STORE, D_DUP, D_DROP, D_ABORT };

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
    state : slot_state_t;
    frag  : frag_t;
    key   : key_t;
    eop    : boolean;
    orphan : boolean;
    taken  : taken_t;
    pages  : array [0 .. 1] of page_t;
  end;

  page_rec_t : record
    owner : owner_t;
    ctx   : ctx_t;
    slot  : slot_t;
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
    done   : taken_t;
    pages  : array [0 .. 1] of page_t;
  end;

  admit_t : record
    state    : admit_state_t;
    key      : key_t;
    frag     : frag_t;
    reserved : boolean;
    bound    : boolean;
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
  credits  : credit_t;

-- ============================================================================
-- Fragments of one datagram
-- ============================================================================

-- Fragment 3 covers units 0 and 1, so it overlaps fragments 0 and 1.
-- Fragment 4 lies past the end of the datagram, as a stray one would.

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

function frag_pages (f : frag_t) : taken_t;
begin
  if f = 1 | f = 3 then return 2; end;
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

-- A slot at the expected offset counts as progress while it is still being
-- written, because the writer marks it a few cycles after its eop.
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
  return exists e : ctx_t do exists s : slot_t do slot_ready(e, s) endexists endexists;
end;

function reading_out () : boolean;
begin
  return depth > 0 | reader.busy;
end;

function holds_pages (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state != S_FREE & slots[e][s].taken > 0 endexists;
end;

function queued (e : ctx_t) : boolean;
begin
  return exists i : index_t do i < depth & queue[i].ctx = e endexists;
end;

function in_admit (e : ctx_t) : boolean;
begin
  return admit.state != A_EMPTY & admit.bound & admit.ctx = e;
end;

function writing (e : ctx_t) : boolean;
begin
  return exists s : slot_t do slots[e][s].state = S_WRITING endexists;
end;

function output_free () : boolean;
begin
  return depth = 0 & !reader.busy & credits > 0;
end;

function outcome () : outcome_t;
var
  e        : ctx_t;
  o        : unit_t;
  size     : taken_t;
  pages_ok : boolean;
begin
  e        := admit.ctx;
  o        := frag_offset(admit.frag);
  size     := frag_pages(admit.frag);
  pages_ok := admit.reserved | free_pages() - reserved >= size;

  if entries[e].aborting then return D_DROP; end;
  if o < entries[e].expected | slot_at(e, o) then return D_DUP; end;

  if o = entries[e].expected then
    if output_free() then return D_CUT; end;
    if free_slot(e) & pages_ok then return D_STORE; end;
    return D_HOLD;
  end;

  if free_slot(e) & pages_ok then return D_STORE; end;
  if !free_slot(e) then
    if slot_progress(e) then return D_HOLD; end;
    return D_ABORT;
  end;
  if ready_work() | reading_out() then return D_HOLD; end;
  return D_ABORT;
end;

-- ============================================================================
-- Host side checks
-- ============================================================================

procedure deliver (e : ctx_t; k : key_t; f : frag_t);
begin
  assert !hosts[e].closed "data after the end of its datagram";
  assert hosts[e].key = k "data under another datagram's tag";
  assert frag_offset(f) = hosts[e].next "data out of offset order";
  hosts[e].next := frag_end(f);
  if frag_last(f) then
    hosts[e].closed := true;
    undefine hosts[e].next;
  end;
end;

procedure deliver_marker (e : ctx_t; k : key_t);
begin
  assert !hosts[e].closed "marker after the end of its datagram";
  assert hosts[e].key = k "marker under another datagram's tag";
  hosts[e].closed := true;
  undefine hosts[e].next;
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
  undefine slots[e][s].eop;
  undefine slots[e][s].orphan;
  undefine slots[e][s].taken;
  undefine slots[e][s].pages;
end;

procedure release_slot (e : ctx_t; s : slot_t; from : owner_t);
begin
  for i : taken_t do
    if i < slots[e][s].taken then
      release_page(slots[e][s].pages[i], from);
    end;
  end;
  clear_slot(e, s);
end;

procedure clear_entry (e : ctx_t);
begin
  entries[e].state := E_FREE;
  undefine entries[e].key;
  undefine entries[e].expected;
  undefine entries[e].aborting;
  undefine entries[e].tail;
end;

-- A released entry becomes free once its last unit has left the reader and
-- the writer has finished every slot that it was still filling.
procedure settle (e : ctx_t);
begin
  if entries[e].state = E_DRAIN
     & !entries[e].tail
     & (forall s : slot_t do slots[e][s].state = S_FREE endforall)
  then
    clear_entry(e);
  end;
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

-- The fragment with the last flag has left in order.  Slots left behind lie
-- below the expected offset.  A written one is released with its pages now,
-- while one still being written is released by the writer when it finishes,
-- because its pages belong to the writer until then.
procedure complete (e : ctx_t; delivered : boolean);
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
  entries[e].tail  := !delivered;
  undefine entries[e].expected;
  undefine entries[e].aborting;
  settle(e);
end;

procedure clear_admit ();
begin
  admit.state := A_EMPTY;
  undefine admit.key;
  undefine admit.frag;
  undefine admit.reserved;
  undefine admit.bound;
  undefine admit.ctx;
  undefine admit.slot;
end;

procedure drop ();
begin
  if admit.reserved then
    reserved := reserved - frag_pages(admit.frag);
  end;
  clear_admit();
end;

procedure finish_reader ();
begin
  if reader.marker | frag_last(reader.frag) then
    assert entries[reader.ctx].state = E_DRAIN & entries[reader.ctx].tail "last unit for an entry that is not draining";
    entries[reader.ctx].tail := false;
    settle(reader.ctx);
  end;
  reader.busy := false;
  undefine reader.marker;
  undefine reader.ctx;
  undefine reader.key;
  undefine reader.frag;
  undefine reader.done;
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
  reader.busy := false;
  undefine reader.marker;
  undefine reader.ctx;
  undefine reader.key;
  undefine reader.frag;
  undefine reader.done;
  undefine reader.pages;
  clear_admit();
  credits := CREDITS;
end;

-- ============================================================================
-- Fragment source and ingress reservation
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
    admit.bound    := false;
    admit.reserved := free_pages() - reserved >= frag_pages(f);
    if admit.reserved then
      reserved := reserved + frag_pages(f);
    end;
  end;
end;

-- ============================================================================
-- Admission
-- ============================================================================

rule "admit looks up the key"
  admit.state = A_PENDING & !admit.bound
==>
var
  hit   : boolean;
  found : boolean;
  e     : ctx_t;
begin
  hit := false;
  for c : ctx_t do
    if entries[c].state = E_VALID & entries[c].key = admit.key then
      hit := true;
      e   := c;
    end;
  end;

  if hit then
    if entries[e].aborting then
      drop();
    else
      admit.bound := true;
      admit.ctx   := e;
    end;
  else
    found := false;
    for c : ctx_t do
      if !found & entries[c].state = E_FREE then
        found := true;
        e     := c;
      end;
    end;
    if found then
      cover "entry reused" sent > 2;
      assert hosts[e].closed "entry reused before its datagram ended at the host";
      assert !queued(e) & !(reader.busy & reader.ctx = e) "entry reused while read out";
      entries[e].state    := E_VALID;
      entries[e].key      := admit.key;
      entries[e].expected := 0;
      entries[e].aborting := false;
      entries[e].tail     := false;
      hosts[e].closed     := false;
      hosts[e].next       := 0;
      hosts[e].key        := admit.key;
      admit.bound         := true;
      admit.ctx           := e;
    else
      drop();
    end;
  end;
end;

-- The entry can be released by a grant or an abort while the fragment waits,
-- and the fragment is then looked up again.
rule "admit requalifies"
  admit.state = A_PENDING & admit.bound & entries[admit.ctx].state != E_VALID
==>
begin
  cover "fragment looked up again" true;
  admit.bound := false;
  undefine admit.ctx;
end;

rule "admit decides"
  admit.state = A_PENDING
  & admit.bound
  & entries[admit.ctx].state = E_VALID
  & outcome() != D_HOLD
==>
var
  e     : ctx_t;
  f     : frag_t;
  size  : taken_t;
  found : boolean;
  s     : slot_t;
begin
  e    := admit.ctx;
  f    := admit.frag;
  size := frag_pages(f);
  assert entries[e].state = E_VALID & entries[e].key = admit.key "fragment joins the wrong context";

  switch outcome()
  case D_CUT:
    credits := credits - 1;
    if admit.reserved then
      reserved := reserved - size;
    end;
    deliver(e, admit.key, f);
    entries[e].expected := frag_end(f);
    admit.state := A_CUT;
    undefine admit.reserved;
    if frag_last(f) then
      complete(e, true);
    end;

  case D_STORE:
    if !admit.reserved then
      reserved := reserved + size;
    end;
    found := false;
    for c : slot_t do
      if !found & slots[e][c].state = S_FREE then
        found := true;
        s     := c;
      end;
    end;
    slots[e][s].state := S_WRITING;
    slots[e][s].frag  := f;
    slots[e][s].key   := admit.key;
    slots[e][s].eop    := false;
    slots[e][s].orphan := false;
    slots[e][s].taken  := 0;
    admit.state       := A_STORE;
    admit.slot        := s;
    undefine admit.reserved;

  case D_DUP, D_DROP:
    drop();

  case D_ABORT:
    cover "dropped for want of a slot" !free_slot(e);
    cover "dropped for want of pages" free_slot(e);
    entries[e].aborting := true;
    if !reading_out() then
      for c : ctx_t do
        if c != e & entries[c].state = E_VALID & holds_pages(c) then
          cover "oldest context aborted for pages" true;
          entries[c].aborting := true;
        end;
      end;
    end;
    drop();
  end;
end;

rule "eop passes M2"
  admit.state = A_CUT | admit.state = A_STORE
==>
begin
  if admit.state = A_STORE then
    assert slots[admit.ctx][admit.slot].state = S_WRITING "eop for a slot that is not being written";
    slots[admit.ctx][admit.slot].eop := true;
  end;
  clear_admit();
end;

-- ============================================================================
-- Store writer
-- ============================================================================

ruleset e : ctx_t; s : slot_t; p : page_t do
  rule "writer takes a page"
    slots[e][s].state = S_WRITING
    & slots[e][s].taken < frag_pages(slots[e][s].frag)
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
  rule "writer marks the slot written"
    slots[e][s].state = S_WRITING
    & slots[e][s].eop
    & slots[e][s].taken = frag_pages(slots[e][s].frag)
  ==>
  begin
    if slots[e][s].orphan then
      cover "slot left behind released by the writer" true;
      release_slot(e, s, O_WRITER);
      settle(e);
    else
      for i : taken_t do
        if i < slots[e][s].taken then
          assert pages[slots[e][s].pages[i]].owner = O_WRITER "written page not owned by the writer";
          pages[slots[e][s].pages[i]].owner := O_SLOT;
        end;
      end;
      slots[e][s].state := S_WRITTEN;
      undefine slots[e][s].eop;
      undefine slots[e][s].orphan;
    end;
  end;
end;

-- ============================================================================
-- Splice scheduler
-- ============================================================================

ruleset e : ctx_t; s : slot_t do
  rule "grant"
    admit.state != A_CUT & depth < QUEUE & slot_ready(e, s)
  ==>
  begin
    slots[e][s].state := S_GRANTED;
    entries[e].expected := frag_end(slots[e][s].frag);
    push(false, e, s, slots[e][s].key, slots[e][s].frag);
    if frag_last(slots[e][s].frag) then
      cover "datagram completed by a grant" true;
      complete(e, false);
    end;
  end;
end;

-- ============================================================================
-- Splice reader and egress
-- ============================================================================

rule "reader takes the queue head"
  !reader.busy & depth > 0 & admit.state != A_CUT
==>
var
  e : ctx_t;
  s : slot_t;
begin
  e := queue[0].ctx;
  reader.busy   := true;
  reader.marker := queue[0].marker;
  reader.ctx    := e;
  reader.key    := queue[0].key;
  reader.done   := 0;
  if !queue[0].marker then
    s := queue[0].slot;
    reader.frag := queue[0].frag;
    assert slots[e][s].state = S_GRANTED "read of a slot that was not granted";
    for i : taken_t do
      if i < slots[e][s].taken then
        assert pages[slots[e][s].pages[i]].owner = O_SLOT "granted page not owned by its slot";
        pages[slots[e][s].pages[i]].owner := O_READER;
        undefine pages[slots[e][s].pages[i]].ctx;
        undefine pages[slots[e][s].pages[i]].slot;
        reader.pages[i] := slots[e][s].pages[i];
      end;
    end;
    clear_slot(e, s);
  end;

  for i : index_t do
    if i + 1 < depth then
      queue[i] := queue[i + 1];
    end;
  end;
  depth := depth - 1;
  undefine queue[depth];
end;

rule "reader sends the unit"
  reader.busy & credits > 0
==>
begin
  credits := credits - 1;
  if reader.marker then
    deliver_marker(reader.ctx, reader.key);
  else
    for i : taken_t do
      if i < frag_pages(reader.frag) then
        release_page(reader.pages[i], O_READER);
      end;
    end;
    deliver(reader.ctx, reader.key, reader.frag);
  end;
  finish_reader();
end;

rule "host takes a unit"
  credits < CREDITS
==>
begin
  credits := credits + 1;
end;

-- ============================================================================
-- Timeout and abort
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
  rule "abort"
    entries[e].state = E_VALID
    & entries[e].aborting
    & !writing(e)
    & !in_admit(e)
    & !queued(e)
    & !(reader.busy & reader.ctx = e)
    & depth < QUEUE
  ==>
  var k : key_t;
  begin
    cover "abort releases stored pages" holds_pages(e);
    for s : slot_t do
      assert slots[e][s].state != S_GRANTED "abort of a granted slot";
      if slots[e][s].state = S_WRITTEN then
        release_slot(e, s, O_SLOT);
      end;
    end;
    k := entries[e].key;
    entries[e].state := E_DRAIN;
    entries[e].tail  := true;
    undefine entries[e].expected;
    undefine entries[e].aborting;
    push(true, e, 0, k, 0);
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
  assert forall e : ctx_t do forall s : slot_t do slots[e][s].state = S_FREE endforall endforall "slot leaked";
  assert forall e : ctx_t do hosts[e].closed endforall "datagram left open at the host";
end;

-- Every rule makes progress on a bounded measure (fragments sent, units
-- queued, credits, one timeout per datagram), so the state graph has no cycle.
-- A stuck state that is not quiet therefore stands for every failure to drain,
-- and no separate liveness property is checked.

-- ============================================================================
-- Invariants and cover points
-- ============================================================================

cover "held for the output"
  admit.state = A_PENDING & admit.bound & entries[admit.ctx].state = E_VALID
  & frag_offset(admit.frag) = entries[admit.ctx].expected & outcome() = D_HOLD;

cover "held for a slot"
  admit.state = A_PENDING & admit.bound & entries[admit.ctx].state = E_VALID
  & frag_offset(admit.frag) > entries[admit.ctx].expected
  & !free_slot(admit.ctx) & outcome() = D_HOLD;

cover "held for pages"
  admit.state = A_PENDING & admit.bound & entries[admit.ctx].state = E_VALID
  & frag_offset(admit.frag) > entries[admit.ctx].expected
  & free_slot(admit.ctx) & outcome() = D_HOLD;

invariant "reservations covered by free pages"
  reserved <= free_pages();

invariant "one owner for each page"
  forall p : page_t do
    (pages[p].owner = O_FREE
      -> !(exists e : ctx_t do exists s : slot_t do exists i : taken_t do
            slots[e][s].state != S_FREE & i < slots[e][s].taken & slots[e][s].pages[i] = p
          endexists endexists endexists)
         & !(reader.busy & !reader.marker
             & exists i : taken_t do
                 i >= reader.done & i < frag_pages(reader.frag) & reader.pages[i] = p
               endexists))
    & (pages[p].owner = O_WRITER
      -> slots[pages[p].ctx][pages[p].slot].state = S_WRITING)
    & (pages[p].owner = O_SLOT
      -> (slots[pages[p].ctx][pages[p].slot].state = S_WRITTEN
          | slots[pages[p].ctx][pages[p].slot].state = S_GRANTED))
    & ((pages[p].owner = O_WRITER | pages[p].owner = O_SLOT)
      -> exists i : taken_t do
           i < slots[pages[p].ctx][pages[p].slot].taken
           & slots[pages[p].ctx][pages[p].slot].pages[i] = p
         endexists)
    & (pages[p].owner = O_READER
      -> reader.busy & !reader.marker
         & exists i : taken_t do
             i >= reader.done & i < frag_pages(reader.frag) & reader.pages[i] = p
           endexists)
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
