=================================================================
Run R33: four port-level faults mended, both revisions laid anew
=================================================================

Four faults were found at the ports of the signed-off block. One RTL change
(ef09b2d) mends all four, and both revisions were laid out again from it:
the base as run R33a and the next stepping as ECO E33b on that base. The
floorplan, the clock plan, the spare islands and the constraints are those
of run R32, apart from a comment in the constraints.

1 Faults and their tests
========================

Each fault has a test in the testbench (c6ee466) that fails on the RTL
before ef09b2d and passes after it. The tests run behind existing runs of
the bench (``+then``), because the bench holds at most twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - Fault and cause
     - Before and after ef09b2d
   * - page_wait
     - A fragment out of order and short of pages, decided right after a
       decision that makes pages returnable, was dropped and two contexts
       were aborted. The page-wait summaries (ready work, pages releasing)
       were registers and missed the last one to three decisions, and the
       ready summary counted only written slots.
     - cases A to D drop the fragment (``abort_error moved by 2, expected
       0``); after: held, stored and delivered in all four
   * - single_fragment_rate
     - One-fragment datagrams in every cycle: the cleanup pass released
       one entry every second cycle, because the candidate moved on only
       with the fire of its registered arming.
     - 50.00 % over 10,000 cycles, 6,458 of 13,000 datagrams lost; after:
       FIGURE single_fragment_pct 100.00, all delivered
   * - marker_stream
     - No marker left while fragments in order arrived back to back,
       because a first beat in order claims the output in every cycle and
       the marker waited for the claim.
     - 40 of 40 markers after the stream; after: 1,501 beats in 1,547
       cycles with 40 markers, 1,533 in 1,582 with 43 and no new datagram
       dropped
   * - reset_reader
     - After a reset of one edge the reader's output register held a beat
       without its valid, and the egress assertion on it failed.
     - assertion fails for resets 11 to 16 edges after the head; after:
       passes for every distance

The mends (interface specification, sections 5.1, 5.4 and 6; specification,
section 6):

- The ready summary counts a slot at the expected offset while it is still
  written, the two decisions after a cut-through, a store in order or an
  abort request count as pages coming, and a timeout or recovery request
  counts as pages releasing from its request.
- A ready candidate of the cleanup pass moves into an armed stage of
  registers, and the search goes on past it, so a release can fire in every
  cycle.
- An armed marker waits only while a cut-through fragment or a command owns
  the output and blocks the next cut-through decision. A fragment in order
  is held rather than stored while a marker is in flight, from its arming to
  the reader's offer. A first trial that stored it cost the stream about 25
  cycles a marker, since every later fragment of the datagram was then out
  of order until the context's slots ran out.
- The reader's output beat clears under reset with its valid.

Every run of the testbench passed in the simulator, and lock, design and
bench passed in sign-off (15 of 15 items, 627 s). Synthesis gives 91,295
cells (89,864 logic cells, 31,126 registers), against 90,578 before. Its
first trial reached the armed entry's mask through armed_valid and added
0.29 ns to the ideal path into the candidate search; the mask now comes
straight from the armed one-hot, which the release clears.

2 Base R33a
===========

