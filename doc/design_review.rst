===========================
frag_reasm design review
===========================

1 Findings
==========

The architecture was reviewed before any design work, in three parts: normal
operation (O), limits, errors and mode changes (L), and budgets (B). The
flow-control rules that came out of it were reviewed again, which added the
cases R1 to R4. The following table lists every finding with the case that
fails, its severity, the fix that the specification now contains, and the
testbench run or layout check that covers it. No requirement was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The reader is busy for 93 cycles with one spliced fragment. Meanwhile
       one-beat fragments of a second datagram arrive in order, go to the
       store, use up its four slots, and the fifth is lost although in_ready
       stayed high. That datagram can never finish.
     - serious
     - A fragment that finds no free slot stays in M2, and in_ready drops,
       for as long as a slot of its context is ready or granted. It is
       dropped only if all slots wait for a gap to be filled.
     - bench run splice
   * - O2
     - A long fragment is decided cut through, and in the next cycle the
       stored last fragment of the same datagram is granted. Both reach the
       egress together, and order and framing break.
     - serious
     - The cut-through fragment owns the output from its decision until its
       eop leaves M2, grants wait for that, and the egress changes source
       only after an eop.
     - bench run splice
   * - O3
     - out_ready stays low for 50 cycles and the FIFO fills. A counter read
       then leaves M2 with no place for its report.
     - serious
     - Each east beat, commands and markers included, needs a FIFO credit.
       A command waits in P until 3 credits are free and takes one there,
       and in_ready drops behind it.
     - bench run backpressure
   * - O4
     - The store is full of fragments waiting for gaps. A fragment at offset
       0 fails its page reservation and is dropped, and its datagram is
       aborted, although the output was free for it.
     - serious
     - A failed reservation only flags the fragment as unreserved. It is cut
       through if it can be, and dropped only if it would have to be stored.
     - bench run pages
   * - L1
     - One unfinished datagram holds 72 pages. Every new datagram that needs
       36 pages is dropped until the holder times out, and a fragment of more
       than 96 pages can never be stored.
     - serious
     - The fix of O4, and a drop for lack of pages or a slot aborts its own
       context at once. With nothing being read, the oldest other context
       that holds pages is aborted as well.
     - bench run pages
   * - L2
     - rst_n comes in the middle of traffic while the clock gates of entries
       and slots are off. Their valid bits survive the reset, and a slot that
       still looks ready later frees a page that is already free.
     - serious
     - The internal reset is also an enable of every clock gate in front of
       reset state.
     - bench run reset, four-state reset simulation
   * - L3
     - Completion leaves behind a slot that the expected offset skipped, and
       its pages leak. A late fragment that matches the stale key of a freed
       entry in M1 is taken into the datagram newly allocated there.
     - serious
     - Completion closes the entry, and the cleanup pass frees all
       remaining slots and their pages before the entry can be allocated
       again. M1 compares with valid keys only, M2 checks the hit against
       the current valid bit, and a hit on the entry allocated in the cycle
       before counts only when the bypass compare agrees.
     - bench run errors
   * - L4
     - A timeout strikes while a stored fragment is being written, or while a
       cut-through fragment waits for out_ready. The pages go while the
       writer still uses them, or the rest of the fragment arrives after the
       marker and aborts the next datagram in the entry.
     - serious
     - A context stays open from the decision on a first beat until its eop
       has left M2 and the slot is written. An abort waits until the context
       is not open and neither the read queue nor the reader holds any of it.
     - bench run timeout
   * - L5
     - With the FIFO full and out_ready low, a 93-beat fragment is cut through
       because only the credits of its own beats were counted, and the FIFO
       overflows.
     - serious
     - Every east beat takes a credit before it is committed. A cut-through
       beat takes its own as it passes M2 and waits there while none is
       free, so P and M1 stall behind it and in_ready drops.
     - bench run backpressure
   * - B1
     - The top row of macros touches the north edge. Its 70 top-edge pins
       get no tracks, and one bank cannot be connected.
     - serious
     - A channel of 66.46 um above the top row, the same as between rows.
     - floorplan check
   * - B2
     - Admit is about 3.4 mm from the egress, not 2.3 mm, and the first hop
       also had to carry the 8.5 ns of the M2 decision. It missed by up to
       0.3 ns with skew.
     - serious
     - A register (D) next to admit takes the decision and the beat, so the
       next two cycles carry only wire and the egress mux.
     - placed timing report
   * - O5
     - A registered out_ready tells the egress about a transfer a cycle too
       late, and a beat is repeated or lost.
     - minor
     - out_ready acts directly on the load enable of the output register and
       the FIFO read.
     - bench run backpressure, port timing in sign-off
   * - O6
     - After an abort frees an entry, a new datagram takes it and is cut
       through before the queued marker, and the host then discards the new
       datagram.
     - minor
     - The entry stays out of use until the cleanup pass finds that its
       marker has left the reader.
     - bench run timeout
   * - L6
     - in_ready clears a cycle after the internal reset starts, and a beat
       goes into a stage that is being reset.
     - minor
     - The first reset register clears in_ready and out_valid.
     - bench run reset
   * - L7
     - At offset 8,100 a fragment of 185 units ends at 8,285, which a 13-bit
       end offset wraps to 93, so delivered offsets are taken again.
     - minor
     - The end offset is formed in 14 bits, and a fragment ending beyond
       65,535 bytes is dropped and aborts its context.
     - bench run errors
   * - L8
     - With scan_en constant in both modes, its paths to the scan enables and
       to the test pins of the clock gates are never timed.
     - minor
     - scan_en is live in shift, with a 5.0 ns input delay.
     - scan shift simulation, sign-off in mode shift
   * - B3
     - Blockages that ban all cells from the channels leave dout1 with up to
       540 um of wire, more than its 27.6 fF allow.
     - minor
     - The blockages only stop global placement, and buffers and read capture
       registers can be legalized in the channels.
     - sign-off electrical, floorplan check
   * - B4
     - 25,000 flops is too few. The stored fields add up to about 35,000, of
       which the scan flops take 0.9 mm2.
     - minor
     - Budgets and clock tree are planned for the synthesized count,
       32,937 flops at 50 contexts.
     - synthesis flop count
   * - B5
     - A ripple adder for the end offset needs 11 ns at the slow corner.
     - minor
     - A prefix adder in M1, budgeted at 4 ns.
     - placed timing report
   * - B6
     - With 60 um channels the row pitch is 476.54 um, off the 6.9 um grid
       that the SRAM routing depends on.
     - minor
     - 66.46 um channels, for a pitch of 483.0 um (70 x 6.9 um).
     - floorplan check
   * - R1
     - A fragment is dropped for want of a slot, and the abort of its
       context is carried out at once. It frees pages that the reader is
       still reading, and the writer can fill them with another fragment.
     - serious
     - Every abort cause (a fragment dropped for want of a slot or pages or
       too long for the store, the length rule, a timeout, page-shortage
       recovery) only flags the context as aborting. Its new fragments are
       dropped and it gets no grants. The cleanup pass frees its pages and
       queues the marker once the writer, the read queue and the reader
       hold nothing of it.
     - bench runs timeout and pages
   * - R2
     - Two fragments of one new key arrive back to back, and the second is
       held in M2. The allocation bypass holds for one cycle only, so the
       held fragment misses and the key gets a second context.
     - serious
     - The bypass result, entry taken or hits on it ignored, is folded into
       the hit vector as the fragment enters M2 and kept while M2 holds it.
     - bench run splice
   * - R3
     - The four slots are full and the output is busy when the fragment that
       the datagram waits for arrives, and dropping it aborts a datagram
       that could still complete.
     - serious
     - A fragment at its expected offset is never dropped for want of slots
       or pages. It waits in M2, grants and markers stop until the read
       queue and the reader are empty, and it is then cut through, or
       stored if a slot and its pages become free first.
     - bench run order
   * - R4
     - A fragment of a new key arrives while every context entry is in use,
       and no rule covers the case.
     - serious
     - The fragment is dropped and counted in frag_no_resource. The
       existing contexts are not changed, and M2 does not hold, so the
       other traffic keeps moving.
     - bench run errors

