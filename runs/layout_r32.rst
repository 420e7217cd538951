==============================================================
Run R32: spare islands in the base, routing margin of the ECO
==============================================================

Release 1.1 (runs R31g and E31g) had no spare cells, and global routing
ended with overflow: 9 tracks in the base and 75 tracks on 59 gcell edges
in the next stepping's incremental global routing. Run R32 adds the spare
islands of the specification (section 11) to the base and reads the
overflow of both revisions again. The RTL, the constraints, the floorplan
of revision 2 and the clock plan of revision 3 are unchanged, and so is
the synthesized netlist.

1 Islands on the trial
======================

Run R32a is the flow of a3678d3 with the island stage before the first
global placement (449d6b3). It placed 169 islands of 16 cells, 2,704 cells
and 23,894 um2 (1.20 % of the standard-cell area)::

    [INFO FLW-0962] 169 spare islands of 2704 cells placed and fixed.
    [INFO FLW-0923] Scan chain 0: 3923 flops, tail spare_c01_r0a_flop1.
    [INFO FLW-0954] Clock sinks: 6300 ungated registers, 1299 clock gates with 24695 registers, ...
    [INFO FLW-0958] Clock tree of 5040 cells with 1027 delay cells: leaf means 2.843 to 3.154 ns.

Before any layout was closed, the trial was read by the checks that the
spare cells could upset. All of them passed.

====================================================  ===========================================
Check (trial R32a)                                    Result
====================================================  ===========================================
sign-off structure, equiv, rtl, gatesim               PASS, 6 of 6 groups, 1,591 s, 3.5 GB;
                                                      structure: 0 unlisted constant outputs
sign-off structure with an allow entry for spare_*    FAIL: ``1 [[allow]] names that match no
                                                      finding: constant_output spare_*``
equivalence job, routed netlist                       EQUIVALENT, 2,366 spare instances (338 flops)
                                                      removed, 123 s
four-state reset check, routed netlist                PASS
trial tree (clock check on the tree stage DEF)        ss 3.434 ns, skew 0.466 ns; tt 2.010, 0.319;
                                                      ff 1.392, 0.244
floorplan check, routed DEF                           45 of 45; farthest register of the grid
                                                      144.8 um from its island, east of the grid
                                                      525.9 um (limit 560 um)
====================================================  ===========================================

The structure check does not take an open output pin for a constant
output, so the configurations need no entry for the spare cells, and one
with nothing to match fails. The specification's detail changed to say so.
The rtl group rested 20 of 94,059 compare points on random runs, as on
R31g.

The quick sign-off of R32a (``--only slack,electrical,placement``, 3,356 s)
passed slack 36 of 36 and placement 4 of 4, and failed electrical on one
net::

    fail slew/func/ss_100C_1v60: 2 pins over; worst scan_out[0] 2.039 ns (at most 0.5), spare_c01_r0a_flop1/Q 2.036 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_c01_r0a_flop1/Q 146.6 fF (at most 107.1)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The stitching had made a spare flop the tail of chain 0, and repair leaves
the spare instances and the nets by which they drive a port alone. Two
fixes that changed the netlist before routing moved every later stage:

=====  ======================================================  ========  ===============
Run    Change on R32a                                          Overflow  Setup at ss, on
                                                               (tracks)  the ECO's
                                                                         extraction (ns)
=====  ======================================================  ========  ===============
R32a   none                                                    12        +0.325
R32g   no spare flop may end a chain                           49        -0.070
R32h   a buffer to scan_out after the first global placement   39        -0.306
R32i   a buffer to scan_out in the first routed repair round   12        +0.325
=====  ======================================================  ========  ===============

In R32i the placement, the tree and the global routing are those of R32a,
and only the first round of routed repair (``flow/route_repair.tcl``) adds
the buffer, legalizes it and routes its two nets.

2 Overflow of the base
======================

