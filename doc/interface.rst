==================================
frag_reasm interface specification
==================================

1 Design
========

frag_reasm reassembles IPv4 fragments for one 10 Gb/s capture port. It takes
fragments and in-band commands on the west stream and delivers fragment data,
abort markers and command responses on the east stream. Both streams are
128 bits wide with a valid/ready handshake. A fragment at the expected offset
of its datagram is cut through to the east port with a fixed latency. Other
fragments are stored and later spliced out in offset order. Every datagram
that is tracked by the block ends either with a fragment flagged as its last
(out_eod) or with an abort marker.

The block has one clock (clk) and one synchronous reset (rst_n). Its size is
set by one parameter, which this design fixes at 44, and the other
capacities are fixed. They are listed in the following table.

============  ==========  =====  ==========================================
Name          Value       Range  Meaning
============  ==========  =====  ==========================================
CONTEXTS      44          32-72  context entries (datagrams tracked at once)
SLOTS         4           fixed  stored fragments per context
PAGES         96          fixed  pages of 256 bytes (16 beats) in the store
============  ==========  =====  ==========================================

Port widths do not depend on CONTEXTS. The context tag out_ctx takes values
from 0 to CONTEXTS - 1.


2 Ports
=======

Every port is synchronous to the rising edge of clk. Every output comes
straight from a register, and no input reaches an output through logic alone.
The west ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 60

   * - Port
     - Dir
     - Width
     - Description
   * - in_valid
     - in
     - 1
     - a beat is offered
   * - in_ready
     - out
     - 1
     - the block takes the offered beat at the next rising edge
   * - in_data
     - in
     - 128
     - payload or command beat, byte 0 in bits 7:0
   * - in_sop
     - in
     - 1
     - first beat of a unit
   * - in_eop
     - in
     - 1
     - last beat of a unit
   * - in_empty
     - in
     - 4
     - number of unused bytes in the final beat of a fragment
   * - in_kind
     - in
     - 2
     - unit kind: 0 fragment, 1 configuration write, 2 counter read,
       3 reserved
   * - in_key
     - in
     - 88
     - reassembly key, made of the IPv4 source and destination addresses,
       the protocol and the identification
   * - in_offset
     - in
     - 13
     - fragment offset in units of 8 bytes
   * - in_mf
     - in
     - 1
     - more-fragments flag
   * - in_length
     - in
     - 16
     - payload length in bytes
   * - in_tstamp
     - in
     - 32
     - capture timestamp

The east ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 60

   * - Port
     - Dir
     - Width
     - Description
   * - out_valid
     - out
     - 1
     - a beat is offered
   * - out_ready
     - in
     - 1
     - the sink takes the offered beat at the next rising edge
   * - out_data
     - out
     - 128
     - fragment data, abort marker or command response, byte 0 in bits 7:0
   * - out_sop
     - out
     - 1
     - first beat of a unit
   * - out_eop
     - out
     - 1
     - last beat of a unit
   * - out_empty
     - out
     - 4
     - unused bytes in the last beat of a fragment
   * - out_kind
     - out
     - 2
     - unit kind: 0 fragment data, 1 abort marker, 2 counter report,
       3 write acknowledge
   * - out_ctx
     - out
     - 7
     - context tag of the datagram
   * - out_sod
     - out
     - 1
     - the fragment starts the datagram (offset 0)
   * - out_eod
     - out
     - 1
     - the fragment completes the datagram
   * - out_offset
     - out
     - 13
     - fragment offset in units of 8 bytes
   * - out_tstamp
     - out
     - 32
     - capture timestamp of the fragment

The clock, reset and scan ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 60

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock, 100 MHz in operation
   * - rst_n
     - in
     - 1
     - reset, active low, sampled at the rising edge of clk
   * - scan_en
     - in
     - 1
     - scan shift enable, must be held low in operation
   * - scan_in
     - in
     - 8
     - scan chain inputs, ignored in operation
   * - scan_out
     - out
     - 8
     - scan chain outputs, carry no function in operation

The scan outputs are driven low in the RTL and connected to the chains in
layout. Their value outside scan shift must be ignored. The timing budgets of
the ports are given in the frag_reasm specification, section 3.2.


