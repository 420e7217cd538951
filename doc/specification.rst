=============================
frag_reasm specification
=============================

1 Design
========

frag_reasm puts IPv4 fragments back in order for a single 10 Gb/s capture
port. The capture parser feeds it from the west, and the host DMA engine
takes its output on the east. Each fragment comes as 128-bit beats under a
valid/ready handshake, and its first beat carries a descriptor: the 88-bit
key that identifies the datagram, the offset in units of 8 bytes, the
more-fragments flag, the payload length and the capture timestamp. The key is
looked up in all context entries in parallel, and an entry keeps the expected
offset and the age of its datagram.

When a fragment starts exactly where its datagram has got to, it goes to the
host output directly, 6 cycles after it arrived. A fragment that arrives
early, or that finds the output taken, goes into a store of 96 pages. A
scoreboard with four slots per context notes where each stored fragment
belongs, and the splice scheduler sends it on as soon as the expected offset
reaches it. A datagram that expires, or that can no longer be completed,
gives back its pages and ends with an abort marker. Register writes and
counter reads are commands on the west stream, answered on the east stream.

The clock is 100 MHz on sky130hd. The block is one clock domain and is laid
out as one level, with twelve SRAM macros. One beat per cycle in each
direction gives 12.8 Gb/s, so one-beat fragments can arrive in every cycle.

The parameter CONTEXTS sets the number of entries. Its accepted range is 32
to 72, and it is fixed at 44, the value whose synthesized cell count comes
nearest to the planned 90,000 cells. The syntheses of the RTL at freeze are
listed in the following table.

========  ========  ========
CONTEXTS  Cells     Flops
========  ========  ========
43        88,622    30,578
44        90,971    31,053
45        92,100    31,528
50        99,440    33,903
========  ========  ========

At 44 entries the synthesized area is 4.619 mm2, of which 3.414 mm2 are
the twelve macros. The unit counts of section 4 were taken at 50 entries
and scale with CONTEXTS.


2 Interfaces
============

The frag_reasm interface specification defines what is seen at the ports:
the handshake, the framing, the outcome of every fragment, the output
formats, the registers and the behaviour around reset. It is not repeated
here. The fragment stream and its descriptor enter on the west side, the host
stream leaves on the east side, and the clock, reset and scan ports are on
the south side. The signal pins per edge are counted in the following table.

=====  ============================================  ====
Edge   Ports                                         Pins
=====  ============================================  ====
west   in_* (287 inputs) and in_ready                288
east   out_* (191 outputs) and out_ready             192
south  clk, rst_n, scan_en, scan_in, scan_out        19
=====  ============================================  ====

All inputs but one land in port registers. The exception is out_ready, which
acts directly as the load enable of the east output register and as the read
strobe of the egress FIFO. A registered out_ready would reach the egress a
cycle after the transfer, and a beat would then be repeated or lost. All
outputs are register outputs. scan_out is driven low in the RTL and is
connected to the chain ends when the chains are stitched in layout.


3 Clocks, reset and modes
=========================

3.1 Modes and corners
---------------------

clk is the only clock, with the same name in the SDC. The two modes are
given in the following table.

=====  =========  =================================================
Mode   Period     scan_en
=====  =========  =================================================
func   10.0 ns    set to 0 by case analysis
shift  40.0 ns    live, with a 5.0 ns input delay, which times its
                  fan-out to the scan enables and to the test pins
                  of the clock gates
=====  =========  =================================================

In both modes the setup uncertainty is 0.3 ns and the hold uncertainty
50 ps. Derating for on-chip variation is 5% for cells and wires and 10% for
the SRAM macros, which come with a timing view for the typical corner only.
The macros are timed with that view and the 10% at the slow and fast corners
too, so every figure below that depends on SRAM timing is an estimate. The
corners are listed in the following table.

=======  =================  ==================
Corner   Conditions         Checks
=======  =================  ==================
slow     ss, 1.60 V, 100 C  setup and hold
typical  tt, 1.80 V, 25 C   SRAM reference
fast     ff, 1.95 V, -40 C  hold
=======  =================  ==================

3.2 Port budgets
----------------

Port delays are referred to the mean clock arrival over every register clock
pin of the block, with the SRAM clock pins and the clock gates left out, and
are the same in both modes. The constraints take as their reference pin the
clock pin of the register that lies nearest that mean at every corner. The
port registers are clocked by the tree like every other register, and on run
R33a they lie up to 0.280 ns from the mean. The following table gives the
port delays with the time that remains inside the block in func, which is
the period less the outside delay and the setup uncertainty.

===========================  ============  ============  ===========
Ports                        Input delay   Output delay  Left inside
===========================  ============  ============  ===========
west stream (in_*)           4.0 ns        4.0 ns        5.7 ns
east stream (out_*)          4.0 ns        4.0 ns        5.7 ns
rst_n, scan_en, scan_in/out  5.0 ns        5.0 ns        4.7 ns
===========================  ============  ============  ===========

The time inside pays for the wire between pin and port register and for the
setup or clock-to-output of that register. A port register clocked later
than the mean loses the difference on an output and gains it on an input,
and one clocked earlier the reverse. Each input is assumed to be driven by a
sky130_fd_sc_hd__buf_4, and each output sees 20 fF. The hardest port is
out_ready, which must reach the 190 load enables of the output register and
the FIFO read pointer in 5.7 ns. In shift, scan_en has
40.0 - 5.0 - 0.3 = 34.7 ns for its tree.

3.3 Reset
---------

rst_n is low-active and synchronous. A port register at the south edge
(rst_q1) captures it, and a second register (rst_q2) gives the internal
reset. Only control state takes the reset. Data registers, the key bits, the
context ages and the SRAM contents start unknown, and an age is cleared when
its entry is allocated. The in_ready and out_valid registers are cleared by
both stages. rst_q1 clears them a cycle before rst_q2 reaches the rest of the
block, so neither port can complete a transfer into or out of logic that is
still being reset. rst_q2 keeps them low while the rest is reset, so that a
reset of a single edge cannot offer a stale beat of the FIFO. The interface
specification, section 9, gives the edges at which the ports change.

A synchronous reset does nothing while the clock of a register is gated off.
The enable of each clock gate in front of reset state therefore also takes
the internal reset.

3.4 Scan and clock gating
-------------------------

The design has full scan in eight chains of about equal length, which are
ordered by location once global placement has run. With 32,937 flops
(section 4.6), a chain holds about 4,120 of them, and a load at 25 MHz takes
about 165 us.

The clock gates are sky130_fd_sc_hd__sdlclkp_4 cells inside the clock_gate
wrapper, with scan_en on their test enable. At 44 contexts the RTL holds 521
of them, which serve the register groups in the following table.

===========================================  ==============  =====
Register group                               Gates per unit  Gates
===========================================  ==============  =====
context entry, state and key                 2               88
context age                                  1               44
scoreboard slot, compare group               1               176
scoreboard slot, read-out group              1               176
egress FIFO entry                            1               16
counter                                      1               10
pipeline stages (M1, M2, key copies, other)  -               11
total                                                        521
===========================================  ==============  =====

Each scoreboard slot has two gates, because its fields serve two places. The
compare group (valid, written, offset, end_offset and last) feeds the offset
compares and the grant beside the context table in the west. Its enable
takes the load, write, grant, release and reset terms. The read-out group
(head, beats, empty and tstamp) feeds the read mux of the splice reader in
the east, holds no reset state, and is enabled by the load or write term
alone. Under one gate the placement spread a slot over up to 1.9 mm, and its
gate drove fans of up to 1.14 mm before the leaves (run R30). The last flag
stays in the compare group because the grant reads it for the completion
beside the compares. On the first placement of run R31 its registers stood
about 1.5 mm from the read-out fields (median x = 1,432 um against 1,776 to
2,212 um).

The read-out gates may stand far east of admit, which decides the load term at the
end of M2. On the trial placement of run R31, with the wires estimated from
the placement, their enables meet with 1.344 ns of slack at the slow corner
(worst u_scoreboard.g_context[3].g_slot[1].u_readout_gate, from
u_store_writer.written_valid). The read-out group therefore loads in the
same cycle as the compare group.

The tail entry of the egress FIFO is written by every merged beat, also one
that bypasses the FIFO (entry enable merge_valid and tail), and only a beat
that enters the FIFO moves the tail. out_ready thus reaches the load enable
of the O register and the FIFO read, but no entry gate. A merged beat never
meets a full FIFO, which an assertion in the egress checks. Synthesis of
this RTL gives 89,018 logic cells (run R30: 89,326).

In the layout every gate whose registers span more than 400 um is copied per
cluster of its registers (section 8.1), so the layout of run R31g holds
1,301 gates. The equivalence check takes each copy as a clock gate with the
enable of its original.


4 Units and pipeline
====================

4.1 Units
---------