R33a is the flow of ef09b2d with no change of settings. It took 10 minutes
on 8 threads from synthesis to GDS::

    [INFO FLW-0962] 169 spare islands of 2704 cells placed and fixed.
    [INFO FLW-0960] Clock gates wider than 400.0 um: 557 copies added.
    [INFO FLW-0958] Clock tree of 4643 cells with 824 delay cells: leaf means 2.851 to 3.154 ns.
    [INFO FLW-0935] 2 scan chain tails on spare flops buffered to their scan_out pins.
    [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.

The following table compares it with R32i.

=============================================  =====================  =====================
Figure                                         R32i (f1f82c9)         R33a (ef09b2d)
=============================================  =====================  =====================
setup func ss / tt / ff (sign-off, ns)         +0.339 / +3.051 /      +0.237 / +3.064 /
                                               +3.673                 +3.670
setup shift ss (ns)                            +18.795                +18.820
hold ss / tt / ff (ns)                         +0.483 / +0.190 /      +0.467 / +0.187 /
                                               +0.084                 +0.095
clock check insertion ss / tt / ff (ns)        3.412 / 1.857 / 1.211  3.403 / 1.858 / 1.213
clock check skew ss / tt / ff (ns)             0.538 / 0.291 / 0.178  0.560 / 0.309 / 0.188
clock slew tt (ps), port skew (ns)             133.7, 0.271           133.6, 0.280
delay cells in the tree                        1,027                  824
global-route overflow (tracks)                 12                     30
router DRC                                     0                      0
scan chains                                    8 of 3,923-3,924       8 of 3,933
floorplan check                                45 of 45               45 of 45
reach, grid / east (um)                        144.8 / 528.2          146.4 / 530.1
placed utilization (sign-off placement)        -                      65.2 %
=============================================  =====================  =====================

The quick sign-off of R33a (``--only lock,structure,placement,slack,
electrical,clocks``) passed every group: structure 6 of 6, placement 4 of
4, electrical 19 of 19, slack 36 of 36 and clocks 10 of 10. The skew margin
at the slow corner fell from 62 to 40 ps.

The floorplan check first failed its keep-out item on R33a::

    FAIL  keepouts     68 cells in the channels besides repeaters, clock gates, ties and 615 of the read path: _062153_ (sky130_fd_sc_hd__or2b_2), ...

The cells are the last stage of the read mux, into which synthesis and
repair folded the reader's valid and its new reset term (an enable from a
remap nor2 through an inverter tree). The check took a mux cell only where
every input came from the read path. It now takes one with at least one
input from it (fe67de9): 0 cells besides 683 of the read path. The new case
layout-keepouts moves a spare island into a channel and fails on its 10
logic cells.

3 Next stepping E33a and E33b
=============================

The ECO script of f1f82c9 stopped on R33a before it changed anything::

    [ERROR ECO-0122] out_data[88] is driven through rebuffer12386 (sky130_fd_sc_hd__bufinv_8), not from a register.

With bufinv in the port-path pattern (E33a) the three branches farthest
south, whose first buffers stand at y = 938 to 955 um, found no free site
within reach on their way to the corridor, and each buf_2 drove a buf_12
about 345 um away::

    miss  slew         ss    eco_port_buf_568/A                              0.701 ns, at most 0.475
    FAIL  eco_nets: 6 misses on 932 changed nets

The branches had been ordered by their route to the pin, while the comment
of the script said by their way to the corridor. Ordered by the way up to
the corridor's south end (655b65e), E33b passes its check::

    pass  eco_nets: 935 changed nets meet slew and capacitance at ss and hold at ff in func and shift
    worst slew         ss    eco_port_buf_434/A                              0.415 ns, at most 0.475

==========================================  ======================  ======================
Figure                                      E32i (on R32i)          E33b (on R33a)
==========================================  ======================  ======================
changed nets, worst slew at ss              904, 0.375 ns           935, 0.415 ns
hold of changed nets at ff                  +0.133 ns               +0.128 ns
instances touched                           893 (0.54 %)            945 (0.57 %)
incremental global-route overflow           0                       29 tracks on 27 edges
router DRC                                  0                       0
==========================================  ======================  ======================

E33a's order left 20 tracks. The overflow lies on vertical gcell edges
below the corridor mouth (x = 2,449 to 2,567 um, y = 1,124 to 1,228 um),
where the branches climb through the logic region, and it is listed in
signoff/pending with the base's.

4 Equivalence with the control rule
===================================

With the control rule on, the equivalence job stopped on the routed
netlists of R32i and E32i::

    Verdict: INCONCLUSIVE (exit 2): control-hazard _44770_[127]:q has a reader that the golden lacks

The reader is the scan input of the next flop in the chain. The checker
takes a register whose D comes from an SRAM output for the first stage of
a crossing and refuses it any reader that the RTL lacks, even one that
scan_en at 0 leaves unread. The job now ties low, in its copy of the
netlist, the 384 scan inputs that follow a capture register, after
checking that each flop's scan enable follows scan_en (3dc2bd9). On R32i
and E32i both netlists were then EQUIVALENT with the rule on (14 s each).
Two cases (ec0534b) fail on a new reader of a capture register and on a
follower whose scan enable is not scan_en.

On R33a the same job ended INCONCLUSIVE::

    diagnosis: registers without partner (clock gates): candidate u_admit.u_m2_gate.u_cell_copy15, ... and 252 more
    diagnosis: 563 registers have no partner