3 Handshake
===========

A beat is transferred at a rising edge of clk at which valid and ready are
both high. This holds for both streams.

On the west port the source may hold in_valid low between any two beats,
inside a unit or between units. The block does not require an offered beat to
be held while in_ready is low, so the source may change or withdraw it. The
block may lower in_ready at any time, for example while it holds a fragment,
while it pads a short fragment, while the output is congested and during
reset. Inputs other than in_valid are ignored while in_valid is low.

On the east port out_ready may change in every cycle. The block raises
out_valid whether or not out_ready is high. Once out_valid is high,
out_valid and every other east output keep their values until the beat is
transferred. The block may hold
out_valid low between any two beats, inside a unit too. The east outputs other
than out_valid have no meaning while out_valid is low.


4 West stream
=============

4.1 Units and the descriptor
----------------------------

The west stream carries units. A unit starts with a beat that has in_sop high
and ends with a beat that has in_eop high, and a one-beat unit has both. The
kind of the unit (in_kind) and its descriptor (in_key, in_offset, in_mf,
in_length and in_tstamp) are read from the first beat only and are ignored
on every other beat.

In a fragment, beat b holds payload bytes 16b to 16b + 15, with byte 0 of the
beat in in_data[7:0]. The payload of a fragment of L bytes fills
N = max(1, ceil(L / 16)) beats. In the last beat the unused bytes are the
highest-numbered ones, and their number is (16 - L mod 16) mod 16. The block
compares in_key as one 88-bit value and interprets none of its fields.

4.2 Framing
-----------

At any time the ingress is either idle, which means it waits for a first
beat, or inside a unit. A beat with in_sop high taken while idle starts a
unit of kind in_kind. The length of
a fragment is authoritative, and in_eop only confirms it. The outcome of every
framing case is given in the following table. Each row that names
framing_error adds exactly one to that counter.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - idle, beat with in_sop low
     - the beat is discarded, framing_error counts every such beat
   * - fragment, in_eop high on beat N
     - normal end. If L is not 0 and in_empty differs from
       (16 - L mod 16) mod 16, framing_error counts it and nothing else
       changes.
   * - fragment, in_eop high on beat k < N
     - the block appends N - k beats of zeros itself, with in_ready low
       meanwhile, so the fragment keeps its length, and framing_error counts
       it
   * - fragment, in_eop low on beat N
     - further beats are accepted and thrown away until a beat with in_eop
       high has been taken, that beat included, and framing_error counts
       it
   * - fragment, in_sop high on beats 2 to N
     - ignored, the beats are data beats
   * - command (kind 1 or 2), in_eop low on its beat
     - the command is executed, further beats are thrown away until a beat
       with in_eop high has been taken, that beat included, and
       framing_error counts it
   * - kind 3
     - every beat of the unit, the one with in_eop high included, is thrown
       away, and framing_error counts the unit once

in_sop is ignored on every beat that is being discarded. in_empty is ignored
on every beat except the last beat of a fragment.


5 Fragments
===========

5.1 Decision
------------

Every fragment takes exactly one decision: cut through, stored, or dropped. A
fragment can also be held before its decision (section 5.4). In this section
K is the key of the fragment, O its offset, M its more-fragments flag, L its
length in bytes, and E = O + ceil(L / 8) its end offset. A context holds the
expected offset of its datagram, which is the offset at which the next
fragment in order must start. The decision is made in the decision stage,
which a first beat reaches two edges after it was accepted unless a unit
ahead of it is held. The checks below are made in the order given, and the
first that applies decides.

1. Length rule. When L is 0, or O x 8 + L exceeds 65,535, or M is 1 and L is
   not a multiple of 8, the fragment is dropped and counted in
   frag_malformed, and no context is allocated for it. If K has a context,
   an abort of that context is requested with reason 3. A context that is
   already aborting keeps its first reason.
