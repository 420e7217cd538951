===========
Release 1.1
===========

Release 1.1 is run R31g of the base frag_reasm and run E31g of the next
stepping frag_reasm_eco, as committed at a3678d3. Both revisions were
rebuilt from a fresh clean clone of that commit with build/ linked to an
empty folder, at the pinned eight threads, and the routed DEFs of both are
byte for byte those of the earlier clean rebuild at 983c75d. The release
run ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_SERIAL=1`` then gave
SIGNOFF PASS for both configurations, and every own check of both
revisions passed. Release 1.1 is signed off::

    SIGNOFF PASS frag_reasm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frag_reasm_eco: 31 passed; not applicable: rebuilt, levels, faults

.. image:: layout_r31.png
   :width: 480
   :alt: routed base of run R31g, the twelve SRAM macros in three columns of four rows in the north-west

1 Commands
==========

The release run was made alone on one machine of 15 cores and 47.2 GiB,
in a fresh clean clone of a3678d3, with nothing else heavy beside it::

    git clone ... && git checkout a3678d3
    ln -s /var/cache/dumaguete-fre/build_rel build
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_SERIAL=1

``make signoff`` removes the built stages, rebuilds both revisions to GDS
(``make final``, ``make eco``) and their views (``make views``), runs
``signoff run CONFIG -j 7 --release`` for each configuration, one after the
other, and then every own check of both revisions (``make
signoff-checks``). The rebuild took 30.6 minutes. The records that
``--release`` compares with were renewed earlier on a clean rebuild of
983c75d (section 6).

The commits between 983c75d and a3678d3 add the sign-off runner's flags
and memory samples, the own checks of ``make signoff-checks``, the slot
gate check of the RTL runs, the proof set-up in ``formal/`` and records.
None of them changes the RTL, the constraints, the layout scripts or the
sign-off configuration, which is why both layouts came out equal.

2 Memory and machine time
=========================

The following table gives the wall time and memory of each run. The
machine's peak is MemTotal less MemAvailable, and the run's own peak adds
up the resident memory of its process tree, both sampled once a minute by
``scripts/signoff_runs.sh``. Beside the release runs only a proof attempt
of the mutant group's survivor 15 ran, with 2 threads and under 6 GB.

=================================  ==========  ===================  ===========================
Run                                Wall time   Peak, machine        Peak, run's own processes
=================================  ==========  ===================  ===========================
Base, release                      7,320 s     34.6 GiB of 47.2     32.8 GiB
ECO, release                       7,531 s     37.9 GiB of 47.2     37.0 GiB
Base, full, ``--record``           7,662 s     36.8 GiB of 47.2     35.0 GiB (from 23:47 on)
ECO, record groups                 4,129 s     22.6 GiB of 47.2     not sampled
=================================  ==========  ===================  ===========================

Two full runs side by side would need about 70 GiB, so they cannot share
this machine, where twice the peak must leave 8 GB of the 48 GB free. The
release runs were therefore made one after the other.

3 Base: release run of R31g
===========================

The groups as the run printed them, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 786 s
    PASS  bench        15 of 15 items passed, 1218 s
    PASS  coverage     3 of 3 items passed, 2004 s
    PASS  antenna      1 of 1 items passed, 2376 s
    PASS  placement    4 of 4 items passed, 2486 s
    PASS  crossings    4 of 4 items passed, 2530 s
    PASS  power        3 of 3 items passed, 2869 s
    PASS  grid         7 of 7 items passed, 2928 s
    PASS  macros       7 of 7 items passed, 3172 s
    PASS  rtl          7 of 7 items passed, 3183 s
    PASS  parasitics   3 of 3 items passed, 3375 s
    PASS  electrical   19 of 19 items passed, 3389 s
    PASS  slack        36 of 36 items passed, 3390 s
    PASS  corners      12 of 12 items passed, 3394 s
    PASS  ir           2 of 2 items passed, 3622 s
    PASS  gatesim      24 of 24 items passed, 3672 s
    PASS  exceptions   3 of 3 items passed, 4567 s
    PASS  constrained  19 of 19 items passed, 4571 s
    PASS  clocks       10 of 10 items passed, 4571 s
    PASS  sdc          20 of 20 items passed, 4572 s
    PASS  lvs          10 of 10 items passed, 4754 s
    PASS  mutants      2 of 2 items passed, 5338 s
    PASS  routing      6 of 6 items passed, 5841 s
    PASS  drc          3 of 3 items passed, 7295 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frag_reasm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record group compared all 19 recorded figures with ``runs/signoff.csv``
