=========================================================
Runs P10 to P16: first placements of floorplan revision 2
=========================================================

Commit deffaf4 fixed the die and core by coordinates (2,612 x 3,260 um),
and the runs below took the frozen RTL (8667147, CONTEXTS = 44) through
floorplan revision 2 with eight threads: the macros in three columns of
four rows against the north edge, and the logic in the full width of the
core's south 1,300 um. Every run used the stock clock tree of the router,
with the options of run R9, so that the floorplan could be judged at
placement and global routing before the planned tree exists.

1 Column channels and the read mux
==================================

The first placement (P10) kept the read mux of the page store in the
logic region, as the first floorplan did. Global routing failed::

    [WARNING GRT-1285] 2085 nets must cross the edge of the area from
      (0.0, 1311.0) to (2249.4, 2201.1) um, but at these settings the
      router counts 1329 tracks across it
    Total   4001257   1956356   48.89%   7 / 21 / 55648

A count of the nets that cross the block's south edge gave 1,184 nets
into the block, most of them the buffered outputs of the 384 capture
registers and the write data. Each lane's three-bank mux was therefore
placed by script in the row channel above its captures (P11), which leaves
32 read nets a lane instead of 96. The overflow fell to 2,827 tracks,
nearly all on met2 in the column channels beside row 0, at up to 150 % of
what detailed routing can fill. The column channels then took 110 um from
the east strip in place of 66.46 um (P12), and the overflow fell to 214.

Two more faults showed in the placed timing. In P12 the repeaters that
timing-driven placement had put on the select and mux nets stayed where
the cells had been, so a lane-3 select ran down to the logic region and
back up three times (placed WNS -5.90 ns). The script now moves each
repeater with the cell that drives it (P13, +0.161 ns). P13 put every mux
at the middle of bank 1, so all 128 muxed nets used the channel west of
column 2 and the overflow rose to 1,115. P14 places lanes 0 and 2 at the
mouth of the channel west of column 1 and lanes 1 and 3 west of column 2.

=====  ==========================================  =========  ========  =====
Run    Change                                      WNS (ns)   Overflow  DRC
=====  ==========================================  =========  ========  =====
P9     floorplan revision 1 (run R9)               -0.292     3,169     0
P10    revision 2, mux in the logic region         +0.120     55,648    -
P11    mux in the row channels                     -          2,827     0
P12    column channels 110 um                      -5.900     214       0
P13    repeaters follow the moved cells            +0.161     1,115     0
P14    lanes split between the inner channels      -0.187     707       0
=====  ==========================================  =========  ========  =====

WNS is the placed setup slack at the slow corner with an ideal clock
(``make layout-timing``), and the overflow is that of global routing
after the stock tree and repair. Detailed routing ended with no violation
on every run that reached it (P10 stopped at global routing). The worst
placed path of P14 runs from the splice reader's tag valid of bank 2 to the
lane-3 select decoder in the top row channel and back to the reader's beat
register, because synthesis folds that valid into the bank select.

The rest of the overflow of P14 is horizontal, on met3 and met1, in the
middle of the logic region (x 1,200 to 1,300 um, y 0 to 500 um) beside the
stock tree's root, at up to 118 %. The column channels now add only about
120 tracks of overflow.

2 Unit spread
=============

The placed spread of each unit on P13 is given in the following table, as
the x and y of the 10th, 50th and 90th percentile of its cells in um (the
review's finding F2).

================  ======  ==================  ==================
Unit              Cells   x (10/50/90)        y (10/50/90)
================  ======  ==================  ==================
ingress           1,413   26 / 131 / 323      230 / 869 / 1206
context_table     5,238   60 / 229 / 845      105 / 505 / 940
admit             620     185 / 461 / 2192    779 / 1160 / 1253
scoreboard        15,943  689 / 1707 / 2176   88 / 507 / 1092
csr               354     284 / 376 / 433     994 / 1095 / 1198
splice_sched      474     899 / 1811 / 2253   434 / 866 / 918
splice_reader     485     1233 / 1892 / 2270  845 / 948 / 1242
egress            3,449   2263 / 2433 / 2549  872 / 1122 / 1432
page_alloc        2,006   2348 / 2466 / 2583  97 / 472 / 755
================  ======  ==================  ==================

The west units (ingress, context_table, admit, scoreboard) fill the region
up to about x = 2,200 um, and the east units (egress, page_alloc) the last
390 um and the south part of the east strip, so the boundary follows their
area. csr, whose commands enter from the west stream, lands beside ingress
rather than in the east as the plan puts it. No fence divides the region. At
detailed placement the standard cells take 1.91 mm2 of the logic region's
3.44 mm2 (the south 1,300 um and the east strip up to the core's middle),
56 %.

3 Standard-cell area by class
=============================

The following table splits the standard-cell area of the P14 stages into
classes (``scripts/area_classes.tcl``; fill, decap and diodes left out).

============  =========  ==========  ==========  ===========
Class         Floorplan  Placement   Tree        Routed
============  =========  ==========  ==========  ===========
scan flops    0.996      0.997       0.998       0.999
clock gates   0.008      0.008       0.007       0.007
clock tree    -          -           0.070       0.070
taps          0.075      0.075       0.075       0.075
repeaters     0.053      0.420       0.404       0.448
hold delay    -          -           0.005       0.028
logic         0.366      0.383       0.384       0.390
total (mm2)   1.498      1.883       1.942       2.017
============  =========  ==========  ==========  ===========

Synthesis gave 1.205 mm2. Scan flops add 0.29 mm2 at the floorplan, and
placement adds 0.37 mm2 of repeaters, nearly all from the repair passes of
timing-driven placement (``GPL-0107 repair_design delta area: 314246 um^2
(+22.32%)``). Keeping none of them (placement setting GPL_KEEP_OVERFLOW =
0, run P15) saved 0.18 mm2 but left a placed WNS of -1.408 ns and a TNS of
-479.8 ns, and keeping only the later pass (0.2, run P16) gave -1.403 ns, so
the default, which keeps them, stays: those buffers are what setup asks
for. The stock tree's 7,149 cells take 0.070 mm2.

4 Stock tree
============

The stock tree on P10 had 5,553 buffers in 14 to 18 levels and 1.26 m of
wire. The clock check (clock-gate pins reported apart) read:

=======  ==============  ==============  ============  ==========
Corner   Gates (ns)      Registers (ns)  SRAM (ns)     Insertion
=======  ==============  ==============  ============  ==========
ss       3.74 to 5.11    5.14 to 6.02    5.41 to 6.20  6.20 ns
tt       2.15 to 2.89    2.94 to 3.41    3.07 to 3.52  3.52 ns
ff       1.47 to 1.97    2.01 to 2.33    2.09 to 2.41  2.41 ns
=======  ==============  ==============  ============  ==========

It misses 4.0 ns at the slow corner by 2.2 ns, so the tree that the
specification plans replaces it.
