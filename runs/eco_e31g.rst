=============================================================
Run E31g: ECO on base R31g, first buffers sized by Q's load
=============================================================

Run E31g is the ECO of the next stepping on the routed base of run R31g,
in which the scoreboard slot gates are split and the clock gates are
copied per placement cluster. It was run with four threads on a copy of
R31g's routed base, so that only the ECO stage ran.

1 Cause
=======

The ECO script of run E31 passes on R31g's base except for five misses on
two nets in its check of changed nets::

    miss  slew         ss    u_egress.g_entry[1].value[169]$_DFF_P_/SCD      0.553 ns, at most 0.475
    miss  slew         ss    eco_port_buf_87/A                               0.553 ns, at most 0.475
    miss  slew         ss    u_egress.out_beat[125]$_DFFE_PP_/Q              0.553 ns, at most 0.475
    miss  slew         ss    eco_port_buf_306/A                              0.499 ns, at most 0.475
    miss  slew         ss    eco_port_buf_305/X                              0.499 ns, at most 0.475
    FAIL  eco_nets: 5 misses on 720 changed nets

The first net is the Q net of ``u_egress.out_beat[125]``, an sedfxtp_1. The
script gave it a buf_8 as first buffer 34 um away, because the first
buffer was the largest that fitted within 60 um whatever the register's
drive. The library gives an sedfxtp_1 0.475 ns at 31.8 fF, and the net
carried 37.8 fF. Most of that was wire: the net was routed again because
one of its loads changed, and its wire grew from 56 um in the base to
122 um. A smaller buffer alone does not mend it. A trial that sized the
first buffer by the register's load and placed it where it added least to
the Q net's box still gave 0.561 ns on this net, with 128 um of wire. The
DEF of that trial shows the route to the next flop's scan input running
40 um west of the Q pin, to x = 2480 um, round the new wires of the
branches.

The second net is a stage of a branch. A buf_2 drove a buf_12 over 111 um
of the lane, 0.79 of its reach. The reach table counts wire alone, and the
buf_12's 9.4 fF input is 16 % of the load at which a buf_2 gives 0.45 ns.
That stage was also routed over 237 um.

2 Change
========

A repeater's reach towards the next master is now cut by that master's
share of the driver's load at 0.45 ns, taken from the library (buf_2
57.7 fF, buf_4 102.0 fF, buf_8 179.8 fF, buf_12 254.0 fF, buf_16
286.4 fF).

A new first buffer is the largest of buf_8, buf_4 and buf_2 whose
estimated load on Q stays within the register's load at 0.45 ns (29.9 fF
for an sedfxtp_1, 54.4 fF for an sedfxtp_2). The estimate adds the pin
capacitances of the loads that Q keeps, the buffer's input and 0.30 fF per
um of the Q net's box half perimeter, which covers 19 in 20 of the
extracted Q nets that E31's script built on this base. The buffer takes
the free place within 60 um that adds least to that box. Since a Q net that is routed again may go round the
branches' wires, the wire that Q keeps counts twice. Where no size fits,
the first plain buffer of the base's port path stays as the branch's first
buffer, so Q keeps its routed wire and its base timing.

3 Results
=========

The trials on R31g's base and the run that passed gave these lines of the
check of changed nets::

    sizing alone         miss  slew  ss  u_egress.out_beat[125]$_DFFE_PP_/Q   0.561 ns, at most 0.475
                         FAIL  eco_nets: 3 misses on 736 changed nets
    every base buffer    miss  slew  ss  eco_port_buf_322/A                   0.770 ns, at most 0.475
    kept                 FAIL  eco_nets: 2 misses on 729 changed nets

