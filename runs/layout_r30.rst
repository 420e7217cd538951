=====================================================
Run R30: clock feeds, delay-cell trim, repair as seen
=====================================================

Run R30 takes the floorplan, placement and scripted tree of run R29 and
changes three things, each from a cause read on R29's routed layout:

- the last branch points of the H-tree give each buffer at most twelve
  clock gates (``flow/clock_tree.tcl``);
- the repair after detailed routing works on the extracted wires at both
  corners with the vias' resistance, and takes delay cells off the latest
  clock paths where the registers below keep their margins
  (``flow/route_repair.tcl``, ``flow/via_resistance.tcl``);
- the views' SPEF and the ECO's timing extract with the vias' resistance.

The layouts were built with eight threads, the trials from R29's placement
in a second work folder. Slews and arrivals of the trials were read with
the router's extraction (max RC rules at ss, the vias' resistance from R30c
on); the quick sign-offs ran ``--only slack,electrical,clocks``.

1 Causes read on R29
====================

Electrical. Of R29's 41 pins over 0.5 ns at ss, 39 were clock inputs of
the 44 key gates of the context table and the five key copies of ingress:
their registers overlap, so the gates stand at nearly one point, and one
clkbuf_16 of the last branch points drove 39 of them (0.506 to 0.518 ns).
The other two were enables of scoreboard slot gates at 0.507 and
0.559 ns behind repair buffers. The repair after routing had extracted the
wires but never read them back as SPEF, so it worked on estimates.

Insertion. R29's latest register (4.006 ns at ss) sat behind two delay
cells of 0.47 ns together: the balance, done on estimated wires, had found
that fan's far leaf early, and routed it was the latest.

2 Trials
========

"Latest ss" is the latest register clock pin at ss without derating: from
the project's clock check for R30b, from the probe of the routed layout for
R30e, and otherwise from the repair's own extraction after its trim.
"out_* at 5.5" is the worst out_* slack of the base against the next
stepping's budget.

=====  ===============================================  ===========  =================  =============
Run    Change                                           Latest ss    Pins over 0.5 ns   out_* at 5.5
                                                        (ns)         at ss              (ns, base)
=====  ===============================================  ===========  =================  =============
R30a   feeds of at most twelve gates, repair on the     3.976        2 (repair          --
       extraction read back; trim bounded by the                     buffers)
       worst hold over corners (none taken out)
R30b   trim bounded corner by corner (34 taken out),    3.953        3 in sign-off      --
       repair rounds until no change                    (clock       (0.5157 ns, clock
                                                        check)       leaves)
R30c   vias with the kit's resistance, margin 10 %,     3.964        --                 -0.520
       one-drive buffers allowed
R30d   one-drive buffers kept out, margin 5 %           3.964        3 in sign-off      +1.807
                                                                     (0.5154 ns)
R30e   twin of each clock buffer whose loads read       4.230        10 clock pins,     +1.665
       over 0.45 ns                                                  up to 0.731 ns
R30f   clock stages of at most 0.9 mm in place of       4.243        --                 --
       1.1 mm
R30    R30d with the repair margin at 10 %              3.964        3 clock pins       +1.785
=====  ===============================================  ===========  =================  =============

R30c: with one-drive buffers allowed, each round's clkbuf_1 came out over
the limit once routed, and the next round put another buffer behind it;
the nets to the east outputs grew chains of six buffers and lost 2.2 ns
against the next stepping's 5.5 ns budget. R30e: the twins stood in the
crowded middle of the logic region, were legalized away from their
originals, and made the fans' wires longer. R30f: repeaters on every stage
of 0.9 to 1.1 mm made the latest leaf 4.24 ns. R30c, R30e and R30f were
not kept.

3 Run R30 (a3c9f27)
===================

- Tree: 4,198 cells placed, 1,183 delay cells; 47 delay cells taken out
  after routing (pins 3.472 to 3.984 ns at ss before, 3.964 ns after by the
  repair's own estimate). Repair rounds changed 235, 38 and 0 nets.
- Global routing: 155 tracks of overflow (R29: 119), at (1463, 166) to
  (1490, 193) um, horizontal on met3 and met1; the window of 250 x 160 um
  there holds 131 fans, 119 delay cells and 20 clock gates of the wide
  scoreboard slot gates, against 3 fans and 2 delay cells in a window of the
  same size 750 um west. Detailed routing: no violation.
- Slews at ss in the router's extraction: no signal pin over 0.46 ns; five
  clock pins from 0.468 to 0.490 ns, the three leaves of one fan 1.0 mm away
  at 0.490 ns, which sign-off reads at 0.515 ns (R30d).
- The next stepping's port slack on the base: out_* +1.785 ns, out_ready
  +2.564 ns, in_* +0.288 ns at ss.

The figures of the full sign-off, the clock check, the ECO E30 and the
project's checks on R30 are in ``release_1_0.rst``.

4 Unit spread
=============

The following table gives the placed spread of each unit's registers and
the cells named after them on R30's placed DEF (``3_place.odb.def``), read
with ``scripts/unit_spread.tcl``. Logic gates carry no unit name and are
not counted.

===============  ======  =====================  =====================
Unit              Cells  x 10/50/90 (um)        y 10/50/90 (um)
===============  ======  =====================  =====================
ingress           1,413  18 / 105 / 235         228 / 963 / 1,219
context_table     5,237  38 / 164 / 856         136 / 571 / 957
csr                 354  270 / 359 / 436        1,015 / 1,093 / 1,197
age_timer           916  278 / 379 / 687        558 / 762 / 933
store_writer        175  194 / 342 / 2,357      729 / 1,208 / 1,273
admit               620  176 / 535 / 2,334      813 / 1,161 / 1,251
page_store          459  328 / 1,215 / 2,094    1,733 / 2,225 / 3,182
scoreboard       15,934  595 / 1,908 / 2,264    68 / 500 / 1,064
splice_sched        474  862 / 1,960 / 2,357    422 / 577 / 653
splice_reader       485  1,574 / 2,073 / 2,384  617 / 764 / 1,219
egress            3,449  2,370 / 2,473 / 2,564  843 / 1,102 / 1,474
page_alloc        2,006  2,374 / 2,481 / 2,577  73 / 471 / 726
===============  ======  =====================  =====================

csr stands in the west beside ingress, as on the placement of floorplan
revision 2, pulled there by admit and age_timer. The specification now
says so.

.. image:: layout_r30.png
   :width: 600
   :alt: routed frag_reasm of run R30