2. Lookup. K hits the context that holds K. Without a hit, K gets a new
   context with expected offset 0 and age 0. When every entry is in use,
   the fragment is dropped and counted in frag_no_resource, no existing
   context changes, and the fragment is not held. Which free entry is
   allocated is not specified. An entry stays in use after its datagram ends
   until its last unit has been queued for the east port, the splice reader
   holds nothing of it, and no fragment of it is still being written into
   the store. Entries are then released one at a time, at up to one in
   every cycle, a few cycles later, and the delay is not specified. The lookup is repeated in every cycle
   that the fragment is held, so a fragment whose context is released while
   it is held is taken as a new datagram.
3. Aborting context. When the context is aborting (section 6), the fragment
   is dropped and counted in frag_no_resource.
4. Duplicate. When O is below the expected offset, or O is the offset of a
   fragment that is stored for the context, the fragment is dropped and
   counted in frag_dup. The context is not changed.
5. In order. When O equals the expected offset, the fragment is cut through
   if the output is free. Otherwise it is stored if a slot and its pages are
   free and no abort marker is in flight (section 6). Otherwise it is held
   (section 5.4) and is cut through once the output is free, or stored if a
   slot and its pages become free first while no marker is in flight. A
   fragment in order is never dropped for want of slots or pages.
6. Out of order. When O is above the expected offset, the fragment is stored
   if a slot and its pages are free. Otherwise it is held or dropped as
   section 5.4 describes.

The output is free when no abort is about to queue its marker, no stored
fragment or marker is queued for reading or being read, and at least one
place of the output FIFO is free. The FIFO has
16 places besides the east output register, and every east beat takes one
when it is committed. The following table gives where each beat takes its
place.

===================  ==============================================
Beat                 Place taken
===================  ==============================================
cut-through beat     as the beat reaches the decision stage. A beat
                     that finds no place waits there, and in_ready
                     falls once the stages behind it are full.
command response     as the command leaves the port register, which
                     it does only while at least 3 places are free
splice reader beat   as the reader reads it out, a marker included
===================  ==============================================

A beat transferred on the east port at edge x frees its place at edge x + 1.
A cut-through fragment keeps the output from its decision until its last
beat has passed the decision stage, also while one of its beats waits for a
place.

A fragment needs ceil(N / 16) pages. A fragment of more than 96 pages
(1,536 beats) can never be stored. When such a fragment is out of order it
is dropped at once, counted in frag_no_resource, and requests an abort of its
own context with reason 2, a context being allocated for a new key as
section 5.4 describes. It requests no reason-4 abort, because freeing pages
would not help it.

A cut-through fragment advances the expected offset to E when it is decided.
A stored fragment advances it to E when it leaves in order (section 5.2). The
counters frag_cut and frag_stored count decisions, and a fragment that is
stored and later spliced is counted once, in frag_stored. Every fragment
accepted on the west port is counted in frag_accepted, so once no fragment is
in flight frag_accepted equals the sum of frag_cut, frag_stored, frag_dup,
frag_malformed and frag_no_resource (modulo 2^32).

5.2 Stored fragments and splicing
---------------------------------

A stored fragment is ready when its offset equals the expected offset of its
context. A ready fragment is granted, the expected offset advances to its end
offset, and the fragment is read out of the store and sent east as a whole
unit. A stored fragment that becomes ready by this advance is granted in
turn, so a chain of stored fragments leaves in offset order. Ready fragments
of different contexts are granted in rotation, and their order on the east
port is not specified.

A stored fragment whose offset the expected offset passes without equalling
it (an overlap) is never delivered. It keeps its slot and pages until its
context is released after completion or abort. A stored fragment of an
aborting context is never granted.

The block does not check a fragment against the end of its datagram. A stray
fragment at or beyond that end that arrives before the datagram completes is
decided like any other fragment out of order, and frag_stored counts it when
it is stored. When the datagram completes, a stray fragment that is still
stored is released without being delivered. A stray fragment that arrives
after completion starts a new datagram, as section 5.3 gives.

5.3 Completion
--------------