The counterexamples that the model checking of the ordering rules found are
listed in the frag_reasm specification, section 12.2, with the rules that
fixed them.


2 Floorplan revision 2
======================

The first routed layouts missed the 4.0 ns insertion limit by far, so the
floorplan was revised: the macros moved to three columns of four rows
against the north edge, and the logic to a region the full width of the
core's south part. The revision was reviewed for budgets and physical
feasibility. The following table lists the findings and the runs and checks
that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock pins of the top macro row lie 4.40 mm from the clock pin
       and their capture registers 4.47 mm. At 0.5 mm a stage they need
       about ten stages, 3.5 to 4.4 ns at the slow corner, against about
       3.2 ns for the register tree, so either the insertion limit or the
       0.6 ns skew limit fails.
     - serious
     - The tree has two branches from a root buffer. The SRAM branch
       carries only the 24 SRAM clock pins and the 384 capture registers
       on lightly loaded stages of about 1 mm, and is padded to the
       register branch. Each branch has a stage table in the
       specification.
     - trial tree on the first placement; clock check at ss, tt and ff on
       the routed layout
   * - F2
     - The context table and the scoreboard hold 18,744 of 31,000 flops.
       Split at the middle of the region, the west half would run at about
       76%, as dense as the strip of the first floorplan, whose routing
       overflowed.
     - serious
     - The boundary between the west and east units follows their placed
       area, about two thirds of the width for the west units.
     - density and unit spread of the first placement, global-route
       overflow against run R9
   * - F3
     - A capture register 300 um from its dout1 pin loads the pin with 38
       to 53 fF against its 27.6 fF limit, and the soft channel blockages
       would leave the registers 0.4 to 1.9 mm away.
     - serious
     - The capture registers are placed by script in the channel directly
       above their pins, within about 150 um of wire, and fixed.
     - electrical check of sign-off on the dout1 nets; floorplan check of
       the capture distance
   * - F4
     - Unmuxed read data of a bank descending the channel west of a column
       needs about 181 vertical nets in 216 met2 and met4 tracks, 84%
       before clock and power.
     - minor
     - The nets of each column channel are counted from the netlist. Above
       about 70%, each lane's three-bank read mux is placed in its row
       channel, or the column channels are widened into the east strip.
     - global-route congestion of the column channels; floorplan check of
       the channel count
   * - F5
     - The egress port registers were planned in the south half of the
       east strip, which runs beside the macro block and is kept free of
       logic.
     - minor
     - The egress port registers stay in the east part of the logic
       region, and the east edge between the out_* pins and the core's
       middle is kept clear for the moved nets.
     - floorplan check of the corridor