and found each equal to its record. The run's notes say what was left out
or estimated: the rtl group rests 19 of 94,059 compare points on 20,000
random cycles, DRC and LVS treat the SRAM macros as black boxes and DRC did
not check density, paths through the SRAMs use their typical-only views,
and power comes from a run without cell delays. The mutant group caught 28
of 30 and 19 of 20, with survivors 15, 18 and 109 (``runs/mutants.rst``).

4 Next stepping: release run of E31g
====================================

The groups as the run printed them, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 210 s
    PASS  crossings    4 of 4 items passed, 564 s
    PASS  equiv        6 of 6 items passed, 599 s
    PASS  bench        15 of 15 items passed, 822 s
    PASS  placement    4 of 4 items passed, 1173 s
    PASS  coverage     3 of 3 items passed, 1186 s
    PASS  frozen       5 of 5 items passed, 1377 s
    PASS  gatesim      24 of 24 items passed, 2168 s
    PASS  rtl          7 of 7 items passed, 2214 s
    PASS  parasitics   3 of 3 items passed, 2468 s
    PASS  electrical   19 of 19 items passed, 2481 s
    PASS  slack        36 of 36 items passed, 2486 s
    PASS  corners      12 of 12 items passed, 2488 s
    PASS  grid         7 of 7 items passed, 2581 s
    PASS  power        3 of 3 items passed, 2775 s
    PASS  mutants      2 of 2 items passed, 3381 s
    PASS  macros       7 of 7 items passed, 3728 s
    PASS  ir           2 of 2 items passed, 3836 s
    PASS  antenna      1 of 1 items passed, 4109 s
    PASS  exceptions   3 of 3 items passed, 4138 s
    PASS  clocks       10 of 10 items passed, 4142 s
    PASS  constrained  19 of 19 items passed, 4142 s
    PASS  sdc          20 of 20 items passed, 4143 s
    PASS  lvs          10 of 10 items passed, 4363 s
    PASS  routing      6 of 6 items passed, 5378 s
    PASS  drc          3 of 3 items passed, 7493 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS frag_reasm_eco: 31 passed; not applicable: rebuilt, levels, faults

This is the first full sign-off of the next stepping. Its frozen group
found no change to the clock tree, the logic, the ports, the outline or
the pin order of the base, and its record group found every recorded
figure within its bound of ``runs/signoff.csv`` (setup +0.30409 ns against
a record of +0.30399 ns, the rest equal). The notes are those of the base.

5 Figures of both revisions
===========================

The following table gives the figures of both release runs at a3678d3.
Slack, slew, DRC, LVS and cells are the sign-off's; insertion and skew are
those of the project's clock check (``make clock-check``) in the same
release run, and the overflow is that of the rebuild's global routing.
Times are in ns.

======================================  ============================  ============================
Figure                                  Base R31g                     ECO E31g
======================================  ============================  ============================
Setup, func ss / tt / ff                +0.304 / +3.350 / +3.838      +0.304 / +2.516 / +3.326
Setup, shift ss / tt / ff               +18.790 / +19.048 / +19.114   +18.790 / +19.048 / +19.114
Hold, func ss / tt / ff                 +0.438 / +0.199 / +0.098      +0.438 / +0.199 / +0.098
Hold, shift ss / tt / ff                +0.438 / +0.199 / +0.098      +0.438 / +0.199 / +0.098
Clock insertion ss / tt / ff            3.380 / 1.852 / 1.211         3.380 / 1.852 / 1.211
Clock skew ss / tt / ff                 0.468 / 0.265 / 0.167         0.468 / 0.265 / 0.167
Sign-off latency, skew, port skew (ss)  3.197, 0.440, 0.232           3.198, 0.440, 0.232
Clock slew (tt)                         141.7 ps                      141.7 ps
Worst slew (ss), pins over a limit      0.375 ns, 0                   0.375 ns, 0
Global-route overflow                   9 tracks                      75 tracks on 59 edges
Router, DRC and LVS violations          0, 0, 0                       0, 0, 0
LVS compared instances, nets            596,710, 159,699              610,430, 159,967
Logic cells (synthesized with buffers)  89,006 (90,566)               89,006 (90,566)
Placed cells, utilization               161,570, 64.8 %               161,839, 64.9 %
Touched instances                       --                            767 (0.47 %)
Wire length, power (tt), IR drop        11.19 m, 278.5 mW, 1.03 mV    11.34 m, 281.6 mW, 1.03 mV
======================================  ============================  ============================