Every unit is a module of its own in a file of its own. The following table
lists them along the data flow.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - reset_stage
     - rst_q1 and rst_q2 at the south edge
   * - ingress
     - west port registers with a skid entry, framing checks, the length
       converted to beats, 8-byte units and pages, page reservation, credit
       take
   * - context_table
     - CONTEXTS entries, each with a valid bit, the 88-bit key, the expected
       offset, the age and the abort state, searched by a static
       hierarchical AND match
   * - admit
     - the decision for each fragment and the context update, command
       execution, the egress credit counter and the decision register (D)
   * - scoreboard
     - per context, four slots that hold offset, end offset, first page,
       length, last flag and timestamp, and compare their offset with the
       expected offset
   * - splice_sched
     - rotating arbiter over the contexts that have a ready slot, and the
       read queue of four entries that feeds the reader
   * - page_alloc
     - bitmap of the free pages, page owner and page chain tables,
       reservation counter, release of every page of one owner
   * - store_writer
     - puts stored beats into pages, chains the pages and flags the slot as
       written
   * - page_store
     - twelve sram_512x32 wrappers in three banks of four, with writes on
       port 0, reads on port 1, and the read capture registers
   * - splice_reader
     - fetches granted fragments and markers beat by beat and frees each
       page at the read request of its last beat
   * - age_timer
     - tick prescaler, age per context, timeout requests, the search for
       the oldest context that holds stored fragments, and the cleanup pass
       that carries out aborts and releases entries
   * - csr
     - configuration registers and counters
   * - egress
     - repeater register (R), source mux, 16-entry FIFO and the east port
       registers (O)

The package frag_reasm_pkg holds the widths and the beat and queue
structures, and the top module frag_reasm connects the units. SRAMs and
clock gates are reached only through the wrappers sram_512x32 and
clock_gate. Synthesis keeps sram_512x32 as a level of hierarchy, so that the
placement scripts can find every macro by a query.

4.2 Match pipeline
------------------

A fragment crosses three register stages before its decision and three more
on its way to the east port. The following table shows where its first beat
is after each rising edge, for a first beat taken at edge n without
contention.

======  =====  ==============================================================
Edge    Stage  Work in the cycle after the edge
======  =====  ==============================================================
n       P      the port registers hold the beat and the descriptor, and the
               ingress works out kind, length and pages and reserves pages
n + 1   M1     the key register drives every entry, each entry compares it
               bit by bit (XNOR) and reduces the result in a static AND tree,
               a prefix adder forms the 14-bit end offset, and the key is
               compared with the one that M2 is allocating
n + 2   M2     admit picks the state of the hit entry through an AND-OR mux,
               checks the hit against the valid bit as it is now, compares
               the offsets, decides, and writes the context at the next edge
n + 3   D      decision and beat register next to admit
n + 4   R      repeater register in the south band, wire only
n + 5   O      east output register, after the egress mux and FIFO bypass
n + 6   -      transfer on the east port when out_ready is high
======  =====  ==============================================================

The cut-through latency is thus 6 cycles, one below the 7 allowed. The M2
decision uses most of its cycle, so D is placed beside admit and the two
cycles after it carry nothing but the 3.4 mm of wire to the east strip and
the egress mux. FIGURE cut_through_cycles, which measures this latency, is
defined in the interface specification, section 10.

State is written at the end of the cycle in which M2 decides, so the next
fragment already sees it. While M2 holds a fragment (section 6), P and M1
stall behind it, and P keeps one skid entry for the beat that was offered as
in_ready went low.

If M2 allocates an entry in some cycle, the fragment that is in M1 in that
cycle checks its key against the one being allocated (the bypass compare).
What this yields, either that the fragment joins the new entry or that any
hit on that entry is void, is folded into the hit vector as it is loaded
into M2. The outcome therefore stays valid for as long as M2 holds the
fragment.

4.3 Splice loop
---------------

Granting a stored fragment is a one-cycle loop as well. Every slot checks
whether its offset equals the expected offset of its context. Contexts that
are valid, are not aborting and have a ready slot that has been fully
written ask the rotating arbiter. The winner's end offset becomes the
expected offset of its context, the slot is freed, and its entry passes to
the read queue in the next cycle. A slot that becomes ready through this can
win in the following cycle, so a run of one-beat stored fragments also leaves
at one beat per cycle. No grant is made while the read queue of four entries
is full, while admit claims the output (section 6) or while an abort marker
is armed (section 6, abort).

4.4 Reader and egress
---------------------

The splice reader takes one read-queue entry at a time and issues its beats
in order, one per cycle, each with a credit. It takes the next entry in the
cycle in which it issues the last beat of the current one, so back-to-back
one-beat units also leave at one beat per cycle. The credit check comes from
a register that already counts the credit taken in the same cycle, so that
the path from the credit counter ends at the reader. The following table
gives the registers that a beat passes, for a beat issued in the cycle that
ends at edge i.

======  ==============================================================
Edge    Register
======  ==============================================================
i       read request (page and beat), and the release of a page whose
        last beat this is
i + 1   read address latched in the macro
i + 2   capture register in the page store
i + 3   reader output register, in front of the egress merge
======  ==============================================================

An abort marker passes the same registers without a read request and takes
one credit like a data beat.

The egress merges the R register of the admission path with the reader
output register. Each of the two registers holds zero in a cycle in which
the other offers a beat, so the merge is an OR of the two and needs no
select. The merged beat goes straight to the O register when the FIFO is
empty and O is free or being emptied, and into the FIFO otherwise. The FIFO
has 16 entries, and the O register comes on top of them.

The two sources reach the merge well apart. When a slot is granted in the
first cycle after the eop of a cut-through fragment has passed M2, which is
the earliest grant, the reader's first beat reaches the merge 6 edges after
the last beat of that fragment. In the other direction, the earliest beat
from admission reaches the merge 3 edges after the reader's last beat.

4.5 Credits
-----------

A beat may go east only with a credit of the egress FIFO, whatever its kind.
The credit counter is in admit and starts at 16, one for each FIFO entry.
The following table gives where each kind of beat takes its credit.

=================  ==========================  ==============================
Beat               Credit taken                Condition
=================  ==========================  ==============================
cut-through beat   as the beat passes M2       1 free, else the beat waits
                                               in M2 with P and M1 held
command response   as the command leaves P     3 free, else the command
                                               waits in P
reader beat        as the reader issues it     count of the previous cycle,
                                               less the reader's own take in
                                               that cycle, above 0
=================  ==========================  ==============================

Every transfer on the east port gives a credit back through the
credit_return register, so the counter sees it one cycle after the transfer.
A cut-through beat and a reader beat never take credits in the same cycle,
because a cut-through needs an idle reader. A command needs 3 credits because
a beat of M2 or of the reader can take one in the same cycle, and the
reader's check is a cycle old.

With out_ready high, the credit of a cut-through beat is out for 4 cycles,
from the edge that ends its M2 cycle to the edge after its transfer. The
credit of a command is out for 6 cycles from the edge that ends its P cycle,
and that of a reader beat for 6. A stream of any of these holds no more than
6 credits, so fragments in order of any length follow each other at one beat
per cycle. With out_ready low, the credits are used up after 16 beats. The
next cut-through beat then waits in M2, and in_ready falls once P and its
skid entry are full.

4.6 Sizes
---------

Most registers are in the scoreboard and the context table. The flops of
the synthesis at 50 contexts are counted by unit in the following table.

=============  ==================================================  ======
Unit           Main contents                                       Flops
=============  ==================================================  ======
scoreboard     200 slots of offset, end, page, length, last flag   17,079
               and timestamp
context_table  50 entries of key, expected offset and state, and   5,769
               the M2 hit and precompute registers
egress         R, 16 FIFO entries and O                            3,433
page_alloc     free map, owners, page chains, reservation count    1,999
ingress        P, skid entry, M1 and the key copies                1,382
age_timer      prescaler, 50 ages, search tree                     824
admit          M2, the fragment in progress, D, credits            618
splice_reader  unit registers and the beat tags                    482
splice_sched   read queue and the grant pointer                    429
page_store     read capture registers                              388
csr            10 counters and 2 registers                         357
store_writer   page, beat and write registers                      175
reset_stage    rst_q1 and rst_q2                                   2
total                                                              32,937
=============  ==================================================  ======

At 26.3 um2 per scan flop (sky130_fd_sc_hd__sdfxtp_1), the flops alone cover
about 0.87 mm2 once scan is inserted. The clock tree and the budgets are
planned for about 33,000 register sinks.


5 Memories
==========

The page store has room for 96 pages. A page is 16 beats of 16 bytes
(256 bytes), so the store holds 24 KiB. Each of the three banks of 32 pages
is built from four sky130_sram_2kbyte_1rw1r_32x512_8 macros placed next to
each other, every macro carrying one 32-bit lane of the beat. The 512 words
of a bank are its 32 pages times 16 beats. Beat j of page p is word
(p mod 32) x 16 + j of bank p / 32, and its bits 32i + 31 to 32i are in
macro i of that bank.

Writes use port 0 with every bit of wmask0 set, and reads use port 1. The
writer and the reader may work in one bank in the same cycle as long as they
address different words. The reader releases a page in the cycle of the read
request for its last beat. The macro latches that request at the edge that
ends the cycle, and the page can reach the writer only after that edge, so a
write to the page always comes after its last read.

The read address is launched from a register at edge t. The macro latches it
at edge t + 1, drives its data after the falling edge that follows, and the
capture register takes the data at edge t + 2. The capture registers have no
enable and load in every cycle. The three-way bank select comes after them,
steered by the bank number delayed by two cycles, so every dout1 pin drives a
single register input. The margin of this path is estimated from the typical
view in the following table (estimate).