The fragment with M equal to 0 that leaves in order completes the datagram,
at its cut-through decision or at its grant. It carries out_eod high and
datagram_done counts it. The context is closed at that moment, so a later
fragment with the same key starts a new datagram in a new context, with
expected offset 0. A remaining stored fragment is never delivered. The
remaining slots and pages, and then the entry, are released once no
fragment of the context is still being written, cut through or read out. An
aborting context cannot complete, because none of its fragments is cut
through or granted. An abort requested in the same cycle as the completion
is ignored, so no abort marker is sent and no abort counter counts it.

5.4 Held fragments
------------------

A held fragment waits before its decision, and in_ready falls once the
stages behind it are full. Its checks are made again in every cycle against
the current state of its context, and the decision is the one reached in the cycle in which it leaves
the hold. The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - in order, output busy, and no slot or no pages free or a marker in
       flight
     - held. No stored fragment of any context is granted while it waits,
       while an abort marker is queued ahead of it. When the output is free,
       the fragment is cut through. If a slot and its pages become free
       first while no marker is in flight, it is stored.
   * - out of order, no free slot
     - held while a stored fragment of its context is at the expected
       offset, also while that fragment is still being written into the
       store. Such a fragment is granted in turn, which frees its slot for
       the held fragment. When every slot holds a fragment that waits for a
       missing one, the fragment is dropped.
   * - out of order, not enough free pages
     - held while pages can still come back. That is the case while a
       stored fragment of any context is ready, a stored fragment or marker
       is queued for reading or being read out, an aborting or completed
       context still holds stored fragments, pages were freed or a drop
       for lack of pages occurred in the last few cycles, or one of the two
       decisions before it cut a fragment through, stored one at its
       expected offset or requested an abort. When none of these holds, the
       fragment is dropped. Pages already reserved for the
       fragment behind it do not count as free.
   * - its context becomes aborting while it is held
     - dropped in the next cycle and counted in frag_no_resource

A drop for lack of a slot or of pages counts in frag_no_resource and
requests an abort of the fragment's own context with reason 2. When the key
has no context yet, a free entry is allocated for it in the aborting state,
so that the datagram still ends with a marker. A drop for lack of pages also
requests an abort with reason 4 of the oldest other context that holds
stored fragments and is not already aborting. The oldest context is the one
with the highest age, and a tie is broken in any order.


6 Aborts
========

An abort ends a datagram that can no longer complete. The reasons are listed
in the following table. The reason is sent in the abort marker.

======  ==============================================  ===============
Reason  Cause                                           Counter
======  ==============================================  ===============
1       timeout                                         abort_timeout
2       no slot or too few pages for a fragment, or a   abort_error
        fragment out of order longer than the store
3       a fragment that breaks the length rule          abort_error
4       page-shortage recovery                          abort_error
======  ==============================================  ===============

A requested abort marks its context aborting at once. A request against a
context that has already completed is ignored. Every later fragment of the
context is dropped and counted in frag_no_resource, and no stored fragment
of it is granted. The abort is carried out later, when none of the following
holds any part of the context: a fragment whose first beat has been decided
but whose last beat has not passed the decision stage or has not been
written to the store, a stored fragment queued for reading or being read
out. A fragment held before its decision is dropped in the cycle after the
request, before the abort can be carried out. When the abort is carried out,
its stored fragments are released unread, one abort marker is queued, and
the abort counter of its reason counts one. The entry becomes free once the
marker has been read out. Aborts are carried out one at a time, at up to one
in every cycle, in an order that is not specified. On an otherwise idle
block with out_ready high, the marker is transferred on the east port 11
edges after the edge at which the abort is requested.

A marker is in flight from the cycle before it is queued until the splice
reader has offered it to the output FIFO. It waits only while a cut-through
fragment of any context, or a command, owns the output, and it goes ahead
of a fragment in order that waits for its decision. While a marker is in
flight, no fragment is cut through and a fragment in order is held rather
than stored, because a stored fragment would take every later fragment of
its datagram out of order. Fragments in order that arrive back to back
therefore lose a few cycles for each marker, and they never hold a marker
back.

An aborting context gets no grants, because the block checks that nothing
of the context is queued or being read one cycle before it carries the abort
out, and that check holds only while no new work of the context can be
queued. The marker therefore follows exactly the fragments of the datagram
that were cut through or granted before the request took effect, and the
datagram cannot complete once it is aborting.

