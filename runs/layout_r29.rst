============================================================
Runs R17 to R29: scripted clock tree, routability and repair
============================================================

The runs below took the frozen RTL (8667147, CONTEXTS = 44) through
floorplan revision 2 (``floorplan_r2.rst``) with the scripted clock tree
of the specification's clock tree section, eight threads unless named.
Run R29, built at commit 8c42b41 and signed off at d9bc695, is the base that
the full sign-off and the next stepping's ECO use.

1 Global routing
================

The scripted tree and the next stepping's layout budgets (in_* at 5.0 ns,
out_* at 5.5 ns, 2.5 ns kept on out_ready) left 1,831 tracks of overflow
(R17), horizontal on met3 and met1 in the middle of the logic region,
between the context table and the scoreboard. The cells there are mostly
combinational logic of the M2 stage and repair buffers, not clock cells
(100,000 um2 of logic in a 400 x 800 um window, against 48,000 to 93,000 in
windows of the same size to the east and west). Routability-driven
placement swells cells where routes crowd.

=====  ============================================  ========  =====
Run    Change                                        Overflow  DRC
=====  ============================================  ========  =====
R17    scripted tree, next stepping's budgets         1,831     0
R18    routability-driven placement, scan captures    1,220     0
       stitched where they will stand
R19    routability target 0.9 of the capacity        533       0
R20    target 0.8                                    187       0
R21    target 0.7                                    472       0
R22    target 0.8, register spreading off            187       0
=====  ============================================  ========  =====

Target 0.8 stays. Turning the placer's register spreading off changed
nothing, so it was not kept. Stitching the capture registers where they
will stand took the met2 overflow of the column channels from 214 to 45
tracks and the floorplan check's channel count from 73 % to 39 %. R29 ends
with 119 tracks of overflow and no router violation, listed as open.

2 Clock tree
============

R23 met the clock check but left about 100 clock pins over the 0.5 ns slew
limit at ss after extraction: fans of spread clock gates and the feeds of
the large gates drove 1.18 to 2.35 mm in one stage. R24 split every stage
over 1.0 mm, which put a repeater on the first branches of the H-tree and
raised the insertion to 4.10 ns. From R25 only loads whose stage spans more
than 1.1 mm get repeaters, the H-tree branches keep theirs, the root's
branch point moves 300 um up the region, and the lanes' bank selects ride
the SRAM branch. R25 balanced on the mean of two wire estimates and the
routed SRAM branch came 0.2 ns early, so from R26 the tree is balanced on
the router's own estimate. The clock check on the routed layouts, with
the SPEF of each corner, read:

=====  ===========  ==========  ======  ==========  ==============
Run    Insertion    Skew        Skew    Skew        Change
       ss (ns)      ss (ns)     tt      ff
=====  ===========  ==========  ======  ==========  ==============
R23    3.921        0.552       0.300   0.199       scripted tree
R24    4.102        0.596       0.311   0.193       every stage over 1.0 mm split
R25    4.015        0.645       0.335   0.202       only fans and feeds split
R26    4.037        0.565       0.293   0.188       balanced on routed wires
R27    4.007        0.551       0.282   0.188       leaves and fans larger
R28    4.029        0.582       0.305   0.198       fans smaller again
R29    4.007        0.551       0.282   0.188       R27 settings, the base
=====  ===========  ==========  ======  ==========  ==============

Insertion at tt is 2.19 ns and at ff 1.43 ns on R29. The latest registers
sit behind clock gates whose registers placement spreads over up to
1.9 mm, so the gate drives fans, and a fan that reaches beyond 1.1 mm needs
a repeater for the slew limit. The insertion at ss stays 7 ps over its
4.0 ns limit and is listed as open.

3 Repair on extracted wires
===========================

A hook after detailed routing extracts the routed wires, repairs slew and
load with a margin of 10 %, legalizes only the new and resized cells and
routes only their nets again (R25 onwards). On R25 it changed 648 nets,
on R29 113. The quick sign-off of R25 (``--only slack,electrical,clocks``)
counted 47 pins over 0.5 ns at ss, against 134 on R23.

4 Next stepping on R29
======================

The ECO (``eco/eco.tcl``) on R29 moved the 192 host stream pins 792 um
north, inserted 295 buffers, resized 185 port drivers and 99 weak buffers
on the moved outputs, and touched 579 of 168,336 base instances
(0.34 %). Its own report of port slack at ss after extraction:

============  ==========  ==========  =================
Ports         Before      After       Budget
============  ==========  ==========  =================
out_*         +1.682 ns   +0.242 ns   5.5 ns output
out_ready     +2.549 ns   +2.047 ns   4.0 ns input
in_*          +0.363 ns   +0.363 ns   5.0 ns input
============  ==========  ==========  =================

"Before" is the base with the next stepping's budgets. The base was laid
out to them, so in_* meet 5.0 ns without an ECO edit; on the routed base
of the first floorplan (run R9) they missed by 0.128 ns (``eco_r9.rst``).
The ECO's detailed route ends with no violation, and the floorplan check
passes all 38 items on both revisions.
