=========================================================
Run R31: compact clock gate groups, gates copied per cluster
=========================================================

Run R30 signed off open on three clock pins at 0.515 ns at ss, 35 ps of
insertion margin at ss and 155 tracks of global-route overflow. All three
sat behind the 176 scoreboard slot gates: each clocked 83 registers whose
compare fields serve the offset compares in the west and whose read-out
fields serve the read mux in the east, so the placer spread a slot over up
to 1.9 mm (``clock_gate_groups_r30.rst``). Run R31 changes the RTL and the
tree script at that cause, in the order below. The RTL changed after
freeze for this reason alone, and the bench passes 15 of 15 on every
version.

1 Changes
=========

- Scoreboard (8191938, ff084f2): each slot has a compare gate (valid,
  written, offset, end_offset and last, with the present enable and reset
  term) and a read-out gate (head, beats, empty, tstamp, enabled by the
  load and write terms). The last flag stays with the compare group,
  because the grant reads it beside the compares.
- Egress (ff084f2): the FIFO's tail entry takes every merged beat, so
  out_ready no longer reaches the entry gates' enables.
- Tree script (fceb572, a0e2e0d): a gate whose registers span more than
  400 um is copied per cluster of at most 400 um, each copy at its cluster
  with the gate's enable and test enable; a gate drives its leaves directly
  only up to 25 fF, else one fan beside it; the level-3 buffer of the
  H-tree is doubled for every 16 buffers of its last branch points.
- Global-route reserves lowered by 0.05 on each layer (a0e2e0d).
- The equivalence job pairs copied gates as enables (tools, 5b979ab and
  the commit after it).

2 Trials
========

"Trial ss" is the latest leaf of the tree script's own balance at ss, on
placement-estimated wires. "Routed ss" is the latest clock pin at ss on
the route repair's extraction.

=====  ================================================  =========  =========  ========  =======================
Run    Change                                            Trial ss   Routed ss  Overflow  Result
                                                         (ns)       (ns)       (tracks)
=====  ================================================  =========  =========  ========  =======================
R30    one gate per slot (a3c9f27)                       3.741      3.965      155       3 clock pins over 0.5 ns
R31    slot gate split, gate drives up to 0.1 pF         3.425      --         --        not routed
R31b   gate drives up to 25 fF, else one fan             3.683      --         --        not routed
R31c   last flag in the compare group                    3.756      --         --        not routed
R31d   gates over 400 um copied per cluster (690)        3.191      3.460      34        setup -0.92 ns
R31e   FIFO tail entry written by every merged beat      3.259      3.447      27        59 clock pins up to
                                                                                         0.529 ns
R31g   level-3 buffer doubled per 16 feeds, reserves     3.159      3.379      9         slack, electrical and
       lowered by 0.05                                                                   clocks pass
=====  ================================================  =========  =========  ========  =======================

R31b: the 25 fF rule alone added a fan stage to most read-out gates, and
the latest branch read without its delay cells was a read-out gate of a
slot whose last flag stood 1.5 mm from the other fields (3.610 ns
unpadded). R31c: with last moved, the latest unpadded branches were the
egress FIFO entries (3.779 ns) and the ingress M1 gate (3.751 ns), whose
registers spread over 775 um and 1.2 mm. R31d: the copies moved every
group under 400 um, but the FIFO's entry enables took out_ready through
the push term and reached 64 copies over 800 um (-0.917 ns). R31e: with
about 1,300 group drivers, one level-3 wire fed up to 30 buffers of its
last branch points, whose inputs read 0.529 ns at ss in sign-off. R31f ran
a doubling rule counted per 162 um square, which never fired, and is not
listed.

On R31's trial placement the read-out gates' enables meet with 1.344 ns to
spare at ss (worst ``u_scoreboard.g_context[3].g_slot[1].u_readout_gate``,
from ``u_store_writer.written_valid``), so the read-out group loads in the
same cycle as before and needs no registered load term.

3 Run R31g (a0e2e0d)
====================

- Synthesis: 89,018 logic cells, 521 clock gates in the RTL; 780 copies
  make 1,301 gates in the layout.
- Tree: 4,887 cells with 954 delay cells (R30: 5,381 with 1,183, and 1,136
  in its routed layout). No delay cell was over 3.90 ns after routing, so
  the repair took none out.
- Global routing: 9 tracks over the adjusted capacity, single tracks beside
  free ones at 44 % mean usage, in the dense logic at about (1400, 670) um,
  at the west ports and beside the root's trunk. Detailed routing: no
  violation.
- The project's clock check on the extracted parasitics of the views:

  =======  ==========  =====  =====  ========  ========  =======
  Corner   Registers   Gates  SRAMs  First ns  Last ns   Skew ns
  =======  ==========  =====  =====  ========  ========  =======
  slow     31,053      1,301  24     2.912     3.380     0.468
  typical  31,053      1,301  24     1.587     1.852     0.265
  fast     31,053      1,301  24     1.044     1.211     0.167
  =======  ==========  =====  =====  ========  ========  =======

