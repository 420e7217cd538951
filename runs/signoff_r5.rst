==========================================
Run R5: placement, routing and full sign-off
==========================================

Run R5 took the RTL of commit 8fa646a at CONTEXTS = 50 through the layout
flow to a merged GDS (``make final``, eight threads, about 20 minutes), and
then through the full sign-off run in both modes with ``--record`` (eight
cores, 60 minutes). It is the first full sign-off of the routed block.

.. image:: layout_r5.png
   :width: 480
   :alt: routed frag_reasm of run R5

1 Placement
===========

Placed setup at the slow corner in mode func, from the placed DEF with
estimated wires (``make layout-timing``), is WNS -1.052 ns and TNS -5.4 ns
over 26 endpoints, against WNS -1.43 ns and TNS -1,149 ns in run L1. The
worst endpoints were the admit credit count, fed from the page allocator's
reader event across the die, and the age-timer candidate index::

    u_admit.credits[4]$_SDFF_PP1_/D             9.22   10.27   -1.05 (VIOLATED)
    u_age_timer.candidate_index[5]$_SDFFE_PP0P_/D  9.24  9.71  -0.47 (VIOLATED)

The following commit (7b7287e) registers the release flag, preselects the
credit count and encodes the M2 context beside the match. On its own
placement the same check gives WNS -0.350 ns and TNS -1.76 ns over 10
endpoints, worst on ``u_ingress.remaining`` from the west length input.

2 Routing
=========

Global routing left an overflow of 8,893 tracks after repair (15,317 at its
first report), mostly on met2 in the west strip, where the logic sits
beside the macro columns. Detailed routing still closed with no violation.
The flow's last report gives setup WNS -1.97 ns, TNS -86.4 ns, hold WNS
-0.08 ns and 498 slew violations. The clock tree has 16 levels from the
south pin, so leaf arrivals reach 7.07 ns at the slow corner and the setup
skew is 3.1 ns. The 4.0 ns insertion and 0.6 ns skew targets are missed.

3 Sign-off
==========

The run passed 25 groups and failed three, with mutants open::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed   (lines 99.6 %, branches 99.4 %)
    PASS  equiv, rtl, gatesim, crossings, structure, size
    PASS  placement, grid, macros, antenna, routing, drc, lvs, ir (0.057 %)
    FAIL  electrical   792 pins over the 0.5 ns slew limit at ss, worst 2.78 ns
    FAIL  slack        setup/func/ss -2.445 ns (388 endpoints), hold/func/tt -0.127 ns
    FAIL  clocks       clock pin slew 337 ps at tt (limit 150), shift port skew 1.27 ns
    OPEN  mutants      24 of 30 caught (bar 85 %), control 17 of 20
    PASS  goals        throughput 100 %, cut-through 6 cycles, spread 0

The figures were written to ``signoff.csv``. Power on the workload run is
289 mW at the typical corner. The SRAM timing and power are estimates,
since the kit gives typical views only. Density was not checked by the
DRC group.

4 Diagnosis and next steps
==========================

The slew, hold and clock misses share one cause. The clock tree is too
deep and the west strip is congested, so data nets detour and clock leaves
are slow. The next runs rebuild the tree for the insertion target and
clear the overflow at global route before detailed routing. Every miss is
listed in ``signoff/pending``.