Both trials had the new reach, which cleared the second net. The trial
that kept every plain base buffer started 82 branches from the base's
buf_2 and buf_4 cells, many of them output buffers beside the east edge.
One of its stages, a buf_2, was routed over 377 um for 95 um of distance,
west to x = 2455 um and back, since the vertical tracks between the egress
registers and the corridor's lowest row were full. The rule above keeps a base buffer only where no new
one fits, which was on two nets. Run E31g passes::

    [INFO ECO-0114] First buffers 2 kept from the base, 103 buf_8, 80 buf_4, 6 buf_2, with estimated
      loads on Q up to 146 % of their registers' load at 0.45 ns, 4 of them over.
    [INFO ECO-0110] 191 output branches built with 515 buffers, 249 cells of the old port paths taken out.
    [INFO ECO-0113] First buffers stand 16.2 um from their registers at the median, 59.8 um at most,
      0 of them over 70 um.
    eco_nets: 772 nets differ from the base, 772 of them with a driver and loads
    worst slew         ss    eco_port_buf_159/A                              0.381 ns, at most 0.475
    worst capacitance  ss    eco_port_buf_106/X                             85.648 fF, at most 335.733
    worst hold         func  u_egress.out_beat[28]$_DFFE_PP_/Q               0.118 ns (770 nets timed)
    worst hold         shift u_egress.out_beat[28]$_DFFE_PP_/Q               0.118 ns (770 nets timed)
    pass  eco_nets: 772 changed nets meet slew and capacitance at ss and hold at ff in func and shift

The four registers over their estimate have no plain base buffer and take
a buf_2. Their estimates count the kept wire twice, and they pass on the
extracted wires. ``u_egress.out_beat[125]`` keeps its base buffer, and its
Q is at 0.284 ns with 56 um of wire.

The figures of the ECO script of run E31 and of E31g on the same base are
as follows.

=======================  ===================  ===================
Figure                   E31 script on R31g   E31g
=======================  ===================  ===================
Check of changed nets    5 misses             pass
Changed nets             720                  772
Worst slew at ss         0.553 ns             0.381 ns
Worst hold at ff         +0.116 ns            +0.118 ns
Buffers added            466                  517
Old port cells removed   251                  249
out_* slack (ECO)        +1.263 / +0.318 ns   +1.208 / +0.320 ns
out_ready slack (ECO)    +2.284 / +0.413 ns   +2.226 / +0.433 ns
in_* slack (ECO)         +0.423 / +0.141 ns   +0.423 / +0.141 ns
Design slack (ECO)       +0.247 / +0.099 ns   +0.247 / +0.099 ns
Touched instances        not written          767 (0.47 %)
Router DRC               0                    0
=======================  ===================  ===================

Slacks are setup at ss and hold at ff from the ECO's own report. Before
the ECO, on the extracted base with the new budgets, out_* stands at
+1.591 / +0.176 ns and out_ready at +2.947 / +0.188 ns. The touched count is
that of ``make eco-touched`` against R31g's DEF: 518 added (517 buffers and
one antenna diode), 249 removed, none resized or moved. ``make
eco-route-drc`` finds 0 violations.

4 Sign-off and what was not checked
===================================

The quick sign-off of the final DEF (``signoff run
signoff/frag_reasm_eco.toml --only lock,frozen,slack,electrical``) gave
these verdicts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 365 s
    PASS  slack        36 of 36 items passed, 1207 s
    FAIL  electrical   19 of 20 items passed, 1207 s
            fail pending/*: nothing fails under the pending row frag_reasm_eco:electrical: remove the row
    figures: period_ns=10 setup_slack_ns=0.30409 hold_slack_ns=0.097867

Electrical itself passes, and its only failing item is the pending row of
E30's 249 slew misses, which no longer fails. That row and the row of the
check of changed nets are taken out of ``signoff/pending``. A first start
of this sign-off was ended from outside by a termination signal after lock,
on a machine shared with other runs, and the verdicts above are those of
the second. The full sign-off of this ECO did not run.

The same ECO rebuilt in the project's main work folder (commit 55e4abe)
gave the same check, 767 touched instances and no router violation. There
the project's own scripts then passed on it: strict equivalence of the
routed netlist with the RTL (56 s), the clock check at all three corners
(the tree of R31g unchanged: 3.380, 1.852 and 1.211 ns, skew 0.468, 0.265
and 0.167 ns), the scan shift through all eight chains, and the floorplan
check with the next stepping's pin sides (38 of 38, after the check learnt
to pass over the router's antenna-load buffers). Its views were written
with ``make views-frag_reasm_eco``.

5 Next run
==========

The branches pass, but the vertical tracks between the egress registers and
the corridor's lowest row at y = 1238.8 um are full. Routes there ran about
125 um west of the lane, and both nets that E31's script missed on this
base and both failed trials were such detours. The next run of the base should keep that
strip's vertical tracks partly free for the moved nets, for example with a
partial routing blockage on met2 and met4 east of x = 2460 um up to the
corridor, or by starting the corridor's lowest row at the top of the base
pins. The ECO could then spread the branches' vertical runs over the strip
instead of sending all of them to the lane.