R32a ends global routing with 12 tracks on 12 gcell edges over the adjusted
capacity (R31g: 9), every one beside free tracks, and detailed routing with
no violation. The edges are single tracks: five near (1,660 to 1,940, 20 to
330) um, three at x = 1,359 um between y = 628 and 711 um, and single ones
at (2,091, 987), (1,442, 1,173) and (173, 607) um. Their distances to the
nearest island (18 to 124 um) are those of random places, as on R31g
without islands (27 to 103 um), so the islands did not make them. Three
placements with padding on the cells at the overflow were tried. Each one
moved the overflow rather than removed it.

.. list-table::
   :header-rows: 1
   :widths: 8 78 14

   * - Run
     - Change on R32a
     - Overflow (tracks)
   * - R32a
     - islands
     - 12
   * - R32b
     - 2 sites of padding on the 5,547 cells in three boxes of the maps of
       R31g and R32a (the M2 compares, the west key compares, the
       south-east slot fields), then an incremental global placement
     - 31
   * - R32c
     - the placer's congestion aim lowered from 0.8 to 0.7 of the capacity
     - 34
   * - R32d
     - 1 site of padding on the 479 cells within two gcells of each of
       R32a's 12 edges, then an incremental global placement
     - 20

In R32b, 13 of the 31 edges lay on the borders of the boxes (x = 1,656 um
below y = 90 um, y = 559 um beside the west box): the padded cells packed
the cells around them. R32c swelled cells everywhere the placer saw
crowding and packed the rest. In R32d the 12 edges cleared and 20 others
appeared elsewhere. The overflow of the base is therefore not held by one
structure that padding can open: about 3 % of the die reads over 100 % of
what detailed routing can fill, in single tracks that move with every
change of the placement. R32a is kept, and its 12 tracks stay listed in
``signoff/pending``.

3 Overflow of the next stepping
===============================

The ECO now writes its congestion report after its incremental global
routing. Run again on R31g's base, it showed where E31g's 75 tracks lay:
all of them on vertical edges between x = 2,463 and 2,601 um and y = 1,007
and 1,228 um, below the south end of the routing corridor at
(2,541.76, 1,238.8) um. On R32a's base, E32a left 17 tracks on 16 vertical
edges there. Every moved output climbs there to the corridor lane, and the
script put every branch's buffers on one lane 20 um from the east edge,
where the gcell edges have 2 to 8 vertical tracks.

=====  ==========================================================  ===============
Run    Change                                                      Overflow
                                                                   (tracks)
=====  ==========================================================  ===============
E31g   one lane, base R31g                                         75 on 57 edges
E32a   one lane, base R32a                                         17 on 16 edges
R32e   base keeps met2 0.30 and met4 0.25 in (2,450..2,602,        base 107
       1,000..1,240) um
R32f   base keeps met2 0.20 and met4 0.15 in (2,460..2,602,        base 28
       1,100..1,240) um
E32b   six lanes 13.8 um apart, base R32a                          6 on 5 edges
E32c   six lanes and corridor rows 60 um wide                      7
E32d   eight lanes 13.8 um apart (x = 2,485 to 2,582 um)           1 on 1 edge
E32e   ten lanes                                                   3
=====  ==========================================================  ===============

Keeping tracks free in the base moved the base's own vertical wires onto
the edges of the box (R32e: 63 edges, most on x = 2,449 um and y = 993 um;
R32f: 12 edges on y = 1,097 um), so the base cannot give them up there.
The ECO spreads its branches instead: they take turns over eight lanes.
E32d is kept. Its one edge is at (2,470, 1,332) um, over the egress logic,
with 2 tracks of capacity and 3 used. The ECO on R32f stopped on a port
path through a delay cell that the script's pattern of path cells missed
(``ECO-0122``), and the pattern now names the delay cells in full.

4 Results
=========

