=====================================
Run R7: first layout at CONTEXTS = 44
=====================================

Run R7 took commit bae0e23 (the RTL of 7b7287e with CONTEXTS = 44) from
synthesis to a merged GDS with ``make final`` on eight threads. Synthesis
gave 90,711 cells and 31,007 flops. The whole flow took about 16 minutes,
of which detailed routing took 7. The routed layout then went through the
layout checks that CI runs (floorplan check, router DRC count, early
sign-off on the placed DEF, the groups lock, placement, macros, grid and
slack, and equivalence of the routed netlist with the RTL).

1 Placement
===========

Placed setup at the slow corner in mode func (``make layout-timing``,
ideal clock, estimated wires) is WNS -0.881 ns and TNS -132 ns. The worst
endpoint groups start at the M2 bypass registers of the context table and
at the age-timer candidate index::

    count   worst (ns)  start -> end
       84     -0.881    u_context_table.m2_bypass_group -> u_page_alloc.free_map
        5     -0.861    u_age_timer.candidate_index -> u_age_timer.candidate_index
       38     -0.734    u_age_timer.candidate_index -> u_age_timer.after_candidate
       65     -0.697    u_context_table.m2_bypass_group -> u_page_alloc.bulk_released
      309     -0.191    u_context_table.m2_bypass_group -> u_ingress.p_beat

The worst path crosses from the west strip into the page allocator, which
the placer spread over the south band and the east strip. The following
table gives the placed cells of some units by region. The placement
density of 0.5 leaves little free area, so the west units spill out of the
west strip.

===============  ===========  ==========  ===========
Unit             West strip   South band  East strip
===============  ===========  ==========  ===========
u_scoreboard     15,260       677         0
u_context_table  3,443        1,795       0
u_page_alloc     30           1,373       595
u_splice_sched   207          225         0
u_egress         30           32          3,384
===============  ===========  ==========  ===========

2 Routing
=========

Global routing left an overflow of 11,462 tracks, almost all horizontal
(met1 7,725 and met3 3,002), in the south band between x = 600 um and
1,400 um. The tightest area is at (842, 304) um, beside the south-west
corner of the macro block, where all the traffic between the west strip
and the south band turns. In the detailed routing 945 nets cross x = 900 um
below the macro block, 511 of them on met1 and 432 on met3. Detailed routing
closed with no violation after 10 passes.

A placement at a density of 0.62 was tried to pull the west units back
into the west strip. It moved the overflow into the macro channels
(12,182 tracks) and made placed setup worse (WNS -2.015 ns), so it was
dropped. Routability-driven global placement returned the same placement.
Global routing of the R7 tree with a met1 reserve of 0.20 in place of 0.40
left 3,118 tracks of overflow, and detailed routing then closed with no
violation in 4.9 minutes in place of 6.8. The flow keeps the 0.20 reserve.

3 Clock tree
============

The tree builder made 22 levels with 6,167 buffers and 1.18 m of clock
wire. The project's clock check (``make clock-check``, estimated wires,
all sinks including the 343 clock-gate pins) gives the following figures.

========  =================  =================  =========  =======
Corner    Registers (ns)     SRAM pins (ns)     Insertion  Skew
========  =================  =================  =========  =======
ss        6.154 to 7.720     6.097 to 7.042     7.720      3.048
tt        3.501 to 4.405     3.496 to 4.055     4.405      1.640
ff        2.412 to 3.030     2.416 to 2.808     3.030      1.076
========  =================  =================  =========  =======

4 Layout checks
===============

The floorplan check passed all 22 items, the router's report holds no
violation and the routed netlist is equivalent to the RTL. Early sign-off
on the placed DEF passed lock, placement, exceptions, constrained and sdc.
The routed groups lock, placement, macros and grid passed. The slack group
missed setup at ss and hold at every corner, which ``signoff/pending``
lists::

    setup/func/ss_100C_1v60  -1.097 ns   285 of 80,543 endpoints
    hold/func/ss_100C_1v60   -0.874 ns   7 endpoints
    hold/func/tt_025C_1v80   -0.579 ns   8 endpoints
    hold/func/ff_n40C_1v95   -0.351 ns   11 endpoints

The flow's own last report gives setup WNS -0.70 ns, TNS -12.9 ns, 115
setup and 9 hold violations and 279 slew violations.

The worst setup path runs from scan_in[5] to the head of its chain, through
four delay cells of about 1 ns each at the slow corner. Hold repair at the
fast corner put them there, because the head's clock arrives about 1 ns
after the reference register that the port budget counts from. The hold
misses are scan data pins between scoreboard timestamp registers whose
clocks differ by more than the repair margin after routing. Both come from
the clock tree's skew, which is the next work item.