3 Clock plan revision 3
=======================

The routed layout of floorplan revision 2 (run R30) left three clock pins
over the slew limit, 35 ps of insertion margin at the slow corner and 155
tracks of global-route overflow, all behind the scoreboard slot gates,
whose registers spread over up to 1.9 mm. The clock plan was therefore
revised: each slot got a compare group and a read-out group with a clock
gate each, and a gate whose registers still spread is copied per cluster
of 400 um. The next stepping gained the rule for its moved port nets. The
revision was reviewed against the budgets and limits. The following table
lists the findings and the runs and checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The read-out group of a slot may stand 1.2 to 1.7 mm east of admit,
       which decides its load term at the end of M2. With M2 at its 8.5 ns
       budget and the gate clocked about 0.9 ns ahead of its registers, the
       load term reaches that gate's enable 0.3 to 0.7 ns late.
     - serious
     - The enables of the read-out gates are timed on the trial placement.
       Where they miss, the group loads one cycle later from a registered
       load term and descriptor fields beside it, which the order of write
       and grant allows.
     - placed timing of the gate enables on run R31's trial tree: the
       read-out gates meet with 1.344 ns of slack at ss, so the group
       loads in the same cycle and the later load was not built
   * - G2
     - An sdlclkp_4 at the centroid of a group 400 um wide drives about
       60 fF of wire, about 0.38 ns more than its 0.45 ns stage, so the
       latest register lands at 3.75 to 4.05 ns instead of 3.4 to 3.7 ns.
     - serious
     - A gate drives its leaves directly only up to 25 fF, and otherwise
       one fan buffer beside it, which the stage tables count. The
       insertion delay is planned at about 3.6 ns and at most 3.8 ns, and
       a trial tree confirms it before the split is routed.
     - trial tree of run R31g: latest leaf 3.159 ns at ss; clock check at
       ss, tt and ff on R31g's extracted parasitics: 3.380 ns insertion
       and 0.468 ns skew at ss
   * - G3
     - Moving the hold buffers north with the port buffer, or driving the
       next flop's scan input from Q, takes away the delay that holds the
       scan path in mode shift at the fast corner. With nothing left beside
       the register, Q drives up to 405 fF.
     - serious
     - The port branch is split from the scan branch at the port register.
       The hold buffers and the scan input stay beside the register, and
       the port branch gets its own buffer and a repeater about every 0.5
       to 1 mm. The ECO stage's check of the moved nets adds hold in both
       modes at the fast corner.
     - the ECO stage's own check of the moved nets (5 slew misses at ss on
       2 nets on R31g's base, pending); the ECO's full sign-off, still open

