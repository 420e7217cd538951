===========
Release 1.1
===========

Release 1.1 is run R31g of the base frag_reasm and run E31g of the next
stepping frag_reasm_eco, as committed. Both were rebuilt from a clean clone
of commit 983c75d with build/ linked to an empty folder, at the pinned
eight threads, and the rebuild gave R31g's figures to the picosecond
(setup +0.303988 ns at ss, hold +0.097867 ns at ff, the same as run R31g
at a0e2e0d). The layouts judged below are therefore the ones that the
committed files make.

The base passes its full sign-off (SIGNOFF PASS, run with ``--record``).
The next stepping has its figures recorded by a run of the groups that
give them. The release runs (``make signoff SIGNOFF_FLAGS=--release``)
have not been made yet, so release 1.1 is **not yet signed off**.

.. image:: layout_r31.png
   :width: 480
   :alt: routed base of run R31g, the twelve SRAM macros in three columns of four rows in the north-west

1 Commands
==========

The runs were made one after the other on one machine of 15 cores and
47.2 GiB, in a clean clone of 983c75d::

    make synth && make final && make eco && make views       # 29.1 min
    make signoff-runs SIGNOFF_FLAGS=--record SIGNOFF_CONFIGS=signoff/frag_reasm.toml
    make signoff-runs SIGNOFF_CONFIGS=signoff/frag_reasm_eco.toml SIGNOFF_FLAGS="--only \
        lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,goals \
        --record --out build/signoff/eco-record"
    make signoff-checks THREADS=2

``make signoff-runs`` is the part of ``make signoff`` that runs the
sign-off (``-j 7`` each) and ends each log with its exit, verdict, wall
time and the machine's peak memory, sampled once a minute.

2 Memory and machine time
=========================

The following table gives the wall time and memory of each run. The peak
is that of the whole machine (MemTotal less MemAvailable), so it also
counts two small jobs that ran beside the base's run: the testbench runs of
the slot gate check and a Yosys read of the proof set-up (about 1 to 7 GiB
between 23:43 and 23:46). A separate sample of the base run's own process
tree, taken every 30 s from 23:47 on, peaked at 35.0 GiB while DRC, LVS
and the routing check ran together. The ECO's run shared the machine with
the project's own checks (``make signoff-checks THREADS=2``) and a proof
attempt of the mutant group's survivor 15. The runner now also samples
each run's own process tree.

=================================  ==========  ===================  =============================
Run                                Wall time   Peak, machine        Peak, run's own processes
=================================  ==========  ===================  =============================
Base, full, ``--record``           7,662 s     36.8 GiB of 47.2     35.0 GiB (from 23:47 on)
ECO, record groups                 4,129 s     22.6 GiB of 47.2     not sampled
=================================  ==========  ===================  =============================

Two full runs side by side would need about 70 GiB, so they cannot share
this machine: twice the peak must leave 8 GB of the 48 GB free. The release
runs are therefore made one after the other (``SIGNOFF_SERIAL=1``), or one
configuration per working period with ``SIGNOFF_CONFIGS``.

3 Base: full sign-off of R31g
=============================

The groups as the run printed them, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 200 s
    PASS  antenna      1 of 1 items passed, 1120 s
    PASS  equiv        6 of 6 items passed, 1169 s
    PASS  bench        15 of 15 items passed, 1186 s
    PASS  crossings    4 of 4 items passed, 1388 s
    PASS  coverage     3 of 3 items passed, 1397 s
    PASS  placement    4 of 4 items passed, 2039 s
    PASS  grid         7 of 7 items passed, 2287 s
    PASS  rtl          7 of 7 items passed, 2487 s
    PASS  macros       7 of 7 items passed, 2531 s
    PASS  power        3 of 3 items passed, 2538 s
    PASS  parasitics   3 of 3 items passed, 2595 s
    PASS  electrical   19 of 19 items passed, 2610 s
    PASS  slack        36 of 36 items passed, 2612 s
    PASS  corners      12 of 12 items passed, 2617 s
    PASS  gatesim      24 of 24 items passed, 3095 s
    PASS  ir           2 of 2 items passed, 3197 s
    PASS  exceptions   3 of 3 items passed, 4285 s
    PASS  clocks       10 of 10 items passed, 4290 s
    PASS  constrained  19 of 19 items passed, 4290 s
    PASS  sdc          20 of 20 items passed, 4291 s
    PASS  lvs          10 of 10 items passed, 4799 s
    PASS  mutants      2 of 2 items passed, 4935 s
    PASS  routing      6 of 6 items passed, 5666 s
    PASS  drc          3 of 3 items passed, 7637 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frag_reasm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its notes say what was left out or estimated: the rtl group rests 19 of
94,059 compare points on 20,000 random cycles, DRC and LVS treat the SRAM
macros as black boxes and DRC did not check density, paths through the
SRAMs use their typical-only views, and power comes from a run without cell
delays. The mutant group caught 28 of 30 and 19 of 20, with survivors 15,
18 and 109 (``runs/mutants.rst``).

The following table gives the worst slack of each mode and corner (ns).