====================================================  =========
Item                                                  Time
====================================================  =========
falling edge after the latching edge                  5.0 ns
access after the falling edge, typical, with 10%      0.55 ns
capture edge less setup uncertainty                   9.7 ns
left for the dout1 wire, capture setup and skew       4.15 ns
====================================================  =========

If the access after the falling edge were twice as long at the slow corner,
about 3.6 ns would still remain. The real limit is the load, because dout1
may drive only 27.6 fF. Taking about 2 fF for the input of the capture
register leaves about 25 fF of wire, which is about 190 um of met2 at
0.136 fF/um. Each capture register is placed within about 300 um of its
macro, in the channel beside the dout1 pins, so that its wire stays well
below that length. The electrical check in sign-off confirms the load of
every dout1 net.

The bottom edge of a macro carries its write data, wmask0 and two address
bits. The top edge carries its read data, clk1 and two address bits. The
west edge has only the rest of the port-0 controls and the east edge the
port-1 controls, so each macro needs a channel above it and one below it.


6 Flow control and hazards
==========================

The following table gives the rule, and its outcome, for every case in which
two requests compete for one resource. The outcomes that can be seen at the
ports are collected again in the interface specification, section 11.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Rule and outcome
   * - credits
     - Every east beat holds a credit before it is committed, so the FIFO
       cannot overflow (section 4.5). A cut-through decision needs one free
       credit and takes it for the first beat. Each later beat of the
       fragment takes one as it passes M2 and waits there while none is
       free, and the fragment keeps the output meanwhile.
   * - output ownership
     - Cut-through requires the fragment to be at its expected offset, no
       armed marker, the read queue and the reader to hold nothing, and a
       free credit. From that decision until the fragment's eop has passed
       M2 the fragment owns the output, the decision cycle included. A
       first beat at its expected offset claims the output while it is in
       M2, before its decision, and so does a command. No slot is granted
       while the output is claimed, and the reader goes on with what was
       queued before. An armed marker waits only while the output is owned,
       by a cut-through fragment or a command, so it is queued ahead of a
       claiming first beat. A cut-through decision needs an empty read queue
       and reader, so the reader stays idle while a cut-through fragment
       owns the output. Markers take the same path through the reader as
       data beats, so that the gaps of section 4.4 hold for them too. The
       egress merge has no arbiter. These rules keep its two inputs from
       offering a beat in the same cycle, so units cannot interleave, and
       an assertion in the egress checks it.
   * - reader credits
     - The reader issues a beat when the credit count of the previous
       cycle, less the credit that it took itself in that cycle, is above
       zero.
   * - cut-through against splice
     - Grants and cut-through decisions fall in different cycles, and the
       data of each context leaves in offset order.
   * - in order, output busy
     - The fragment goes to the store if a slot and its pages are available
       and no marker is in flight, that is, armed, queued or in the reader
       up to its offer to the egress. If not, M2 holds it, and its claim
       stops grants until the read queue and the reader have emptied. A
       store behind a marker would take every later fragment of the
       datagram out of order, and under a stream of fragments in order the
       store would not drain before the context's slots ran out. It is then
       cut through as soon as a credit is free. The hold is decided again
       in every cycle, so the fragment is stored instead if a slot and its
       pages become free first. Shortage of slots or pages never causes the
       drop of a fragment at its expected offset.
   * - page reservation
     - Pages are reserved at P, once, in the first cycle in which the first
       beat waits there. When the reservation fails, the fragment is taken
       anyway and flagged unreserved. It can still be cut through, and M2
       gives its reservation back when it is cut through or dropped. While
       an unreserved fragment is in M2, it tries the reservation again in
       every cycle against the free pages less those already reserved. The
       retry in M2 goes first, and a reservation at P fails in a cycle in
       which M2 retries.
   * - full slots
     - If a fragment out of order must be stored and its context has no
       free slot, M2 holds it while one of the context's slots is at the
       expected offset, written or still being written. That slot is freed
       when it is granted, and the held fragment can take it in the next
       cycle. The fragment is dropped once all four slots wait for
       fragments that have not arrived. The slot summary that M2 uses is a
       cycle old, so when the previous decision changed the same context,
       the fragment waits one cycle instead of being dropped.
   * - page shortage
     - An unreserved fragment out of order that has to be stored stays in
       M2 while pages may still come back. This is the case while a slot is
       ready or at the expected offset while it is being written, the read
       queue or the reader holds work, an aborting or completed context
       still owns slots or is about to (a timeout or a recovery request),
       the search for the oldest context runs, or released pages have not
       yet reached the count of free pages, which takes up to five cycles.
       The slot and context summaries are registered, so they miss what the
       last two decisions did. M2 therefore also waits for two cycles after
       a cut-through decision, a store at the expected offset or an abort
       request. The summary reads a slot's offset compare from a register,
       so in the cycle after a store the new slot counts by the offset that
       the slot held before, which can only make a fragment wait one cycle
       longer. When none of these holds, the fragment is dropped. The oldest of the other contexts that own
       slots and are not aborting is then aborted too (reason 4). The
       search takes a few cycles, picks the lower index on equal ages, and
       checks its winner against the current state before it requests the
       abort.
   * - dropped fragment
     - Dropping a fragment for want of a slot or pages, or because it is
       out of order and longer than the store, aborts its context
       (reason 2), because that datagram cannot be completed any more. A
       fragment of a new key dropped for these reasons still takes a free
       entry, which is allocated already aborting, so that the datagram
       ends with a marker.
   * - table full
     - With no free entry, a fragment that starts a new datagram is dropped
       and counted in frag_no_resource. The existing contexts are left
       alone, and M2 does not stall. An entry counts as free only once its
       cleanup pass has run. The free entry is picked from registers, so a
       decision can allocate an entry at the earliest two edges after the
       edge that released it.
   * - lookup and allocation
     - M2 checks its hit against the current valid bit in every cycle that a
       first beat spends there, held cycles included, and a fragment whose
       entry has been released in the meantime is taken as a miss. A miss
       allocates its entry only in the cycle of its decision, so a held miss
       holds none. The fragment that enters M2 in the cycle after an
       allocation takes its hit from the bypass compare, and the M2 hit
       register keeps that result while the fragment is held, so one key
       never gets two contexts. Only valid keys can match in M1.
   * - overlap and duplicate
     - A fragment that starts below the expected offset, or at the same
       offset as a stored slot, is dropped and counted, and its context
       carries on. A stored slot that the expected offset jumps over is left
       in place until its entry is released.
   * - stray fragment
     - A fragment at or beyond the end of its datagram is not checked
       against that end, which is only known once the fragment with in_mf
       low has arrived. Before completion it is decided like any other
       fragment out of order, and if it is stored it is freed unread by the
       cleanup pass after completion. After completion its key misses, so
       it opens a new datagram.
   * - length
     - Fragments of zero length, fragments with offset x 8 + length above
       65,535, and fragments with the more-fragments flag set and a length
       that is not a multiple of 8 are dropped and counted. A context that
       the key already has is aborted (reason 3), and no context is
       allocated for a new key. M1 forms the end offset in 14 bits, so the
       range check cannot wrap. The end offset that is kept has 13 bits,
       because only a last fragment can end at 8,192 units, and that
       fragment completes its datagram.
   * - commands
     - Register writes and counter reads travel through P, M1 and M2 among
       the fragments, in arrival order. Each waits in P until 3 credits are
       free and takes one there. In M2 it claims the output and waits until
       the read queue and the reader are empty, because its response takes
       the admission path to the egress. Each yields one east beat.
   * - open fragment
     - A context counts as open from the M2 decision on the first beat of a
       fragment until that fragment's eop has left M2 and, for a stored
       fragment, the writer has also flagged the slot as written.
   * - abort
     - Whatever its cause, an abort request only flags the context as
       aborting. A request against a context that is no longer valid is
       ignored, and a completion in the same cycle wins over a request. The
       abort is carried out by the cleanup pass of age_timer, which visits
       the aborting and completed entries in turn. An aborting entry is
       ready when no slot of it is being written, no cut-through fragment of
       it is open, and neither the read queue, the grant register nor the
       reader holds anything of it. A ready entry moves into an armed stage,
       a register, while the pass goes on to the next entry, so a release
       can fire in every cycle. An armed cleanup fires at once. An armed
       marker is pushed when the read queue has room, no grant was made in
       the previous cycle and no cut-through fragment or command owns the
       output. That push frees the context's slots and counts
       the abort, and the page map frees their pages in the next cycle,
       because the push comes late in its cycle. No page can be given to
       the context in between. The entry stays out of use until a second
       pass finds that the marker has left the reader, and that pass frees
       it. Only one abort or cleanup is carried out in a cycle. Grants pause
       while a marker is armed, because a grant and a marker would need the
       single write port of the read queue.
   * - aborting context
     - Every fragment of the context that reaches a decision in M2 is
       dropped and counted in frag_no_resource, a fragment already held
       there included, so a held fragment never waits on the abort of its
       own context. An aborting context gets no grant. Its readiness is
       checked a cycle ahead from registers, and it stays true only because
       nothing can add work of that context to the read queue or the
       reader. Stored fragments of an aborting context are therefore freed
       unread, and the context cannot complete once it is aborting.
   * - timeout
     - The age of a context counts ticks from its allocation. With
       TIMEOUT_TICKS not 0, a timeout abort (reason 1) is requested once the
       age has reached it.
   * - completion
     - A datagram is complete when its fragment with in_mf low leaves in
       order, at its cut-through decision or at its grant. The entry is then
       no longer valid, so later fragments of the key miss, and it waits for
       the cleanup pass. That pass frees the remaining slots with their
       pages, and then the entry, once no slot of it is being written, the
       completing cut-through fragment has passed M2, and neither the read
       queue, the grant register nor the reader holds anything of it. A slot
       that M2 stores for the context in the cycle in which a grant
       completes it is freed by the same pass after it has been written.
       Pages of slots that were already granted come back as the reader
       reads them.
   * - entry reuse
     - A released entry can be allocated again only after its cleanup pass,
       that is, after the reader has offered the marker or the completing
       fragment to the egress, and after the eop of a completing
       cut-through fragment has passed M2. Data of a new datagram therefore
       cannot overtake the last unit of the previous one with the same tag.
   * - page ownership
     - Every page has exactly one owner: the free list, the writer, a slot
       or the reader. A slot is freed at its grant, and its pages are
       handed to the reader in the next cycle, so a later cleanup of the
       context leaves them alone. The reader frees each page at the read
       request of its last beat. A cleanup or abort frees only pages that
       slots own.
   * - page store
     - Writer and reader may share a bank in a cycle if they address
       different words. A page is freed in the cycle of the read request for
       its last beat (section 5).
   * - reset and clock gates
     - The internal reset also opens the clock gate of every entry, every
       slot's compare group and every counter, so state behind a stopped
       gate is still cleared. The read-out group of a slot holds no reset
       state.
   * - reset and ports
     - Both reset stages clear in_ready and out_valid, so no stage under
       reset takes or offers a beat.