No requirement was relaxed.


4 Review of the spare cells and routing margin
==============================================

Release 1.2, the second revision of the base, adds spare cells for late
changes in the metal and via layers alone, and the routing margin that lets
global routing of the base and of the next stepping end without overflow
(frag_reasm specification, section 11). The change was reviewed against the
sign-off checks, the clock plan and a later metal-only change. The following
table lists the findings and the runs and checks that cover them. Its IDs
count within this section and are apart from the flow-control cases R1 to R4
of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Spare flops placed before the tree can only be wired to clk or to a
       clock gate. Behind the nearest gate (24,695 of 30,657 registers are
       gated, and a read-out gate has no reset term) a spare flop used as a
       counter bit is clocked only when that slot loads, and is never
       reset. Hung on a leaf already built for 32 pins and 0.12 pF, it adds
       22 to 45 fF to a tree with 0.132 ns of skew margin.
     - serious
     - The spare clock pins are joined to clk before the tree script runs,
       which clusters and balances the spare flops as ungated registers.
       They are enable scan flops (sedfxtp_1), so a fix puts its own enable
       on DE, and it takes its reset term from a nor2 or a21oi of the
       island.
     - trial tree on the placement with islands (clock check at ss, tt and
       ff); clock check on the routed base
   * - R2
     - The equivalence check pairs registers by name and gives no answer
       (exit 2) when registers stay unpaired, as it did on the 786 unpaired
       registers of run R31e. The 338 spare flops have no partner in the
       RTL, and none of them is dangling, because each drives the scan
       input of the next flop.
     - serious
     - Every spare instance is named with the prefix ``spare_``. The
       equivalence job removes the spare instances from its copy of the
       netlist once it has seen that they drive nothing but scan inputs,
       and says so in its result line.
     - equivalence job on the netlist with islands; the sign-off's equiv
       and rtl groups on trial run R32a (equiv passed 6 of 6, compared with
       scan_en = 0); check case equivalence-spares, in which a ``spare_``
       instance drives a functional pin
   * - R3
     - The sign-off's structure check rejects constant outputs that no allow
       entry lists. The inputs of every spare gate and the data input of
       every spare flop are on the tie cell, so the base and the next
       stepping would fail.
     - serious
     - None needed. A spare output is an open pin with no net, and the
       structure check counts no constant output among the spare cells
       (0 unlisted constant outputs on trial run R32a). An allow entry for
       ``spare_*`` constant outputs fails that check as a name that matches
       no finding, so neither configuration has one (specification,
       section 11.4).
     - the sign-off's structure group, 6 of 6 on trial run R32a without an
       entry, and failed with the entry (run R32a-allow)
   * - R4
     - A grid of 13 x 6 islands over the 2,592 x 1,299 um of the logic
       region leaves a register 208 um from its island. That wire, 62 fF at
       0.30 fF/um, is past the slew limit for a sedfxtp_1, and a round trip
       of 416 um on the M2 compare costs 0.304 ns, more than its slack.
     - serious
     - A grid of 18 x 9 cells of about 144 um and a second island in the 16
       grid cells beside admit and the bypass compare, with the count and
       area derived in the specification.
     - floorplan check of the largest register-to-island distance
   * - R5
     - The antenna repair of the flow adds diode cells (run E31g added one),
       which a metal-only change cannot. A project script that compared the
       layers of the base would repeat the sign-off's frozen group, which
       keeps base_layers.
     - serious
     - Two antenna diodes in every island, and layer changes on met1 to
       met4. The sign-off's frozen group, started from the routed DEF of the
       base with base_layers kept, shows that a change is metal-only, and no
       script of the project does.
     - island mix in the spare-cell view; frozen group of a later
       metal-only change
   * - R6
     - The count and area were estimated before the grid was fixed. The mix
       was taken as 15 cells where it held 14, and 78 islands give 0.5 % of
       the cell area, not about 1 %.
     - minor
     - Count and area derived from the final grid, 169 islands of 16 cells,
       2,704 cells and 1.20 % of the standard-cell area.
     - derivation in the specification, sections 11.1 and 11.2
   * - R7
     - A conb_1 abutting o21ai_0 or and3_1 breaks npc.2, and islands fixed
       before placement never pass through the padding that legalization
       gives tie cells.
     - minor
     - One free site on each side of the tie cell, left by the packing of
       the island.
     - floorplan check of the free sites beside every tie cell; the
       sign-off's drc group
   * - R8
     - The design's scan flops have no reset pin and reset through D, so
       the reset of a spare flop cannot simply be held inactive.
     - minor
     - A fix that uses a spare flop takes its reset term from a nor2 or
       a21oi of the island.
     - the spare-cell section of the specification (section 11.2)
   * - R9
     - Islands east of x = 2,460 um below the corridor take the sites and
       tracks of the first port buffers of the next stepping.
     - minor
     - No island east of x = 2,460 um.
     - floorplan check; touched count of the next stepping, which fails
       on any changed spare cell
   * - R10
     - Padding is set on cells, not on an area, and padding set only for
       detailed placement never reaches global placement. The area to pad
       holds the M2 loop.
     - minor
     - Padding on the instances at the overflow, set before an incremental
       global placement and again before every legalization, was tried in
       three forms on trial run R32a (12 tracks). Each moved the overflow
       rather than removed it (31, 34 and 20 tracks), so the base has no
       padding and its overflow stays listed as not met. The next stepping
       spreads its branches over eight lanes instead, and ends its
       incremental global routing without overflow (run E32i).
     - global-route overflow of runs R32a to R32d and of the next stepping
       (E32a to E32i), with setup read on each kept layout
   * - R11
     - dont_touch on the spare nets would stop hold repair on their scan
       links, which already hold the worst hold slack at ff (+0.098 ns).
     - minor
     - Only the spare instances are marked, not their nets.
     - hold at ff in both modes
   * - R12
     - Found on trial run R32a, not in the review: the scan stitching made a
       spare flop the tail of chain 0, and repair, which leaves the spare
       instances alone, left it driving scan_out[0] over 147 fF of wire at
       2.04 ns of slew at ss.
     - serious
     - The first round of routed repair buffers every scan_out pin that a
       spare flop drives. Placement and global routing stay as they were,
       because the same buffer added before them moved the overflow to 39
       tracks and setup to -0.306 ns (run R32h).
     - the sign-off's electrical group on run R32i

No requirement was relaxed.