Run R32i is the base of release 1.2 and E32i its next stepping, both built
from a clean build folder at f1f82c9. The sign-off ran the groups below
with ``--only`` (commit f1f82c9, 3,376 s and 3,321 s side by side, peaks of
4.2 and 6.2 GB), and every group passed. The slacks are the worst of the
sign-off's setup and hold reports. The clocks group gives the base a clock
pin slew of 133.7 ps at tt, a skew of 0.536 ns, a latency of 3.205 ns and a
port skew of 0.271 ns (R31g: 141.7 ps, 0.440, 3.197 and 0.232 ns).

The following table compares the new base with R31g.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - R31g (release 1.1)
     - R32i
     - E32i
   * - setup func ss / tt / ff (ns)
     - +0.304 / +3.350 / +3.838
     - +0.339 / +3.051 / +3.673
     - +0.339 / +2.494 / +3.174
   * - setup shift ss (ns)
     - +18.790
     - +18.795
     - +18.795
   * - hold ss / tt / ff, both modes (ns)
     - +0.438 / +0.199 / +0.098
     - +0.483 / +0.190 / +0.084
     - +0.483 / +0.191 / +0.084
   * - sign-off groups
     - release PASS
     - slack 36/36, electrical 19/19, clocks 10/10, structure 6/6, placement 4/4
     - frozen 5/5, slack 36/36, electrical 19/19, clocks 10/10
   * - clock insertion ss / tt / ff (ns)
     - 3.380 / 1.852 / 1.211
     - 3.412 / 1.857 / 1.211
     - tree frozen
   * - clock skew ss / tt / ff (ns)
     - 0.468 / 0.265 / 0.167
     - 0.538 / 0.291 / 0.178
     - tree frozen
   * - trial tree, ss insertion and skew (ns)
     - 3.429, 0.448
     - 3.434, 0.466
     - -
   * - delay cells in the tree
     - 954
     - 1,027
     - -
   * - ungated registers of the tree
     - 5,962
     - 6,300
     - -
   * - global-route overflow (tracks)
     - 9
     - 12
     - 0 (incremental)
   * - router DRC
     - 0
     - 0
     - 0
   * - utilization of the placed base
     - 64.8 % (sign-off)
     - 64.4 % (floorplan check)
     - -
   * - instances touched
     - -
     - -
     - 893 of 166,043 (0.54 %), no spare changed
   * - spare cells, area
     - none
     - 2,704, 23,894 um2
     - 2,704, unchanged
   * - farthest register from an island (um)
     - -
     - 144.8 (grid), 528.2 (east)
     - -

The worst setup path at ss is the same as on R31g, the M2 bypass compare
into the scoreboard's M2 gate (``u_context_table.m2_bypass`` to
``u_scoreboard.u_m2_gate.u_cell_copy11/GATE``, +0.339 ns). The worst hold
at ff is ``in_key[57]`` into ``u_ingress.p_beat[119]`` (+0.084 ns), an
input path. The skew at ss grew by 70 ps with the 338 spare flops among the
ungated sinks, and keeps 62 ps to its limit.

The project's own checks (``make signoff-checks THREADS=4`` at f1f82c9) on
both revisions: router DRC 0 and 0, every signal net routed, equivalence
EQUIVALENT on both (96 s and 116 s, 2,366 spare instances removed each),
floorplan check 45 of 45 on both, clock check at all three corners, scan
shift through all eight chains (4,181 shift edges), four-state reset check
on the RTL and the synthesized netlist (and on R32a's routed netlist with
the islands), touched count 893 with every one of the 2,704 spare cells
unchanged, and the next stepping's check of its 904 changed nets (worst
slew 0.375 ns, hold +0.133 ns).

A clean clone of 6b96c66, built by ``.ci/run`` with an empty home folder,
reproduced the routed DEFs of R32i and E32i byte for byte.

Not done in this run: the full sign-off of both revisions, the record in
``runs/signoff.csv`` and the release runs.