A context's age is 0 at allocation and counts ticks up to 255, where it
stays. A tick comes every TICK_CYCLES + 1 cycles of clk. When TIMEOUT_TICKS
is not 0 and the age of a context is TIMEOUT_TICKS or more, a timeout abort
is requested, so lowering TIMEOUT_TICKS can time out older contexts at once.
A fragment does not reset the age. The phase of the ticks is not specified,
so with both registers unchanged a context allocated at cycle a requests its
timeout between
(TIMEOUT_TICKS - 1) x (TICK_CYCLES + 1) + 1 and
TIMEOUT_TICKS x (TICK_CYCLES + 1) + 2 cycles after a. After a write to
TICK_CYCLES, the next tick comes no later than the larger of the old and the
new value plus one cycles, and the ticks after it come at the new period.

A fragment decided in the same cycle as its context's timeout request may be
decided either as if the request came before it or after it.


7 East stream
=============

7.1 Units
---------

The east stream carries four kinds of unit, shown in the following table.

========  =================  =====================================
out_kind  Unit               Beats
========  =================  =====================================
0         fragment data      the beats of one fragment
1         abort marker       one
2         counter report     one, the response to a counter read
3         write acknowledge  one, the response to a configuration
                             write
========  =================  =====================================

7.2 Fragment data
-----------------

A fragment of L bytes at offset O leaves as N beats, with out_sop on the first
and out_eop on the last. Each beat carries the input beat unchanged, the
unused bytes of the last beat included, or zero for a beat that the ingress
padded. out_empty is (16 - L mod 16) mod 16 on the last beat and 0 on the
others. The following fields are held on every beat of the fragment:

- out_ctx, the context of the datagram
- out_offset, equal to O
- out_tstamp, the in_tstamp of the fragment
- out_sod, high when O is 0
- out_eod, high when the fragment completes the datagram

7.3 Abort marker
----------------

An abort marker is one beat with out_sop and out_eop high. out_ctx is the
context and out_data[3:0] the reason. out_offset is the expected offset when
the abort is carried out, which is the end offset of the last fragment of the
datagram delivered before the marker, or 0 when none was. Every other
out_data bit, out_empty, out_sod, out_eod and out_tstamp are 0.

7.4 Ownership and order
-----------------------

Two sources feed the east stream: units that pass the decision stage
(cut-through fragments and command responses) and units read by the splice
reader (stored fragments and abort markers). Two units never interleave, so
every unit leaves as one contiguous run of beats. The order of units obeys
the following rules:

- Within one datagram, fragment data leaves in offset order without gaps.
  The first fragment delivered starts at offset 0, and each later one starts
  at the end offset of the one before.
- The fragment with out_eod high, or the abort marker, is the last unit of
  its datagram. A datagram has exactly one of the two, unless a reset ends
  it.
- A context tag is reused for a new datagram only after the last unit of the
  previous datagram with that tag has been queued for the east port, so every
  unit of the old datagram leaves before any unit of the new one.
- Cut-through fragments and command responses leave in the order in which
  their first beats were accepted on the west port.
- A command waits in the decision stage until no stored fragment or marker
  is queued for reading or being read, and none is granted or queued while
  it waits. Its response therefore leaves after every stored fragment and
  marker that was queued when the command reached the decision stage, and
  before any that is queued later.
- Order between different datagrams is not specified beyond these rules.


8 Commands and registers
========================

8.1 Command and response beats
------------------------------

A command is a one-beat unit of kind 1 (configuration write) or kind 2
(counter read). Its address is in_data[7:0] and, for a write, its value is
in_data[63:32]. Write data bits above the width of the register are ignored.
All other in_data bits and the descriptor inputs are ignored. A read can
address any register, and a write to a read-only or unknown address has no
effect.

Every command produces one response beat, with the fields in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - out_kind
     - 3 for a configuration write, 2 for a counter read
   * - out_sop, out_eop
     - 1
   * - out_data[7:0]
     - the address of the command
   * - out_data[63:32]
     - the register after the write, or the value read, zero-extended. An
       unknown address gives 0.
   * - other out_data bits, out_empty, out_ctx, out_sod, out_eod,
       out_offset, out_tstamp
     - 0

