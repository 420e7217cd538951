==================================================
Run E9: next stepping as an ECO on the R9 database
==================================================

Run E9 took the routed database of run R9 (commit 8667147, floorplan
revision 1) through ``make eco`` with four threads. The script moves the
host stream to the north half of the east edge under the port budgets of
the next stepping, 5.0 ns on the in_* inputs and 5.5 ns on the out_*
outputs, while the clock tree, the registers and the logic stay as routed.
R9 has no edge strip below the middle of the core, so its moved nets run
about 900 um through the logic region before they reach the corridor.
Floorplan revision 2 keeps that strip free.

1 Method
========

The hard placement blockages east of the macro block are taken out. A lane
of rows 40 um wide along the east edge of the corridor gets a well tap every
14 um and met1 rails, joined to the met4 straps by the grid's own via stack.
Every out_* pin moves north by the same distance (902 um on R9), so the
lowest lands 10 um above the middle and each net gains the same length of
wire.

Each moved output is buffered with buf_8 cells at most 450 um apart, in the
lane north of the base pins and beside the edge further south. Its port
driver, a buffer or a hold delay cell, takes the strongest of buf_8, buf_6
and buf_4 that fits where it stands once the fill is taken out, and the
first stage is shortened to what that size drives within the 0.5 ns slew
limit at the slow corner. out_ready gets a buf_16 at its new pin and
stages of 900 um. Hold delay cells on outputs that still miss are swapped
for buf_4 while hold holds, and in_* paths that miss go to the router's
repair, fenced to their own combinational cells with every placed cell
locked.

Three faults of earlier versions decided this form. Resizing every driver
to buf_8 and leaving the room to the legalizer moved some drivers up to
460 um, because the fill near the east edge lies in gaps of one to three
sites, and their hold cells then drove that wire with 1.6 to 1.9 ns of
slew. Buffers inserted into filled rows were placed up to 390 um away by
the insertion itself, until the fill was taken out before each insertion.
The fenced repair moved 22 unlocked cells, seven registers among them,
which ``make eco-touched`` reported, until every placed cell was locked
while it ran.

2 Results
=========

The following table gives the worst slack of the port groups after
extraction, setup at the slow corner with maximum RC and hold at the fast
corner with minimum RC, with the budgets of the next stepping and the
constraints read on the extracted layout. Before is the R9 database with
its own pins.

==============  =============  ============  =============  ============
Ports           Setup before   Setup after   Hold before    Hold after
==============  =============  ============  =============  ============
out_* (191)     0.917 ns       0.286 ns      0.141 ns       0.302 ns
out_ready       0.693 ns       0.001 ns      0.186 ns       0.425 ns
in_* (287)      -0.128 ns      -0.128 ns     0.067 ns       0.067 ns
in_ready        2.715 ns       2.715 ns      0.540 ns       0.540 ns
design          -0.724 ns      -0.724 ns     0.048 ns       0.048 ns
==============  =============  ============  =============  ============

The in_* miss is the path from in_length into u_ingress.remaining, 17 gates
of logic captured 0.58 ns before the mean clock arrival. R9 does not take
every in_* input straight into a port register, which the next stepping's
budget assumes, and the fenced repair found no change that paid. out_ready
loses 0.69 ns to the 900 um of new wire, because the egress clock gates
that it enables are clocked 2.1 ns before the mean arrival in R9. The
design's worst setup and hold paths are those of R9. The ECO adds no slew
or capacitance violation at the slow corner: the extraction lists the same
317 pins as on R9.

The counts of the ECO are listed below.

=====================================  ===================================
Item                                   E9
=====================================  ===================================
Buffers added                          414
Cells resized                          164 (port drivers and hold delay
                                       cells)
Cells moved                            115, all of them resized, at most
                                       76 um
Touched instances                      578 of 176,970 (0.33 %)
Rows, taps, rail pieces                590, 1,770, 591
Nets routed again                      1,082 (778 by the script)
Router DRC violations, antennas        0, 0
Run time (make eco, four threads)      2.1 minutes
=====================================  ===================================

``make eco-touched`` passes with no register moved, the equivalence check
proves the ECO's netlist equal to the RTL, and early sign-off of
``signoff/frag_reasm_eco.toml`` on the ECO's DEF passes lock, placement
(taps), sdc, constrained and exceptions in both modes. Sign-off's frozen
group passes clock tree, logic, ports, outline and pin order against the
R9 DEF.

3 Open
======

The in_* budget is missed by 0.128 ns and out_ready keeps 0.001 ns, both
set by R9's clock tree and ingress logic. Slack, electrical, IR drop, DRC
and LVS of the ECO were not run by sign-off. The ECO has not yet been run
on the final routed database of floorplan revision 2.