while the job of f16f1af with the rule off gave EQUIVALENT (48 s) and the
synthesized netlist is EQUIVALENT with the rule on (33 s). With the rule
off the checker pairs no clock gate at all. With it on, every one of the
557 copies stood unpaired (563 less the 6 registers that are unpaired in
every run), and keeping the copies group by group found one cause:
repair rebuilt the enable of u_scoreboard.g_context[27].g_slot[1]
.u_compare_gate.u_cell_copy1 as nand2(a, and2(c, b)) where its original
has nand2(and2(a, b), c). On a test design of two gates with one copy
each, such a re-associated AND left both copies unpaired with the rule on,
while swapped inputs, a duplicated cell or an and3 were accepted. The
checker pairs a copy only when its enable has the original's form, and one
refused copy voids every copy, with no word of the cause. That finding
belongs to the equivalence tool.

The job now compares each copy's enable with its original's, through
buffers and inverter pairs. Where the forms differ, it evaluates both over
every value of the nets at which their cones meet (at most 16) and, if the
functions agree, moves the copy's GATE pin onto the original's enable in
its copy of the netlist (d105ca6). An enable of another function stops the
job before the proof, which the case equivalence-gate-copy shows. On R33a
it moves two pins, the copy above and u_context_table.g_entry[37].u_gate
.u_cell_copy2, whose nand2 inputs are swapped.

==============================  ======================  ======================
Routed netlist, rule on         Before                  After (d105ca6)
==============================  ======================  ======================
R32i, E32i (job of 3dc2bd9)     exit 2, control hazard  EQUIVALENT, 14 s each
R33a                            exit 2, 563 unpaired    EQUIVALENT, 17 s
E33b                            exit 2, 563 unpaired    EQUIVALENT, 15 s
synthesized netlist             EQUIVALENT, 33 s        unchanged
==============================  ======================  ======================

The case equivalence, a complemented register, passes its pattern on an
INCONCLUSIVE verdict as well as on a difference, so it shows that the
check fails on that input, not that the checker finds the difference.

5 Reproduction
==============

The routed DEF and netlist of R33a and the routed DEF of E33b that
``make signoff`` rebuilt in a clean clone of 2fa1e72 (8 threads) are byte
for byte those of the build in the working tree (4 threads).

6 Sign-off
==========

In a clean clone of 2fa1e72, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_SERIAL=1`` rebuilt both revisions and signed off the base::

    SIGNOFF PASS frag_reasm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

in 3,371 s. Its run of the next stepping was killed after 1,553 s::

    exit:    137
    peak machine memory: 45.3 GiB of 47.2 GiB, the run's own processes 33.7 GiB

while other jobs (timing reports of the views, simulations and an
equivalence trial) ran beside it. ``make signoff-runs
SIGNOFF_CONFIGS=signoff/frag_reasm_eco.toml SIGNOFF_FLAGS=--record`` on the
same build, with nothing beside it, gave::

    SIGNOFF PASS frag_reasm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    wall:    4137 s
    peak machine memory: 37.3 GiB of 47.2 GiB, the run's own processes 36.7 GiB

The own checks at the end of ``make signoff`` ran the checks of 2fa1e72
and failed the keep-out item and the equivalence (sections 2 and 4). The
figures of both runs are in ``runs/signoff.csv``; the following table
gives the main ones.

=========================================  ==================  ==================
Figure                                     R33a                E33b
=========================================  ==================  ==================
setup func ss / tt / ff (ns)               +0.237 / +3.064 /   +0.237 / +2.475 /
                                           +3.670              +3.108
setup shift ss (ns)                        +18.820             +18.817
hold ss / tt / ff (ns)                     +0.467 / +0.187 /   +0.460 / +0.182 /
                                           +0.095              +0.093
worst slew at ss (ns)                      0.409               0.409
power at tt, workload (mW)                 276.7               280.3
IR drop VDD / VSS (mV)                     1.02 / 1.03         1.02 / 1.03
mutants, control mutants                   27 of 30, 19 of 20  27 of 30, 19 of 20
coverage lines / branches                  99.8 % / 99.7 %     99.8 % / 99.7 %
frozen                                     -                   5 of 5, 0 changes
=========================================  ==================  ==================

The worst setup path of the base runs from u_store_writer.written_ctx[4]
to the GATE pin of a copy of a slot's read-out gate. Not run: ``--release``.