A fragment in M2 waits only for work that is already ready, being written at
its expected offset, queued, being read or being released, and that work
finishes as long as out_ready keeps returning, so M2 cannot stall for good.
Pages come back by reading and by the cleanup pass, and the page-shortage
abort frees them when nothing else would.

The valid-key match in M1 and the pause of grants while a cut-through
fragment owns the output are each covered by other rules (section 12.2). They
cost little and are kept. An abort does not wait for a held fragment of its
context, because M2 drops such a fragment in the cycle after the context is
flagged aborting, and the cleanup pass needs at least one more cycle before
it can carry the abort out.


7 Floorplan
===========

7.1 Outline
-----------

The core is 1.25 times as tall as it is wide. Utilization starts at 55%,
taken as the area of the standard cells and the macros over the core area at
floorplan. From RTL freeze the outline is fixed by coordinates and no longer
follows the cell area. The following table derives it from the syntheses of
the frozen RTL.

======================================  ===================================
Item                                    Value
======================================  ===================================
macro                                   683.1 x 416.54 um, 0.2845 mm2
macros                                  12 x 0.2845 = 3.414 mm2
standard cells (synthesis, 44 entries)  1.205 mm2
core area                               (3.414 + 1.205) / 0.55 = 8.398 mm2
core width                              (8.398 / 1.25)^0.5 = 2.592 mm
core height                             1.25 x 2.592 = 3.240 mm
die                                     2,612 x 3,260 um, 10 um margin
======================================  ===================================

Scan flops, taps, the clock tree and repair add to the cell area after the
floorplan, so the logic region must hold about 1.6 times the synthesized
area (section 7.3).

7.2 Macro block
---------------

The twelve macros form three columns and four rows in orientation R0
against the north edge of the core. Column c holds bank c, and row l,
counted from the south, holds lane l of every bank, so the 32-bit write data
of a lane is one bus along its row. A channel lies west of every column and
above every row, the top row included, because each macro has pins on its
top edge as well as its bottom edge. The sizes of the block follow:

- row channels of 66.46 um, so the row pitch is 416.54 + 66.46 = 483.0 um,
  exactly 70 x 6.9 um, and the top edges of all rows sit 1.2 um above a
  line of the 6.9 um grid that the SRAM routing needs
- block height 4 x 483.0 = 1,932 um, including the channel above the top row
- column channels of 110 um, so the column pitch is 683.1 + 110 = 793.1 um,
  rounded up to whole sites (793.5 um), and the block is 3 x 793.5 =
  2,380.5 um wide with its west channel
- south edge of the block 1,309.7 um above the die's south edge, which
  leaves 1,300 um of core below it

Global placement is kept out of the channels by soft blockages. Buffers,
clock cells and the read path can still be legalized into them. Each of the
384 read-capture registers is placed by script in the channel directly above
its dout1 pin and fixed there, because 27.6 fF allows only about 150 um of
wire at about 0.15 fF/um.