=====  ======  =======  =======
Mode   Corner  Setup    Hold
=====  ======  =======  =======
func   ss      +0.304   +0.438
func   tt      +3.350   +0.199
func   ff      +3.838   +0.098
shift  ss      +18.790  +0.438
shift  tt      +19.048  +0.199
shift  ff      +19.114  +0.098
=====  ======  =======  =======

The sign-off's clock figures are a latency of 3.197 ns and a skew of
0.440 ns at ss (mean arrival at the registers 3.197 / 1.763 / 1.154 ns at
ss / tt / ff), a port skew of 0.232 ns and a clock slew of 141.7 ps.
Power is 278.5 mW on the sustained workload (138.5 mW of it in the SRAMs,
51.8 mW in the clock), and the static IR drop is 1.03 mV (0.057 %). The
layout has 161,570 placed cells on 8.515 mm2 of die at 64.8 %
utilization, 11.19 m of signal wire and no router, DRC or LVS violation.

The record moved from that of R30 in cell area (-0.9 %), power (+2.2 %),
setup and hold slack, synthesized cells (90,566 from 90,959) timed
endpoints (195,934 from 193,066) and wire length (-1.6 %), all through the
split slot gates and their copies. The bench figures did not move, since
the sign-off's bench and its stimulus are unchanged and the RTL change
keeps every port cycle; the die and core areas are fixed by the
floorplan, and the one exception and its endpoints come from the
unchanged constraints.

4 Next stepping: record run of E31g
===================================

The ECO configuration had no record, so its figures were written by a run
of every group that gives a recorded figure: bench (the bench figures),
size (synthesized cells), placement (areas), routing (wire length), power,
slack (setup, hold and the period), constrained (timed endpoints),
exceptions and goals. The other groups record no figure, and they were
left to the release run. The groups as the run printed them::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    4 of 4 items passed, 386 s
    PASS  bench        15 of 15 items passed, 415 s
    PASS  power        3 of 3 items passed, 1995 s
    PASS  slack        36 of 36 items passed, 2453 s
    PASS  exceptions   3 of 3 items passed, 3720 s
    PASS  constrained  19 of 19 items passed, 3721 s
    PASS  routing      6 of 6 items passed, 4123 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL frag_reasm_eco (not signed off): 11 passed; not applicable: record; not run: coverage,
        mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs,
        corners, parasitics, clocks, electrical, sdc, rebuilt, levels, faults

The following table gives the worst slack of each mode and corner (ns),
with the port budgets of the next stepping (in_* 5.0 ns, out_* 5.5 ns).

=====  ======  =======  =======
Mode   Corner  Setup    Hold
=====  ======  =======  =======
func   ss      +0.304   +0.438
func   tt      +2.516   +0.199
func   ff      +3.326   +0.098
shift  ss      +18.790  +0.438
shift  tt      +19.048  +0.199
shift  ff      +19.114  +0.098
=====  ======  =======  =======

The ECO has 161,839 placed cells (269 more than the base), 11.34 m of
signal wire, no router violation and 281.6 mW on the workload. Its quick
sign-off at c493c3b passed frozen (5 of 5) and electrical (19 of 19); the
release run is its first full sign-off.

5 Project's own scripts
=======================

``make signoff-checks THREADS=2`` and the router's checks were run in the
clean clone on both rebuilt revisions, and every check passed.

========================  =====================================  =====================================
Check                     Base R31g                              ECO E31g
========================  =====================================  =====================================
Router DRC                0                                      0
Routed nets               152,977 signal nets with wires         153,245 signal nets with wires
Equivalence with the RTL  EQUIVALENT, exit 0, 188 s              EQUIVALENT, exit 0, 130 s
Floorplan check           pass (placed DEF)                      pass (routed DEF)
Clock check ss / tt / ff  3.380 / 1.852 / 1.211 ns insertion,    the same figures
                          0.468 / 0.265 / 0.167 ns skew, pass
Scan shift                8 chains, 4,139 shift edges, pass      8 chains, pass
Four-state reset check    RTL and netlist pass                   (the base's netlist check stands)
Touched instances         --                                     767 of 161,582 (0.47 %), no register moved
Moved-net check           --                                     772 nets, worst slew 0.381 ns
                                                                 (0.475 ns allowed), hold +0.118 ns
========================  =====================================  =====================================

Global routing of the base ends with 9 tracks of overflow, single tracks
spread over the logic region, and detailed routing closes them with no
violation. The item stays listed for this release (``signoff/pending``).
Placement padding at the dense logic near (1400, 670) um and the west
ports, and free vertical tracks in the ECO's east strip
(``runs/eco_e31g.rst``), are work for a later revision of the base.

6 Release runs
==============

The release runs have not been made. They start from a fresh clean clone of
the release commit, one configuration a working period, since a full run
takes over two hours and two cannot share the machine::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS=signoff/frag_reasm.toml
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS=signoff/frag_reasm_eco.toml

Each rebuilds both revisions (about 30 minutes) and runs every own check
after the sign-off.

7 CI
====

``.ci/run`` on a clean clone of efc65d2 with an empty HOME passed (exit 0)
in 31.5 minutes, with the twelve testbench runs of ``make sim-runs`` in it.
No sign-off ran beside it. Later commits of this record change only the
proof set-up in ``formal/``, which CI does not run, the help text of the
Makefile and the records.