Commands pass the decision stage in order with fragments, and each waits
there as section 7.4 gives. Responses leave in command order. A response
reports the state after the decisions of every fragment accepted before its
command, and framing_error includes every beat accepted before the command.
A fault of the command's own beat is not included. An event that does not
come from a decision (an abort carried out, or a completion at a grant) is
included when it occurred in an earlier cycle than the one in which the
command passes the decision stage. An event in that same cycle may or may
not be included. A written value takes effect in the cycle after the write
passes the decision stage.

8.2 Register map
----------------

The registers and counters are listed in the following table. Counters count
up by one per event, wrap modulo 2^32, and are cleared only by reset. A
counter counts every event, also when two of its events fall in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 8 10 47

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Content
   * - 0x00
     - TICK_CYCLES
     - rw
     - 16
     - 9999
     - clock cycles per tick, minus one
   * - 0x01
     - TIMEOUT_TICKS
     - rw
     - 8
     - 100
     - age in ticks at which a context times out, 0 for never
   * - 0x02
     - CONTEXTS
     - ro
     - 8
     - CONTEXTS (44)
     - number of context entries
   * - 0x10
     - frag_accepted
     - ro
     - 32
     - 0
     - fragments accepted on the west port, counted at their decision
   * - 0x11
     - frag_cut
     - ro
     - 32
     - 0
     - fragments decided cut through
   * - 0x12
     - frag_stored
     - ro
     - 32
     - 0
     - fragments decided stored
   * - 0x13
     - frag_dup
     - ro
     - 32
     - 0
     - fragments dropped as duplicates or below the expected offset
   * - 0x14
     - frag_malformed
     - ro
     - 32
     - 0
     - fragments dropped by the length rule
   * - 0x15
     - frag_no_resource
     - ro
     - 32
     - 0
     - fragments dropped for a full table, a shortage of slots or pages, a
       length beyond the store, or an aborting context
   * - 0x16
     - framing_error
     - ro
     - 32
     - 0
     - framing faults on the west stream
   * - 0x17
     - datagram_done
     - ro
     - 32
     - 0
     - datagrams completed
   * - 0x18
     - abort_timeout
     - ro
     - 32
     - 0
     - aborts of reason 1 carried out
   * - 0x19
     - abort_error
     - ro
     - 32
     - 0
     - aborts of reasons 2, 3 and 4 carried out

Every other address is unknown.


9 Reset
=======

rst_n is sampled at every rising edge of clk. A single edge with rst_n low is
a complete reset. Let e be the first edge at which rst_n is sampled low. West
and east transfers at edges up to and including e + 1 take place as usual,
and after edge e + 1 in_ready and out_valid are low. Reset throws away every
unit in progress and all stored data, frees every context, slot and page,
puts the registers back to their reset values and clears the counters. It
sends no abort marker. A unit that was not transferred in full on the east
port by edge e + 1 is cut off, so the east stream can end in the middle of a
unit, and nothing accepted before the reset produces output after edge e + 1.

Let m be the first edge after e at which rst_n is sampled high. in_ready is
low after edges m and m + 1 and rises at edge m + 2, so the first beat after
the reset can be transferred at edge m + 3. A command taken at that edge sees
the reset values. out_valid stays low until traffic after the reset produces
output.

After edge e + 1 the east outputs out_sop, out_eop, out_empty, out_kind,
out_ctx, out_sod and out_eod are 0. They keep that value until the port offers
its first beat after the reset, so none of them is unknown after a reset.
out_data, out_offset and out_tstamp have no reset value.


10 Latency and throughput
=========================

10.1 Cut-through latency
------------------------

Latency is counted in rising edges of clk. Let n be the edge at which the
first beat of a cut-through fragment is transferred on the west port. That
beat leaves on the east port at edge n + 6 if it meets no contention, and
never earlier. A fragment meets no contention when all of the
following hold:

1. By section 5.1 it is cut through: it is in order, its context is not
   aborting, and the output is free at its decision.