The column channels carry the write data of lanes 1 to 3, the read data of
every lane and the shared addresses and controls. Unmuxed, the read data
alone needs 96 nets a lane, and the first placement overflowed the channels
by 55,600 tracks in global routing. The three-bank read mux of each lane
(an AND-OR of the three captures with the lane's copy of the bank selects)
is therefore placed by script in the row channel above its captures, which
leaves 32 read nets a lane. The channels beside row 0 still overflowed on
met2 by up to 50% at 66.46 um, so the column channels were widened to 110 um
from the east strip (run records P11 and R12). The project's floorplan check
counts the nets of each column channel from the netlist.

7.3 Regions
-----------

The regions of the core are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Region
     - Place and size
     - Contents
   * - logic region
     - full width, the south 1,300 um, 2,592 x 1,300 um (3.37 mm2)
     - every unit but page_store, with ingress, context_table, admit,
       scoreboard, age_timer and csr in the west, splice_reader, egress and
       page_alloc in the east, store_writer along the north side under the
       macro block
   * - macro block
     - 2,380.5 x 1,932 um, north-west corner
     - page_store, its read-capture registers and its read mux
   * - east strip
     - 211 um wide, east of the macro block
     - logic south of the core's middle (1,630 um), free of cells north of
       it as the routing corridor of the next stepping

The routed layout of the first floorplan held 2.01 mm2 of standard cells,
so the logic region runs at about 60%. The context table and the scoreboard
hold about 60% of the flops, so the west units take most of the region's
width, and the boundary between west and east units follows their placed
area. No fence divides the region. Placement is timing driven and the pins
pull ingress to the west edge and egress to the east edge. The run records
give the placed spread of each unit.

csr is placed in the west, beside ingress and under the macro block, and
not in the east. Its command port and eight of its eleven event inputs
come from admit, two more from age_timer, and its two configuration
registers drive age_timer, so the placement pulls it to those two west
units. Only the completion event of splice_sched comes from the east. A
counter value read by a command goes back to admit and leaves east
through the decision register like any other beat, so the west place adds
no crossing of the region. On the placement of run R30 its registers lie
between x = 270 and 436 um and y = 1,015 and 1,197 um (10th to 90th
percentile, ``scripts/unit_spread.tcl``).

7.4 Pins and layers
-------------------

The in_* pins are spread over the west edge between 0.05 and 0.38 of its
height (163 to 1,239 um), beside ingress. The out_* pins are spread over the
east edge over the same span, beside egress. At the met3 pitch of 0.68 um,
the 288 west pins need at least 196 um of edge and the 192 east pins 131 um.
clk is at the middle of the south edge, with rst_n and the scan ports
within 150 um of it. The east edge between the top of the out_* pins and the
middle of the core is kept free of cells over a 60 um strip, as part of the
corridor of the next stepping (section 10). Signal routing uses met1 to
met4, and met5 is kept for power.

7.5 Power grid
--------------

met4 straps run over the standard-cell area and met5 straps over the whole
core, and the supply pins are on met5. The met4 rings of the macros connect
up to met5. On each rail the static IR drop is limited to 3% of the supply,
which is 48 mV at 1.60 V, assuming 6 mW per SRAM. The twelve macros then
draw 72 mW, about 45 mA at 1.60 V. The power of the logic is taken from the
activity of the sustained workload run of the testbench.


8 Clock tree
============

clk enters at the middle of the south edge. A root buffer at the pin drives
two branches: the register branch, an H-tree over the logic region, and the
SRAM branch, which climbs the channels of the macro block. The register
branch serves 30,657 registers, 24,695 of them through 1,301 clock gates
(the 521 gates of the RTL and 780 copies, section 8.1) and 5,962 through
118 buffers that stand in for a clock gate over ungated registers. The SRAM
branch serves the 24 SRAM clock pins, the 384 read capture registers and
the 12 copies of the bank selects in the channels. Clock gates are nodes of
the tree, so skew is taken over the register and SRAM clock pins alone. The
limits are an insertion delay of 4.0 ns and a skew of 0.6 ns at every
corner, a clock pin slew of 150 ps at the typical corner and a slew of
0.5 ns on every pin at the slow corner.

The tree is built by a script of the layout flow ahead of the tree stage,
which then keeps it. The figures of sections 8.1 to 8.3 are from the trial
tree of run R31g (commit a0e2e0d), on its placement before routing and
without derating, with the clock wires estimated on met3. They are printed
by ``scripts/clock_stages.tcl`` from the tree stage database. The stage
tables are at the slow corner. Their loads are the pin capacitance plus the
spanning tree of the net at 0.215 fF/um, and the delay of a stage runs from
the input of its cell to the latest pin that the cell drives.

8.1 Register branch
-------------------

The H-tree halves the logic region (2,592 um wide, 1,299 um up to the macro
block) at every level. The root's branch point stands 300 um up the logic
region. Further branch points lie at levels 1 and 3, and the buffers of
level 3 drive the clock gates and stand-ins of squares of 162 um (level 7),
at most twelve on one buffer, since the key gates of the context table and
the ingress stand at nearly one point. Every branch point holds one buffer
for each branch that leaves it, so that each buffer drives a single wire to
the next branch point and the long wires of the upper levels carry no
fan-out. A level-3 buffer is doubled beside itself, on the same input wire,
for every 16 buffers of the last branch point that it feeds, because one
level-3 wire that fed 30 of them reached 0.53 ns of slew at the slow corner
(run R31e). On R31g seven buffers were doubled, and no level-3 buffer feeds
more than 16.

A clock gate whose registers span more than 400 um on the longer side of
their box is copied per cluster of at most 400 um, found by recursive
bisection at the median of the longer side. Each copy stands at the
centroid of its cluster with the enable and test enable of the gate. On
R31g 780 copies join the 521 gates of the RTL. A gate drives the leaves of
its registers directly while that load stays within 25 fF (about 150 um of
wire), because an sdlclkp_4 has about a quarter of the drive of a
clkbuf_16. Above 25 fF it drives one fan buffer beside it, up to a
clkbuf_16, which drives the leaves. On R31g 646 gates drive their leaves
and 655 drive a fan. The stand-ins of ungated registers drive up to 0.1 pF
of leaves. Gates of 150 registers or more would be fed from the level-1
branch points, and stages longer than 1.1 mm would be split by repeaters,
but R31g has neither.

The stages of the register branch are given in the following table.

===========================  ===================  =====  ==========  ==========  ============
Stage                        Cell                 Count  Wire (mm)   Load (pF)   Delay (ns)
===========================  ===================  =====  ==========  ==========  ============
root buffer                  clkbuf_16            1      0.30        0.08        0.30
level-1 branch               clkbuf_16            2      1.03-1.04   0.28-0.29   0.56-0.57
level-3 branch               clkbuf_16            15     0.68-0.73   0.16-0.25   0.55-0.65
162 um square                clkbuf_8, clkbuf_16  188    0.14-0.78   0.03-0.21   0.26-0.56
clock gate                   sdlclkp_4            1,301  0-0.03      0.00-0.02   0.27-0.42
stand-in                     clkbuf_4             118    0-0.35      0.00-0.10   0.20-0.64
fan of a gate                clkbuf_8, clkbuf_16  656    0.04-0.85   0.02-0.25   0.23-0.46
leaf of gated registers      clkbuf_4 to _16      2,492  0-0.52      0.00-0.12   0.19-0.42
leaf of ungated registers    clkbuf_4 to _16      358    0.02-0.46   0.01-0.12   0.22-0.47
delay cell                   clkbuf_2, s15_2,     924    0-0.03      0.00-0.01   0.16-0.64
                             s25_2
===========================  ===================  =====  ==========  ==========  ============

A clock gate is clocked 0.47 to 0.71 ns (median 0.59 ns) before its
registers where it drives the leaves itself, and 0.82 to 1.25 ns (median
1.04 ns) where it drives a fan. On the tree of run R30, whose gates drove
fans across their whole groups, the second figure was 1.01 to 2.11 ns
(median 1.30 ns).

8.2 SRAM branch
---------------

The SRAM branch runs from the root's branch point up the logic region to a
point 10 um below the macro block, between the two column channels that lie
between the macro columns. From there one buffer feeds each branch point,
which lies in a column channel at the row channel between macro rows 0 and
1 or between rows 2 and 3. Each branch point holds one buffer for each leaf
that hangs from it, and each leaf hangs from the branch point nearest to
it. No stage drives much more than 1.2 mm of wire, so the feeders of the
upper branch points have a repeater each. The channel west of the block and
the routing corridor east of it hold no clock cell. The read capture
registers are held in place above their dout1 pins, so that timing repair
cannot move them away from the leaves.

The stages of the SRAM branch are given in the following table.

=========================  ===================  =====  ==========  ==========  ============
Stage                      Cell                 Count  Wire (mm)   Load (pF)   Delay (ns)
=========================  ===================  =====  ==========  ==========  ============
head                       clkbuf_16            1      1.05        0.25        0.50
branch point feeder        clkbuf_16            4      0.84-0.92   0.19-0.27   0.50-0.58
upper feeder repeater      clkbuf_16            2      1.01-1.03   0.26        0.60-0.61
leaf feeder                clkbuf_8, clkbuf_16  48     0.07-1.24   0.02-0.27   0.23-0.65
leaf                       clkbuf_4, clkbuf_16  48     0.01-0.42   0.01-0.12   0.24-0.42
delay cell                 clkbuf_2, s25_2      30     0-0.01      0.00-0.01   0.17-0.64
=========================  ===================  =====  ==========  ==========  ============

8.3 Leaves
----------

Clock pins are clustered by recursive bisection at the median of the longer
side of their bounding box, until a cluster holds at most 32 pins and loads
its leaf with at most 0.12 pF. The leaf is a clkbuf_4 up to 15 fF, a
clkbuf_8 up to 50 fF and a clkbuf_16 above. Each SRAM clock pin has a leaf
of its own. The clusters are given in the following table.

===========================================  ======  ======  ===================
Sinks                                        Pins    Leaves  Pins per leaf
===========================================  ======  ======  ===================
registers behind clock gates                 24,695  2,492   1 to 28, median 11
ungated registers                            5,962   358     2 to 24, median 23
read capture registers and bank-select copy  396     24      16 to 18, median 16
SRAM clock pins                              24      24      1
===========================================  ======  ======  ===================

8.4 Balance
-----------

Both branches are padded to the latest leaf with delay cells (clkbuf_2 and
clkdlybuf4s15_2, s25_2 and s50_2, of about 0.28 to 0.98 ns at the slow
corner). A node is padded only when all the leaves below it are early by
at least 0.28 ns, so the cells stand as high in the tree as possible. The
balance runs in three rounds on the router's estimate of the routed clock
wires, which puts the vertical ones on met4. Balanced on the mean of a
met3 and a met4 estimate, the routed SRAM branch came 0.2 ns early and the
skew at the slow corner was 0.645 ns (run R25). On R31g the three rounds
added 692, 224 and 38 delay cells, and the tree script's own estimate, with
the derating of the constraints, gives leaf means of 2.852 to 3.159 ns at
the slow corner.

Compact gate groups need far less padding than the fans of R30, whose
latest leaves the rest of the tree had to meet. The following table
compares the trial trees of both runs, as ``scripts/clock_stages.tcl``
gives them from their tree stage databases (slow corner, clock wires on
met3).

=====================================  ==============  ==============
Figure                                 R30             R31g
=====================================  ==============  ==============
clock gates (copies)                   345 (0)         1,301 (780)
gates that drive a fan                 279             655
fans, longest wire                     769, 1.14 mm    656, 0.85 mm
feeds of large gates, repeaters        25, 86          0, 0
tree cells                             5,381           4,887
delay cells                            1,183           954
area without the clock gates           0.099 mm2       0.088 mm2
insertion, met3 estimate               4.079 ns        3.429 ns
skew, met3 estimate                    0.557 ns        0.448 ns
=====================================  ==============  ==============

On the router's estimate of the routed wires, which the balance uses, the
trial tree of R31g gives the arrivals in the following table (ns, no
derating).

=======  ===========  ===========  =========  =====  ===============  ===========
Corner   Registers    SRAM pins    Insertion  Skew   Clock pin slew   Gates
=======  ===========  ===========  =========  =====  ===============  ===========
slow     2.741-3.037  2.761-2.950  3.037      0.296  0.185            1.730-2.444
typical  1.552-1.744  1.552-1.706  1.744      0.192  0.122            1.020-1.407
fast     1.055-1.199  1.056-1.185  1.199      0.144  0.096            0.713-0.969
=======  ===========  ===========  =========  =====  ===============  ===========

With the clock wires on met3 alone, the slow corner gives 3.429 ns
insertion and 0.448 ns skew. The routed tree of section 8.5 comes out at
3.380 ns, close to the met3 estimate, and its skew of 0.468 ns is above
both estimates.

8.5 Routed tree
---------------

Stages that drove more than about 1.1 mm broke the 0.5 ns slew limit at the
slow corner once routed and extracted (run R23), so the tree script reaches
loads beyond 1.1 mm through repeaters at even steps, and the root's branch
point stands 300 um up the logic region so that the level-1 branches stay
within the limit. The doubling of section 8.1 keeps every level-3 wire within
16 loads.

The balance on estimated wires can put delay cells where the routed tree is
late, so the repair after detailed routing takes out every delay cell above
clock pins later than 3.90 ns at the slow corner, where the registers and
gates below keep 50 ps of setup and hold slack beyond the cut at both
corners and stay no earlier than the earliest clock pin. On R31g the clock
pins lay at 2.912 to 3.379 ns at the slow corner before the repair, so it
took out no delay cell, and the routed layout keeps the 954 of the tree
stage (R30 kept 1,136 of its 1,183).

The routed tree of the base gives the figures in the following table, with
the extracted parasitics of each corner (the project's clock check on run
R31g, commit a0e2e0d). The ECO leaves the tree as it is.

=======  ===========  ===========  ===========  =========  =====
Corner   Registers    SRAM pins    Gates        Insertion  Skew
=======  ===========  ===========  ===========  =========  =====
slow     2.915-3.380  2.912-3.102  1.934-2.699  3.380      0.468
typical  1.600-1.852  1.587-1.702  1.074-1.482  1.852      0.265
fast     1.044-1.211  1.046-1.125  0.707-0.971  1.211      0.167
=======  ===========  ===========  ===========  =========  =====

At the slow corner the insertion delay is 0.585 ns below that of run R30
(3.965 ns, skew 0.492 ns), which leaves 0.620 ns under the limit for the
top's balancing. The latest registers now sit behind compact groups. At
every corner the latest is a register of the ingress key copies
(u_ingress.g_key_copy[1]) at the west edge, whose gate clocks 44 registers
in a box of about 230 x 400 um through one fan and a leaf. The scoreboard
slot gates, whose fans held the latest registers of R30, no longer drive
long fans, and the electrical check of R31g's quick sign-off found no clock
pin over the slew limit.


9 Budgets
=========

All budgets below are at the slow corner and include OCV, uncertainty and
the scan flops. A path from register to register has 9.7 ns after the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - M1 key broadcast and match
     - fan-out tree of the key across the table, then the 88-bit compare in
       five gate levels, below 6 ns
   * - M1 end offset
     - conversion of the length, then a 14-bit prefix adder, below 4 ns (a
       ripple adder would need about 11 ns)
   * - M2 select, compare, update and hold
     - AND-OR selection over all entries, 14-bit compare, write enables and
       the stall of P and M1, below 8.5 ns
   * - splice loop
     - 14-bit compare, four-way OR, rotating arbiter across the contexts and
       the enable, below 8.5 ns
   * - SRAM read
     - falling edge plus 0.55 ns, then the dout1 wire to the capture
       register, 4.15 ns left (estimate, section 5)
   * - crossing
     - about 3.4 mm from D to O in two cycles of about 1.7 mm each, about
       1.2 ns of wire each
   * - west and east ports
     - 5.7 ns inside, less setup or clock-to-output (section 3.2)
   * - clock
     - insertion at most 4.0 ns, skew at most 0.6 ns (section 8)
   * - IR drop
     - 3% of the supply per rail (section 7.5)


10 Next stepping
================

In the next stepping of the controller the host DMA block moves at the top
level. The host stream then leaves on the northern half of the east edge, the
west input delay grows to 5.0 ns and the east output delay to 5.5 ns, while
in_ready and out_ready keep 4.0 ns. The present top keeps the base pinout,
so both revisions ship. The next stepping is made as an ECO on the routed
base. The clock tree, the flop placement and the logic stay frozen, and the
ECO may touch no more than 3% of the instances of the routed base.

The east port registers stay in the east part of the logic region, beside
the base out_* pins. The east strip north of the core's middle and a 60 um
strip of the east edge from the top of the out_* pins up to the middle hold
no cells in the base, so the moved nets and their buffers have a free
corridor. The margins of the next stepping are derived in the following
table.

=========================  ============  ===========  ==================
Ports                      Port delay    Left inside  Main use
=========================  ============  ===========  ==================
west stream, input         5.0 ns        4.7 ns       pin to port register
east stream, output        5.5 ns        4.2 ns       up to about 2.7 mm of
                                                      wire to the farthest
                                                      pin, about 2.0 ns
out_ready, input           4.0 ns        5.7 ns       about 2 mm more wire
                                                      to the FIFO read and
                                                      the load enables
=========================  ============  ===========  ==================

The ECO can only add buffers, so the base layout is built to these budgets
already: its layout constraints time in_* at 5.0 ns and out_* at 5.5 ns,
and out_ready at 6.5 ns, which keeps 2.5 ns of its slack in hand for the
longer wire. Sign-off times the base with its own 4.0 ns budgets. Some west
inputs pass logic before their registers: in_length feeds the decrement
that gives the count of beats still to come, and in_valid, in_sop, in_eop,
in_kind and in_length decide the framing state and the next in_ready. The
layout must fit these paths into the tighter budget.


11 Spare cells and routing margin
=================================

Release 1.2 is the second revision of the base. It holds spare cells, so
that a late functional change can be made in the metal and via layers alone,
and it keeps enough routing margin that global routing ends without overflow
in the base and in the next stepping. The floorplan, the clock plan and the
RTL stay as the earlier sections give them.

11.1 Islands
------------

The spare cells stand in islands on a grid over the logic region, which runs
from x = 10.12 to 2,601.76 um and from y = 10.88 to 1,304.66 um, up to the
5 um halo of the macro block. Columns and rows are counted from 0 at the
south-west corner. The grid and the number of islands are derived in the
following table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
grid                            18 columns x 9 rows
grid cell                       2,591.64 / 18 = 143.98 um wide and
                                1,293.78 / 9 = 143.75 um high
farthest point from the middle  72 + 72 = 144 um of Manhattan distance
columns with islands            0 to 16, because the middle of column 17
                                (x = 2,529.8 um) lies east of x = 2,460 um
one island per grid cell        17 x 9 = 153
second islands                  16, in columns 3 to 6 and rows 2 to 5
islands                         153 + 16 = 169
==============================  ==============================================

Every register of the grid thus has an island within about 150 um of
Manhattan wire. The next stepping places its first port buffers east of
x = 2,460 um, so column 17 gets no island. No island stands in the macro
block, its channels or the east strip.

The 16 grid cells of columns 3 to 6 and rows 2 to 5 hold the M2 loop and the
bypass compare, beside admit and the context table. On the placement of run
R31g the m2_bypass registers of the context table stand at about
(750, 630) um and the scoreboard's M2 clock gate at about (750, 823) um. The
M2 decision uses most of its cycle (section 4.2) and leaves no room for a
detour to a distant island, so each of these grid cells gets a second
island. The first island of such a cell stands a quarter pitch above its
middle and the second a quarter pitch below. Every other island stands at
the middle of its grid cell.

The floorplan check measures the Manhattan distance from the middle of every
register to the middle of the bounding box of its nearest island, and allows
150 um in the grid. No island may stand east of x = 2,460 um or in the east
strip, so the registers there are held only to the farthest free site of
the strip south of the corridor, (2,541.8, 1,629.3) um, which lies 552 um
from the middle of grid cell c16 r8. The check allows them 560 um. A fix
there drives its longer wire from the island's buf_4. On the routed base of
run R32a the farthest of the 27,437 registers of the grid lies 144.8 um from
its island, and the farthest of the 3,220 registers east of the grid and in
the east strip (an egress entry at the south end of the corridor) 525.9 um.

11.2 Cells
----------

Each island holds the 16 sky130_fd_sc_hd cells of the following table, a
small mix of the cells that the synthesized netlist uses most. One island is
enough for a new compare bit, an enable term or a counter bit.

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 56

   * - Role
     - Cell
     - Count
     - Use
   * - flop0, flop1
     - sedfxtp_1
     - 2
     - the enable scan flop of the design, so a fix puts its own enable on
       DE
   * - nand0, nand1
     - nand2_1
     - 2
     - logic of a fix
   * - nor0, nor1
     - nor2_1
     - 2
     - logic of a fix, or the reset term of a spare flop
   * - inv0, inv1
     - inv_1
     - 2
     - logic of a fix
   * - mux
     - mux2_1
     - 1
     - logic of a fix
   * - a21oi
     - a21oi_1
     - 1
     - logic of a fix, or the reset term of a spare flop
   * - o21ai
     - o21ai_1
     - 1
     - logic of a fix
   * - xor
     - xor2_1
     - 1
     - compare or counter bit
   * - buf
     - buf_4
     - 1
     - driver of a longer wire
   * - diode0, diode1
     - diode_2
     - 2
     - antenna repair of a metal-only change
   * - tie
     - conb_1
     - 1
     - tie net of the island

The design's flops have no reset pin and reset through D, so a fix that uses
a spare flop takes one of the island's nor2 or a21oi gates for its reset
term. The antenna repair of the flow adds diode cells, which a metal-only
change cannot do, so every island brings two diodes of its own.

The count and the area of the spare cells are derived in the following
table. The area of a cell is that of its LEF.

===========================  ================================================
Item                         Value
===========================  ================================================
area of one island           141.39 um2, the sum of its 16 cells
spare cells                  169 x 16 = 2,704
spare cell area              169 x 141.39 = 23,894 um2
share of the standard cells  23,894 / 1,990,624 = 1.20 %, against the
                             standard-cell area of trial run R32a without
                             taps and fill
===========================  ================================================

The die of section 7 takes this area without change.

11.3 Connections
----------------

The pins of the spare cells are connected as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Connection
   * - inputs of the gates and diodes, D and DE of the flops
     - tie net of the island, driven by LO of its conb_1
   * - HI of the conb_1, outputs of the gates
     - open
   * - CLK of the flops
     - clk, joined before the clock tree is built
   * - SCD and SCE of the flops
     - the nearest scan chain, joined when the chains are stitched
   * - Q of the flops
     - SCD of the next flop of the chain, through hold buffers where hold
       repair adds them

The tie cell keeps one free site on each side, because a conb_1 that abuts
some cells (o21ai_0 and and3_1) breaks the poly rule npc.2. No logic cell is
one site wide, so legalization cannot put one into those sites. Only fill
and tap cells, which hold no poly, can take them.

With D and DE tied low, a spare flop holds its value in functional mode. Its
clock pin is joined to clk before the tree is built, so the tree script
clusters and balances the spare flops with the ungated registers, and the
tree serves 6,300 ungated registers in place of the 5,962 of section 8.3. A
fix that uses a spare flop thus gets a free-running clock and puts its own
enable on DE. With the spare flops among its sinks, the tree must keep the
limits and the plan of section 8. The trial tree of the final run, on the
placement with the islands, gives an insertion delay of 3.434 ns and a
skew of 0.466 ns at the slow corner. The clock check of the routed base
gives an insertion delay of 3.403 ns and a skew of 0.560 ns at the
slow corner (run R33a; R32i: 3.412 and 0.538 ns; release 1.1: 3.380 and
0.468 ns). The skew keeps 40 ps of margin to its limit of 0.6 ns.

SCD and SCE join the nearest chain when the chains are stitched by place, so
full scan holds and the eight chains stay balanced (3,933 flops each on
run R33a). A spare flop can end a chain, and repair leaves it alone, so the
first round of routed repair buffers the net from such a tail to its
scan_out pin (two tails on R33a). Without that buffer, on trial run R32a,
the spare flop at the tail of chain 0 drove scan_out[0] over 147 fF of wire
at 2.04 ns of slew at the slow corner.

11.4 Names, placement and repair
--------------------------------

An island is named spare_cCC_rRS, with its column CC in two digits, its row
R and the island S of the grid cell (a or b). Each cell of the island is
named spare_cCC_rRS_ROLE, with the role of section 11.2 (for example
spare_c05_r4b_flop0). Scripts find the spare cells by the prefix
``spare_``.

The islands are placed by a stage of the layout flow that runs before the
first global placement (``flow/spare_cells.tcl``). It packs each island into
two adjacent rows from about 15 um west of its target, stepping over taps,
and fixes it. The upper row holds flop0, nand0, nor0, inv0, mux, a21oi and
o21ai. The lower row holds flop1, nand1, nor1, the tie cell between its free
sites, inv1, xor, buf and the two diodes.

Every spare instance is marked dont_touch, so repair neither sizes nor
removes it. The nets of the spare cells are not marked, so hold repair can
still buffer the scan links. The scan stitching and the tree script lift
the mark while they wire a spare flop and set it again afterwards. The next
stepping keeps every dont_touch mark, and its count of touched instances
fails if any spare cell of the base is changed, moved or removed.

A spare cell has no partner in the RTL. The equivalence check therefore
removes the spare instances from its copy of the netlist, after it has
checked that they drive nothing but scan inputs. It joins the net that each
spare flop's Q drove to the net at its SCD, so the chain stays whole, and
it states the number of spare instances removed in its result line.

The sign-off's structure group counts no constant output among the spare
cells, because a spare output is an open pin with no net, so neither
sign-off configuration lists them. An allow entry for ``spare_*`` constant
outputs was tried on trial run R32a and failed that group as a name that
matches no finding. The sign-off's equiv, rtl and gatesim groups pass on the
netlist with the islands, with scan_en held at 0.

The hand-off view ``build/views/<revision>/frag_reasm_spares.csv``, which
``scripts/spare_cells.py`` writes from the routed DEF, lists every spare
cell with its island, role, place and placement status.

11.5 Metal-only changes
-----------------------

A late change made with spare cells keeps the place and orientation of every
instance of the base and changes only the metal layers and their vias.
Antennas are repaired by layer changes on met1 to met4 or by the islands'
diodes, never by new diode cells. The sign-off's frozen group, started from
the routed DEF of the base with base_layers among the kept items, shows that
a change is metal-only. The project has no script of its own that compares
layers.

11.6 Routing margin
-------------------

The base must end global routing with no overflow at the adjusted capacity
of the following table, which ``flow/global_route.tcl`` sets. The
incremental global routing of the next stepping must end without overflow
at the same capacity.

=====  ==========================
Layer  Share of tracks in reserve
=====  ==========================
met1   0.15
met2   0.10
met3   0.05
met4   0.05
=====  ==========================

The next stepping's moved output branches leave their port registers near
the east edge and climb into the routing corridor at its south end
(x = 2,541.76 um, y = 1,238.8 um). With the buffers of every branch on one
lane 20 um from the edge, its incremental global routing overflowed there on
vertical gcell edges between x = 2,463 and 2,601 um and y = 1,007 and
1,228 um, which hold only 2 to 8 vertical tracks each, by 75 tracks on run
E31g and 17 on the first trial of this release (E32a). Keeping those tracks
free in the base moved the base's own vertical wires onto the edges of the
reserved box (107 and 28 tracks on runs R32e and R32f). The branches
therefore take turns over eight lanes 13.8 um apart, from 20 to 117 um
west of the edge, so that their climb spreads over sixteen gcell columns,
and the incremental global routing of run E32i ended without overflow. On
base R33a the branches are ordered by their way up to the corridor, and
E33b leaves 29 tracks on 27 vertical edges in the same band (x = 2,449 to
2,567 um, y = 1,124 to 1,228 um). This target is not met for the next
stepping either.

The overflow of the base is spread over the logic region in single tracks,
each beside free tracks, and its places move with every change of the
placement. About 3 % of the die reads over 100 % of what detailed routing
can fill. Padding the cells at the overflow moved it rather than removed
it: two sites on the cells of three boxes of the maps (31 tracks), a
congestion aim of the placer lowered from 0.8 to 0.7 (34 tracks), and one
site on the cells within two gcells of each overflowing edge (20 tracks).
The base therefore has no padding, and run R33a ends global routing with
30 tracks of overflow (R32i: 12, release 1.1: 9), which detailed routing
closes without a violation. This target is not met.

12 Verification
===============

12.1 Testbench
--------------

The testbench checks itself. It drives the ports and compares the east
stream and the counters with a reference model at transaction level, written
in SystemVerilog because the testbench runs in Verilator. Its tests are
listed in the following table. A run names one test with +test and may name
a second with +then, which starts when the first has ended. Sign-off takes
at most twelve runs, so the last four tests of the table share a run with
pages, timeout, commands and reset. Each run that cuts fragments through
prints FIGURE cut_through_cycles and checks that every fragment without
contention had that latency. The workload run also records the switching
activity for the power analysis.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Content
   * - workload
     - a one-beat fragment in every cycle with out_ready high, FIGURE
       throughput_pct and FIGURE cut_through_cycles
   * - order
     - datagrams in order, out of order, reversed and interleaved, with long
       and one-beat fragments, and a reversed datagram while the output is
       busy
   * - backpressure
     - random out_ready, out_ready that toggles in every cycle, long
       cut-through fragments against back-pressure, and commands while
       out_ready stays low for 50 cycles or more
   * - splice
     - one-beat fragments back to back beside a long spliced fragment of
       another datagram, a stored tail that becomes ready while its head is
       cut through, and the allocation bypass while M2 holds
   * - pages
     - a store full of fragments that are not ready, one stuck datagram that
       holds the pages, and a fragment longer than the store that is cut
       through
   * - timeout
     - timeouts during a long stored fragment, during a stalled cut-through
       fragment and while the reader reads the context, and a new datagram
       straight after a timeout at full output load
   * - errors
     - duplicates, overlaps, the length rule, the top of the offset range,
       framing errors, a command without in_eop that waits in the decision
       stage behind a splice, kind 3, a late duplicate after completion, and
       a full context table
   * - commands
     - every register and counter
   * - reset
     - rst_n asserted during traffic with fragments stored, then new
       traffic, and a transfer in the first cycle after the reset
   * - contexts
     - stored fragments in every slot of every entry, timeouts and
       page-shortage recovery by entry, and grants, chains and aborts at
       every entry
   * - random (seeds 1 and 2)
     - a random mix of all of the above with random back-pressure
   * - page_wait
     - a fragment out of order and short of pages, taken in the cycle after
       a cut-through fragment that makes a stored fragment ready, after a
       malformed fragment that aborts a context holding pages, after a
       completion that leaves a stray stored, and after a fragment stored at
       its expected offset while the reader reads a marker. Each is held,
       stored and delivered, and no context is aborted for it.
   * - single_fragment_rate
     - from the first cycle after reset, 13,000 datagrams of one one-beat
       fragment each, one in every cycle, each delivered, and FIGURE
       single_fragment_pct
   * - marker_stream
     - 40 and then 43 contexts that time out while one-beat fragments in
       order arrive in every cycle, with new datagrams joining the second
       stream. Every marker leaves before the stream ends, no new datagram
       is dropped, and each marker costs the stream at most 40 cycles.
   * - reset_reader
     - a one-edge reset at each of the edges 3 to 16 after the first beat of
       a cut-through fragment that makes a stored fragment of 100 beats
       ready, and so also while the reader's first beats are in flight

The limits are a throughput_pct and a single_fragment_pct of at least 99 and
a cut_through_cycles of at most 7, with the same value in every run.

12.2 Model checking
-------------------

Keeping data, pages and entries in order is the main task of this block, so
the rules of sections 4 and 6 are checked in two Murphi models.
model/messages.m treats the units as exchanging messages, one step for each
action of a unit. A message that the receiving state does not expect is an
error, for example an eop for a slot that is not being written, a read of a
page that was not granted, or a page freed by a unit that does not own it.
model/pipeline.m follows P, M1, M2, the writer, the splice loop, the grant
register, the read queue, the reader with its three read registers, the
cleanup pass and the egress cycle by cycle, with every table and only the
holds and bypasses that this specification states. ``make model`` builds
both with rumur, compiles them with -O2 -mcx16 and runs them with 4 threads.
It runs outside CI and installs the Debian package rumur when it is missing.
A run fails on an error, a deadlock, a missed cover point or a run time
above 300 s. Fields that carry nothing in a state are undefined, so that
idle registers add no states.

Both models check the following:

- every page has exactly one owner (the free list, the writer, a slot or the
  reader), and no page is freed twice, under the writer or while it is
  queued or read
- the reservations never exceed the free pages
- an entry is allocated only after the last unit of its previous datagram
  has reached the host and nothing of it is queued, read or stored
- two valid entries never hold the same key, every slot of a valid entry
  belongs to its datagram, and a free entry holds no slot
- the host receives, for each tag, contiguous offsets in order, each once,
  then out_eod or a marker and nothing more until the entry is allocated
  again, and the beats of two units never interleave
- a state that cannot move on is the drained end state, which holds no
  page, reservation, slot or entry

The pipeline model also checks that beats from admission and from the reader
never meet at the egress merge, and that the merge changes source only after
an eop. It checks that every east beat holds exactly one credit from its
take to its transfer, so the FIFO and the credit counter never overrun. A
first beat decided as a miss must find no valid entry with its key, and the
cleanup pass may act only on a context that nothing writes, cuts through,
queues or reads.

The sizes and the results of the last run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 10 22

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - model/messages.m
     - 2 contexts, 2 keys, 2 slots per context, 3 pages, a read queue of
       2, 2 credits, 5 fragments sent, each one of 5 kinds
     - 2,705,658
     - 104 s
     - no error, 14 of 14 cover points hit
   * - model/pipeline.m
     - 2 contexts, 2 keys, 2 slots per context, 2 pages, a read queue of
       2, 3 credits, 4 fragments or commands sent, fragments of 3 kinds
     - 1,326,269
     - 47 s
     - no error, no deadlock, 16 of 16 cover points hit

The run time is that of the verifier alone. With both compilations the
target took 3 min 14 s. The machine was shared with other jobs, and the run
times of the same models varied by up to a factor of two between runs, so
the message model was cut from 4 pages, at which it took 235 s, to 3.

Offsets below are in the units of the models, and each beat of the message
model has a page of its own. The message model sends the fragments [0,1),
[1,2), the last fragment [2,3) of two beats, [0,2) of two beats, which
overlaps the first two, and [3,4), which lies past the end. Any fragment may
be sent any number of times, so duplicates are included. The pipeline model
sends [0,1) of one beat, the last fragment [1,2) of two beats and [2,3) of
one beat past the end, each in one page, and commands. Its timeouts can
strike any valid context in any cycle.

What each model leaves out is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Left out
   * - model/messages.m
     - Four slots per context. A repeat count for each fragment, in place
       of which 5 sends are shared by all. Commands, whose 3-credit rule
       guards against takes in one cycle, which the message model does not
       have. The length rule and fragments longer than the store, which add
       no states because a timeout can already request an abort in any
       state. Pipelining, since only one fragment is in admission at a time,
       and so the bypass, the arming of the marker a cycle ahead and the
       grant register.
   * - model/pipeline.m
     - Four slots per context. The skid entry of P, because in_ready is
       taken as combinational. The length rule. Fragments of more than one
       page or of more than two beats. The drop for want of a slot and a
       held fragment that wins its page retry, which its fragments cannot
       reach, although the message model reaches the drop. The delay of up
       to five cycles before released pages reach the free count, and the
       cycles of the search for the oldest context, because the free count
       is exact and the other context is flagged in the cycle of the drop.
       The credit_return register, so a credit comes back in the cycle of
       its transfer.

Neither model checks that a datagram whose fragments all arrive completes
without a timeout, because timeouts can occur in any state. Reset is not
modelled. Both models give the page-shortage abort to the one other context
that owns slots and is not aborting, since they have no ages. The pipeline
model flags a slot as written one cycle after its last beat has passed M2,
and it frees a page at the read request of its last beat, as the design
does.

The models needed the following decisions, which belong to the rules of
section 6. Wherever section 6 asks for an empty read queue, the grant
register counts as part of it (C4). A timeout in the cycle in which its
entry is allocated is ignored, because the entry was not valid at the start
of that cycle. A request in the cycle of a completion or a marker push is
ignored as well.

The counterexamples that the verifier found are listed in the following
table. Each one became a rule of section 6 and a testbench scenario.

.. list-table::
   :header-rows: 1
   :widths: 5 14 43 25 13

   * - ID
     - Model
     - Failing case
     - Rule (section 6)
     - Testbench run
   * - C1
     - model/messages.m
     - The eop of a stored fragment has passed M2, but the writer still
       holds its page. An overlapping fragment and then the last fragment
       are cut through, and the completion frees the slot and its page
       under the writer.
     - completion, entry reuse
     - errors
   * - C2
     - model/pipeline.m
     - With out_ready low, the first fragment is cut through and the
       two-beat last fragment is stored for want of credits. In the cycle in
       which its grant completes the datagram, M2 stores a stray fragment of
       the same datagram, which leaves a live slot in a freed entry.
     - completion
     - splice
   * - C3
     - model/pipeline.m
     - As in C2, but the context times out while its last fragment is
       stored. Once the slot is written, every abort condition holds and the
       slot is ready, so the abort frees a granted slot and two entries go
       through the one write port of the read queue.
     - abort
     - timeout
   * - C4
     - model/pipeline.m
     - A new datagram of a key whose previous datagram has just completed
       stores [0,1) while all credits are out. One credit returns, and the
       slot is granted. In the next cycle [1,2) reaches M2 at its expected
       offset, with the read queue and the reader empty but the grant
       register full, and is cut through ahead of [0,1) (12 cycles).
     - output ownership
     - splice

Each of the following rules was removed alone in a copy of the pipeline
model that is not part of ``make model``, and the copy was checked at the
same size. Removing any of them gave a counterexample within 16 cycles:

- the bypass compare, and the keeping of its result while M2 holds
- the check of the M2 hit against the current valid bit
- the idle reader and the empty read queue that a cut-through needs
- the wait in M2 of a cut-through beat without a credit
- the reader's credit check less its own take, and the 3 credits of a
  command
- the failure of the reservation at P in a cycle in which M2 retries
- the wait of a command in M2 for an empty read queue and reader
- the waits of the cleanup pass for the writer, for an open cut-through
  fragment and for the read queue and the reader
- no marker while the output is claimed or the grant register is full
- no grant while the output is claimed or a cut-through fragment owns it
- an entry that counts as free only after its cleanup pass

Removing any of the rules in the following table gave no error, for the
reason that the table gives.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - M1 matches valid keys only
     - the check of the M2 hit against the valid bit and the bypass
       compare cover the same hazard
   * - an aborting context gets no grant
     - grants pause while a marker is armed, and without both rules a grant
       and an abort act on one slot in the same cycle
   * - grants pause while a marker is armed
     - an aborting context gets no grant
   * - the free entry is picked from registers
     - the cleanup pass is armed a cycle ahead, so an entry that it frees
       is not needed earlier
   * - a fragment out of order waits while pages may come back
     - the drop that replaces the wait is an outcome that the models allow
   * - a fragment at its expected offset is never dropped for want of
       slots or pages
     - not reached by the fragments of the pipeline model, whose state
       count did not change

The RTL differs from the models in the rules of the following table. A copy
of the pipeline model in which an armed marker blocks a cut-through decision
and waits only while the output is owned gave no error at the same size
(1,375,541 states). The hold of a first beat behind a marker in flight, in
the same row, was not in that copy. The other rows add waits or delays and
are not checked by the models. The testbench runs named in the table cover
them.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Rule in the RTL
     - Rule in the models
     - Testbench run
   * - An armed marker blocks a cut-through decision, and the marker waits
       only while a cut-through fragment or a command owns the output. A
       first beat at its expected offset is held rather than stored while a
       marker is in flight.
     - The marker waits while the output is claimed, a first beat at its
       expected offset included, an armed marker does not block a decision,
       and a first beat is stored behind a marker.
     - timeout, marker_stream
   * - After a grant to its context, a first beat waits a cycle in M2, and
       the arbiter passes over a context whose expected offset M2 wrote in
       the previous cycle, because the offset compares are registered.
     - The offset compares are current, with no such waits.
     - splice, order
   * - A grant passes two registers before the read queue, and both count
       as part of it.
     - A grant passes the grant register only.
     - splice
   * - The writer flags a slot as written two cycles after its last beat
       has passed M2.
     - One cycle after.
     - splice
