===============================================
Runs R8 and R9: timing step, clock trial, freeze
===============================================

Run R8 took commit 4f8a95d through the flow of commit bc215cf (met1 reserve
0.20) with six threads. Run R9 did the same for the RTL at freeze (commit
8667147, which adds the rotation fix of the splice grant) and then went
through the full sign-off run in both modes with ``--record``. A tree built
by a hook was tried on the R8 placement between the two.

.. image:: layout_r9.png
   :width: 480
   :alt: routed frag_reasm of run R9

1 Placement
===========

Commit 4f8a95d releases a context's pages one cycle after the marker
request, gates the age-timer candidate registers and the pad count, merges
the egress output by OR and registers the grant's last flags. It removed
every endpoint group of placement P7 below -0.5 ns. The following table
compares the placed setup at the slow corner (ideal clock, estimated wires).

=====  =======  ========  =========  ========  =================================
Run    Commit   WNS (ns)  TNS (ns)   Hold      Worst group
=====  =======  ========  =========  ========  =================================
P7     bae0e23  -0.881    -132.1     0.359     m2_bypass_group to page free map
P8     4f8a95d  -0.407    -5.68      0.513     m2_bypass to scoreboard written flags
P9     8667147  -0.292    -6.69      0.498     splice loop and M2 decision
=====  =======  ========  =========  ========  =================================

Every RTL change moves the placement, and the worst path with it. Five
versions of the RTL between P7 and P8 placed between -0.41 and -1.43 ns.
The scoreboard still spreads over the whole west strip and part of the
context table over the south band, so the splice loop and the M2 decision
are the paths that come back.

The design review's findings B2 and B5 were checked on the P9 placement,
from the worst placed path between the named registers (slow corner,
ideal clock, estimated wires). The crossing from the decision register D
next to admit to the egress register R has 2.089 ns to spare
(``u_admit.ws_beat`` to ``u_egress.merge_beat``). The cycle into D, which
carries the M2 decision and the beat, misses by 0.141 ns
(``u_admit.m2_data`` to ``u_admit.ws_beat``). The end offset of M1, whose
prefix adder B5 asked for, reaches ``u_admit.m2_end`` with 1.316 ns to
spare.

2 Routing
=========

The following table gives the routed figures of the flow's last report and
the project's clock check at the slow corner.

=====  ==========  =========  =========  ===========  ==========  =========  =========
Run    Overflow    DRC        WNS (ns)   TNS (ns)     Slew viol.  Insertion  Skew
=====  ==========  =========  =========  ===========  ==========  =========  =========
R7     11,462      0          -0.70      -12.9        279         7.72 ns    3.05 ns
R8     784         0          -0.00      0.00         172         8.51 ns    4.60 ns
R9     3,169       0          -0.34      -5.24        229         6.93 ns    2.91 ns
=====  ==========  =========  =========  ===========  ==========  =========  =========

The overflow stays in the south band below the macro block's south-west
corner. In run R9 the register clock pins arrive between 5.44 and 6.77 ns at
the slow corner, 3.13 and 3.86 ns at the typical corner and 2.17 and
2.67 ns at the fast corner. The SRAM clock pins arrive up to 6.93, 3.97 and
2.75 ns. The clock-gate pins, which the check counts as sinks, arrive
earliest (from 4.02 ns at the slow corner), and they set the skew.

The layout checks of CI on run R8 passed the floorplan check (22 items), the
router's DRC count, early sign-off and equivalence. The slack group missed
setup at the slow corner by 0.244 ns on 11 endpoints and met hold at every
corner.

3 Clock tree trial
==================

A hook built the tree on the R8 placement by hand: each of the 345 clock
gates was copied once per 300 um region of its registers (1,483 copies),
each region got a clkbuf_16 tap with its own tree, a trunk of clkinv_16
cells along the south band and up the west and east strips fed the taps,
and delay buffers evened out the early taps. The figures at the slow
corner are compared below.

===============================  ==============  ===============
Figure                           R8 tree         Hook's tree
===============================  ==============  ===============
Insertion delay, ss              8.51 ns         5.21 ns
Insertion delay, tt / ff         4.81 / 3.27 ns  3.00 / 2.10 ns
Check skew, ss / tt / ff         4.60 / 2.52 /   1.92 / 1.14 /
                                 1.66 ns         0.81 ns
Registers only, ss               5.94 to 8.51    4.32 to 5.21
Flow's slew violations           172             15
Flow's setup WNS after routing   -0.00 ns        0.00 ns
===============================  ==============  ===============

Sign-off's structure, equiv and rtl groups passed on the routed netlist.
The project's equivalence check did not: with the copied gates its strict
and replace jobs found no relation between the registers (exit 2) and its
settled job ran out of time after 11 minutes. CI requires that proof, so
the hook was left out of the flow, and the slow-corner insertion and the
skew stay open. Copies that the equivalence check can prove, or a trunk
without copies, are the next step.

4 Sign-off
==========

The full sign-off run on R9 (``signoff run signoff/frag_reasm.toml -j 8
--record``, 50 minutes) ended OPEN, with every miss on the pending list::

    PASS  lock, design, size, structure, bench, placement, equiv, grid
    PASS  crossings, macros, gatesim, antenna, rtl, parasitics, corners
    PASS  mutants      28 of 30 caught (bar 85 %), control 20 of 20
    PASS  coverage     lines 99.8 %, branches 99.7 % (csr.sv:111-112 not hit)
    PASS  power (279 mW), lvs, exceptions, constrained, sdc, routing, drc
    PASS  ir           0.057 % on VDD and VSS, with ideal supplies
    PASS  goals        throughput 100 %, cut-through 6 cycles, spread 0
    OPEN  slack        setup/func/ss -0.707 ns, 210 of 80,634 endpoints
    OPEN  electrical   376 pins over 0.5 ns slew at ss, 14 at tt, 3 at ff
    OPEN  clocks       clock pin slew 332 ps at tt on 7,888 pins
    SIGNOFF OPEN frag_reasm (not signed off)

Hold passes at every corner (worst 0.065 ns), and the port skew of both
modes is within its bar. The worst setup path runs from a context-table
valid flag to a scoreboard slot's clock-gate enable. The SRAM address and
mask pins are now held to the constraints' 0.5 ns slew, so the 216 SRAM
pins that an electrical run on the R8 layout counted are no longer misses.
The SRAM timing and
power are estimates, since the kit gives typical views only. The figures
are in ``signoff.csv``.