2. At edge n, every fragment accepted before it has been cut through, has
   left in full, has been dropped or is stored waiting for a missing
   fragment, and no unit ahead of it is held in the decision stage after
   edge n. Every stored fragment and abort marker that becomes due through
   units accepted before it has been transferred on the east port by edge n,
   no abort is pending at edge n, and none falls due between edges n and
   n + 6.
3. out_valid was low at some edge t at or before edge n + 5, and out_ready is
   high at every edge from t to n + 6.

FIGURE cut_through_cycles is the number of rising edges from the transfer of
the first beat on the west port to the transfer of the same beat on the east
port, for a fragment without contention. Its value is 6, and it is the same
for every such fragment in every run.

10.2 Throughput
---------------

FIGURE throughput_pct is 100 times the smaller of two counts taken over a
steady window of at least 10,000 cycles, divided by the cycles of the window.
One count is the number of beats taken on the west port, the other the number
of data beats (out_kind 0) transferred on the east port. With one-beat
fragments in order offered in every cycle and out_ready held high, the block
takes and delivers one beat per cycle in steady state, and throughput_pct is
at least 99.


11 Contention
=============

The following table gives the outcome wherever two requests meet on one
entry, slot, page, counter or port, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Requests that meet
     - Outcome
   * - two fragments of one new key in consecutive decision cycles, also when
       the second is held before its decision
     - the second joins the context that the first allocated, so one context
       is created
   * - a fragment whose key matches a context released before its decision,
       also while the fragment is held
     - the fragment starts a new datagram in a new context
   * - a new datagram while every entry is in use, entries that wait to be
       released included
     - the fragment is dropped (frag_no_resource), no context changes, and
       later units are not delayed
   * - several free entries
     - which one is allocated is free
   * - a fragment at the offset of a stored fragment, or below the expected
       offset
     - the new fragment is dropped (frag_dup)
   * - a cut-through fragment and stored fragments or markers on the east
       port
     - no interleaving inside a unit, offset order within a datagram,
       order between datagrams free
   * - ready stored fragments of several contexts
     - granted in rotation, order free
   * - an in-order fragment and a busy output with no slot or pages
     - the fragment is held, grants stop, and it is cut through once the
       output is free, or stored if a slot and its pages become free first
   * - an in-order fragment and an abort marker in flight
     - the marker goes first, and the fragment is held until the output is
       free
   * - an out-of-order fragment and a full set of slots, or too few pages
     - held or dropped as section 5.4 gives
   * - an abort request and a fragment of the same context in progress
     - the fragment finishes first, the abort is carried out after, and the
       marker is the last unit of the datagram
   * - an abort request and a fragment decided in the same cycle
     - either order
   * - an aborting context with a stored fragment that is or becomes ready
     - the fragment is not granted, and it is released unread when the
       abort is carried out
   * - a stray fragment at or beyond the end of its datagram
     - decided like any other fragment out of order, and released without
       delivery when the datagram completes. After completion it starts a
       new datagram.
   * - a fragment of an aborting context
     - dropped (frag_no_resource)
   * - several aborts waiting
     - carried out one at a time, order free
   * - a released entry and a new datagram
     - the entry is reused only after the last unit of the old datagram has
       been queued for the east port
   * - a completion and a timeout of one context
     - a completion before the request or in the same cycle ends the
       datagram with out_eod and without a marker, and abort_timeout does
       not count. Otherwise the marker ends the datagram, and the completing
       fragment is dropped, stays in the store unread or, arriving after
       the abort is carried out, starts a new datagram.
   * - commands and fragments on the west port
     - decided in arrival order, responses in command order
   * - a command and stored fragments or markers
     - the command waits until none is queued or being read, and the
       response never interleaves with them (section 7.4)
   * - a counter read and an event of that counter in the same cycle
     - as section 8.1 gives
   * - a configuration write and the timer
     - the new value applies from the cycle after the write is decided
   * - a full output FIFO and new east beats
     - in_ready falls, and no beat is lost or repeated
   * - a reset and any traffic
     - the reset wins, as section 9 gives
