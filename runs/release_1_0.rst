===========
Release 1.0
===========

Release 1.0 is commit a3c9f27 (with the records committed after it), built
as run R30 for the base frag_reasm and as E30 for the next stepping
frag_reasm_eco, on one machine with eight threads. It is **not signed
off**: the base's full sign-off ends SIGNOFF OPEN on three clock pins over
the slew limit at the slow corner, global routing overflows by 155 tracks,
the ECO's quick sign-off opens electrical on 249 pins, and the ECO's full
sign-off has not run (``signoff/pending``).

1 Commands
==========

::

    make synth && make final          # base, run R30
    make eco                          # next stepping, E30
    make views THREADS=4              # views of both revisions
    signoff run signoff/frag_reasm.toml -j 8 --record
    signoff run signoff/frag_reasm_eco.toml --only lock,frozen,slack,electrical,clocks -j 6 \
        --out build/signoff/eco-quick
    make clock-check CLOCK_DEF=build/flow/results/sky130hd/frag_reasm/base/6_final.def \
        CLOCK_SPEF_DIR=build/views/frag_reasm
    make layout-check LAYOUT_CHECK_DEF=build/flow/results/sky130hd/frag_reasm/base/6_final.def
    make scan-check xcheck eqcheck
    make eco-touched
    make layout-check CHECK_REVISION=eco LAYOUT_CHECK_DEF=build/flow/results/sky130hd/frag_reasm/eco/6_final.def
    make clock-check CLOCK_DEF=build/flow/results/sky130hd/frag_reasm/eco/6_final.def \
        CLOCK_SPEF_DIR=build/views/frag_reasm_eco CHECK_DIR=build/scripts/eco
    make scan-check SCAN_NETLIST=build/flow/results/sky130hd/frag_reasm/eco/6_final.v \
        SCAN_CHAINS=build/flow/results/sky130hd/frag_reasm/base/scan_chains.txt CHECK_DIR=build/scripts/eco
    make eco-equivalence

``signoff run --release`` on the base started its checks one by one; it
was stopped after a minute, since it runs every check again (over two hours
here) and cannot pass while ``signoff/pending`` holds rows. It was not run
on the ECO.

2 Base: full sign-off of R30
============================

The groups as the run printed them, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 272 s
    PASS  bench        15 of 15 items passed, 547 s
    PASS  coverage     3 of 3 items passed, 682 s
    PASS  equiv        6 of 6 items passed, 850 s
    PASS  antenna      1 of 1 items passed, 1319 s
    PASS  grid         7 of 7 items passed, 1623 s
    PASS  gatesim      24 of 24 items passed, 1947 s
    PASS  macros       7 of 7 items passed, 2148 s
    PASS  crossings    4 of 4 items passed, 2370 s
    PASS  mutants      2 of 2 items passed, 2381 s
    PASS  power        3 of 3 items passed, 2610 s
    PASS  rtl          7 of 7 items passed, 2780 s
    PASS  parasitics   3 of 3 items passed, 3089 s
    PASS  slack        36 of 36 items passed, 3108 s
    OPEN  electrical   17 of 19 items passed, 3109 s
    PASS  corners      12 of 12 items passed, 3112 s
    PASS  placement    4 of 4 items passed, 3246 s
    PASS  lvs          10 of 10 items passed, 5070 s
    PASS  exceptions   3 of 3 items passed, 5140 s
    PASS  clocks       10 of 10 items passed, 5148 s
    PASS  constrained  19 of 19 items passed, 5148 s
    PASS  sdc          20 of 20 items passed, 5149 s
    PASS  ir           2 of 2 items passed, 5301 s
    PASS  routing      6 of 6 items passed, 7178 s
    PASS  drc          3 of 3 items passed, 9666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frag_reasm (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv`` with its figures (--record).

Electrical fails on three pins, the same at ss in both modes::

    fail slew/func/ss_100C_1v60: 3 pins over; worst clk_gate_leaf_1087/A 0.5154 ns (at most 0.5),
         clk_gate_leaf_1086/A 0.5152 ns (at most 0.5)

Timing by mode and corner (worst setup and hold slack, ns):

=====  ======  =======  =======
Mode   Corner  Setup    Hold
=====  ======  =======  =======
func   ss      +0.146   +0.299
func   tt      +3.501   +0.152
func   ff      +3.943   +0.078
shift  ss      +18.791  +0.299
shift  tt      +19.063  +0.152
shift  ff      +19.137  +0.078
=====  ======  =======  =======

Power 272 mW at tt on the sustained workload; static IR drop 1.02 mV on VDD
and 1.03 mV on VSS (0.057 % of 1.80 V).

3 Next stepping: quick sign-off of E30
======================================

The ECO moved the host stream north, inserted 295 buffers and resized 295
cells, of which 290 moved, and touched 590 of 168,115 base instances
(0.35 %, ``make eco-touched``). Its own report of port slack at ss, after
extraction with the vias' resistance:

============  ==========  ==========  =================
Ports         Before      After       Budget
============  ==========  ==========  =================
out_*         +1.785 ns   +0.053 ns   5.5 ns output
out_ready     +2.564 ns   +2.050 ns   4.0 ns input
in_*          +0.288 ns   +0.288 ns   5.0 ns input
============  ==========  ==========  =================

The groups of the quick sign-off as the run printed them::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 629 s
    PASS  slack        36 of 36 items passed, 1931 s
    OPEN  electrical   11 of 19 items passed, 1932 s

    fail slew/func/ss_100C_1v60: 249 pins over; worst output2747/A 1.985 ns (at most 0.5),
         u_egress.g_entry[5].value[6]$_DFF_P_/SCD 1.985 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 9 pins over; worst hold119201/X 108.3 fF (at most 81.49)

The clocks group had not ended when this was recorded, so the run has no
verdict line. The slew misses follow from the ECO itself: it moves the port
buffers of the east outputs north with their pins (output2747 from y = 941
to 1254 um), while the one-drive hold buffers that feed them and the next
scan flop's SCD stay by the port registers (hold119201, sky130_fd_sc_hd__buf_1,
now driving 429 um of wire). The ECO's own report of port slack does not
look at slew, and this miss is open.

The ECO's detailed route ends with no violation. Its full sign-off (DRC,
LVS, bench, mutants, equivalence and the rest) did not run for this
release.

4 Project's own scripts
=======================

========================  =====================================  =====================================
Check                     Base R30                               ECO E30
========================  =====================================  =====================================
Floorplan check           38 of 38 pass                          38 of 38 pass
Clock check ss / tt / ff  3.965 / 2.174 / 1.419 ns insertion,    the same figures
                          0.492 / 0.259 / 0.167 ns skew, pass
Scan shift                8 chains pass                          8 chains pass
Four-state reset check    RTL and netlist pass                   (the base's netlist check stands)
Equivalence with the RTL  EQUIVALENT, exit 0, 67 s               EQUIVALENT, exit 0, 79 s
Touched instances         --                                     590 (0.35 %), no register moved
Router DRC                0                                      0
========================  =====================================  =====================================

5 CI
====

``.ci/run`` on a clean clone of c9963ab with an empty HOME passed (exit 0)
in 60.5 minutes, while the base's full sign-off ran beside it on the same
machine.