The worst slew is that of an SRAM address pin at ss (0.375 ns of the
0.5 ns limit). The ECO's setup at ss and every hold figure equal the
base's, because those paths lie in the frozen logic. At tt and ff the
ECO's worst setup paths are ports held to the next stepping's budgets
(in_* at 5.0 ns, out_* at 5.5 ns). Its overflow is
that of the incremental global routing after the moved output branches,
over the whole die (where its tracks lie was not read), and its detailed
routing closes with no violation.

6 Record of both revisions
==========================

``--release`` compares its figures with ``runs/signoff.csv``, so the
records of both revisions were renewed first, on a clean clone of 983c75d
rebuilt at the pinned eight threads, which gave R31g's figures to the
picosecond (setup +0.303988 ns at ss, hold +0.097867 ns at ff)::

    make synth && make final && make eco && make views       # 29.1 min
    make signoff-runs SIGNOFF_FLAGS=--record SIGNOFF_CONFIGS=signoff/frag_reasm.toml
    make signoff-runs SIGNOFF_CONFIGS=signoff/frag_reasm_eco.toml SIGNOFF_FLAGS="--only \
        lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,goals \
        --record --out build/signoff/eco-record"

The base's run was a full sign-off (SIGNOFF PASS, 29 groups, 7,662 s), and
its record moved from that of R30 in cell area (-0.9 %), power (+2.2 %),
setup and hold slack, synthesized cells (90,566 from 90,959), timed
endpoints (195,934 from 193,066) and wire length (-1.6 %), all through the
split slot gates and their copies. The bench figures did not move, since
the sign-off's bench and its stimulus are unchanged and the RTL change
keeps every port cycle. The die and core areas are fixed by the
floorplan, and the one exception and its endpoints come from the
unchanged constraints.

The ECO configuration had no record, so its figures were written by a run
of every group that gives a recorded figure: bench, size, placement,
routing, power, slack, constrained, exceptions and goals. All 11 groups
passed in 4,129 s and 19 figures were written. Its slack then was the
same as in the release run (section 5).

7 Project's own scripts
=======================

``make signoff`` ran every own check of both revisions after the two
sign-off runs, at eight threads, and every check passed. The following
table gives their results.

========================  =====================================  =====================================
Check                     Base R31g                              ECO E31g
========================  =====================================  =====================================
Router DRC                0                                      0
Routed nets               152,977 signal nets with wires         153,245 signal nets with wires
Equivalence with the RTL  EQUIVALENT, exit 0, 88 s               EQUIVALENT, exit 0, 108 s
Floorplan check           38 of 38 (placed DEF)                  38 of 38 (routed DEF)
Clock check ss / tt / ff  3.380 / 1.852 / 1.211 ns insertion,    the same figures, pass
                          0.468 / 0.265 / 0.167 ns skew, pass
Scan shift                8 chains, 4,139 shift edges, pass      8 chains, 4,139 shift edges, pass
Four-state reset check    RTL and netlist pass                   (the base's netlist check stands)
Touched instances         --                                     767 of 161,582 (0.47 %), no register moved
Moved-net check           --                                     772 nets, worst slew 0.381 ns
                                                                 (0.475 ns allowed), hold +0.118 ns
========================  =====================================  =====================================

The four-state reset check runs on the base's synthesized netlist, which
the ECO shares, and not on the ECO's routed netlist. The moved-net check
runs inside ``make eco``. The whole ``make signoff`` took 311 minutes and
exited 0.

8 Open items
============

Global routing of the base ends with 9 tracks of overflow, single tracks
spread over the logic region, and detailed routing closes them with no
violation. The ECO's incremental global routing leaves 75 tracks on 59 gcell edges, all with free tracks, and its detailed routing closes with no violation as well. Both stay listed in ``signoff/pending`` for this
release. Placement padding at the dense logic near (1400, 670) um and the
west ports, and free vertical tracks in the ECO's east strip
(``runs/eco_e31g.rst``), are work for a later revision of the base.

Mutants 15 and 18 are argued equivalent and not proved, and survivor 109
of the control mutants changes only power and is caught by the slot gate
check of the RTL runs, which the sign-off's bench does not run
(``runs/mutants.rst``).

9 CI
====

``.ci/run`` on a clean clone of efc65d2 with an empty HOME passed (exit 0)
in 31.5 minutes, with the twelve testbench runs of ``make sim-runs`` in it,
and CI passed on a3678d3 in 36 minutes. No sign-off ran beside either.
Later commits change only the proof set-up in ``formal/``, which CI does
not run, the help text of the Makefile and the records.