- Quick sign-off (``--only slack,electrical``): slack 36 of 36, and
  electrical has no pin over a limit (the only failure was the stale
  pending row of R30, since removed). The clocks group passed 10 of 10 on
  R31e, whose tree differs only in the level-3 doubling.
- Floorplan check 38 of 38, scan shift through all eight chains, four-state
  reset check on the RTL and the synthesized netlist, and strict
  equivalence of the routed netlist: all pass.

Worst slacks of the quick sign-off, in ns:

=======  =====  =======  ======
Mode     Corner Setup    Hold
=======  =====  =======  ======
func     ss     +0.304   +0.438
func     tt     +3.350   +0.199
func     ff     +3.838   +0.098
shift    ss     +18.790  +0.438
shift    ff     +19.114  +0.098
=======  =====  =======  ======

The five worst setup paths at ss (func) are the following.

======  ==================================================  ===============================================
Slack   Endpoint                                            Path in the design
======  ==================================================  ===============================================
+0.304  ``u_scoreboard.u_m2_gate.u_cell_copy11/GATE``       M2 bypass compare to the M2 hold, which enables
                                                            the scoreboard's M2 registers
+0.407  ``u_page_alloc.bulk_give[6]/D``                     bulk release count of the page allocator
+0.456  ``u_page_alloc.available[9]/D``                     free page count after a release
+0.461  ``u_page_alloc.available[8]/D``                     free page count after a release
+0.470  ``u_context_table.g_entry[13].u_key_gate/GATE``     M2 allocation of an entry, enabling its key load
======  ==================================================  ===============================================

The five worst hold paths at ff (func) are the following. Four are scan
links from one flop's Q to the next flop's SCD, which are timed in func
too.

======  ====================================================  ====================================
Slack   Endpoint                                              Path in the design
======  ====================================================  ====================================
+0.098  ``u_context_table.g_entry[34].key[64]/SCD``           scan link from entry 16's key
+0.099  ``u_admit.m2_tstamp[21]/D``                           M1 beat register to M2's timestamp
+0.100  ``u_age_timer.candidate_onehot[29]/SCD``              scan link from the scoreboard's hit
+0.103  ``u_scoreboard.g_context[15].g_slot[3].tstamp[7]/SCD`` scan link from the egress merge beat
+0.104  ``u_context_table.g_entry[12].key[56]/SCD``           scan link from entry 4's key
======  ====================================================  ====================================

4 Not done and next
===================

The 9 tracks of overflow stay listed in ``signoff/pending``: the hot spot of
R30 is gone, and the rest are single tracks in dense logic that a lower
reserve shrank from 27 to 9. The next run should pad the cells of the
dense logic at about (1400, 670) um and at the west ports in placement,
and read the overflow again at global routing. The ECO on this base is in
``eco_e31.rst``.

5 Full sign-off of R31g
=======================

``signoff run signoff/frag_reasm.toml -j 8 --record`` ran on R31g from
commit 853421d. After 45 minutes the machine's out-of-memory killer ended
it, while a run of CI and a second sign-off ran beside it, so the run
wrote no verdict, no figures line and no record. The groups that had
ended all passed:

::

    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 166 s
    PASS  bench        15 of 15 items passed, 454 s
    PASS  crossings    4 of 4 items passed, 546 s
    PASS  placement    4 of 4 items passed, 584 s
    PASS  equiv        6 of 6 items passed, 617 s
    PASS  coverage     3 of 3 items passed, 624 s
    PASS  antenna      1 of 1 items passed, 854 s
    PASS  grid         7 of 7 items passed, 1037 s
    PASS  macros       7 of 7 items passed, 1312 s
    PASS  parasitics   3 of 3 items passed, 1407 s
    PASS  slack        36 of 36 items passed, 1437 s
    PASS  electrical   19 of 19 items passed, 1440 s
    PASS  corners      12 of 12 items passed, 1442 s
    PASS  gatesim      24 of 24 items passed, 1553 s
    PASS  rtl          7 of 7 items passed, 1656 s
    PASS  power        3 of 3 items passed, 1751 s
    PASS  ir           2 of 2 items passed, 1935 s
    PASS  mutants      2 of 2 items passed, 2213 s
    PASS  exceptions   3 of 3 items passed, 2657 s
    PASS  constrained  19 of 19 items passed, 2662 s
    PASS  clocks       10 of 10 items passed, 2662 s
    PASS  sdc          20 of 20 items passed, 2663 s

With lock and design, 25 groups passed. Routing, DRC and LVS, which took
2.0, 2.7 and 1.4 hours on R30, and goals did not end, so R31g is not
signed off. The static IR drop read 1.02 mV on VDD and 1.03 mV on VSS
(0.06 % of the supply). The mutant group passed its bar with a new
survivor, 18 (``rtl/scoreboard.sv``, ``g_context[27].g_slot[0].empty[0]``
inverted), which is argued equivalent in ``mutants.rst``.

The next run should be the full sign-off of R31g alone on the machine,
with nothing else beside it.

.. image:: layout_r31.png
   :width: 600
   :alt: routed frag_reasm of run R31g
