==========================================================
Run E31: port branches split at the register, checked nets
==========================================================

Run E31 is the ECO of the next stepping on the routed base of run R30,
with the port branches of section 9 of the plan and the stage's own check
of the nets that it changes. It was run with four threads on a copy of
R30's routed base, so that only the ECO stage ran.

1 Cause in E30
==============

E30 resized the port buffers of the east outputs and let the legalizer move
them north, up to 395 um (``DPL-9537``, output2765). The one-drive hold
buffers that fed them, which also feed the next scan flop's SCD, stayed by
the port registers and drove the moved wire. Sign-off found 249 pins over
the slew limit at ss, the worst output2747/A at 1.985 ns, and
hold119201/X (buf_1) at 108 fF over its 81 fF limit.

2 Change
========

Each moved output now gets a branch of its own from its port register. The
register's Q net keeps its hold buffers, its logic loads and the next
flop's scan input as they stand. The cells that served the pin alone are
taken out, and a new first buffer on the Q net starts the branch, followed
by repeaters to the moved pin. No existing cell is resized or moved.

The rows by the egress registers are nearly full. Left to the legalizer,
new buffers there landed up to 455 um from their places, so the ECO places
each new buffer on free sites itself, where fill cells count as free. The
first buffer is the largest of buf_8, buf_4 and buf_2 that fits within
60 um of its register. Each repeater then takes the free place within 85 %
of its driver's reach that leaves the shortest route to the pin.

The stage ends with ``scripts/check_eco_nets.tcl``. It finds every net
whose terminals or cells differ from the base's, extracts both corners with
the kit's via resistance, and checks slew and capacitance at ss (limits
5 % lower, since this extraction reads about 5 % under sign-off's) and hold
at ff in func and shift.

3 Results
=========

The check fails E30's database, as ``make case-eco-nets`` expects::

    eco_nets: 786 nets differ from the base, 786 of them with a driver and loads
    miss  slew         ss    output2747/A                                    1.950 ns, at most 0.475
    miss  slew         ss    hold119201/X                                    1.949 ns, at most 0.475
    miss  capacitance  ss    hold119201/X                                  106.434 fF, at most 77.417
    worst slew         ss    output2754/A                                    1.971 ns, at most 0.475
    worst capacitance  ss    hold121810/X                                  107.571 fF, at most 77.417
    worst hold         func  u_egress.out_beat[0]$_DFFE_PP_/Q                0.163 ns (786 nets timed)
    worst hold         shift u_egress.out_beat[0]$_DFFE_PP_/Q                0.163 ns (786 nets timed)
    FAIL  eco_nets: 290 misses on 786 changed nets
    pass  case-eco-nets: the check fails E30 with 280 slew and 10 capacitance misses

E31 fails it too, on slew alone, and the stage sets its database aside::

    [INFO ECO-0110] 191 output branches built with 509 buffers, 329 cells of the old port paths taken out.
    [INFO ECO-0113] First buffers stand 43.9 um from their registers at the median, 105.3 um at most,
      12 of them over 70 um.
    eco_nets: 789 nets differ from the base, 789 of them with a driver and loads
    worst slew         ss    eco_port_buf_241/A                              1.184 ns, at most 0.475
    worst capacitance  ss    eco_port_buf_240/X                            155.495 fF, at most 188.745
    worst hold         func  u_egress.out_beat[35]$_DFFE_PP_/Q               0.137 ns (787 nets timed)
    worst hold         shift u_egress.out_beat[35]$_DFFE_PP_/Q               0.137 ns (787 nets timed)
    FAIL  eco_nets: 93 misses on 789 changed nets

The figures of both ECOs are as follows.

=======================  ===================  ===================
Figure                   E30                  E31
=======================  ===================  ===================
Check of changed nets    290 misses           93 misses
Slew misses (pins)       280                  93
Capacitance misses       10                   0
Worst slew at ss         1.971 ns             1.184 ns
Worst hold at ff         +0.163 ns            +0.137 ns
out_* slack (ECO)        +0.053 / +0.368 ns   +0.464 / +0.306 ns
out_ready slack (ECO)    +2.050 / +0.495 ns   +1.892 / +0.553 ns
in_* slack (ECO)         +0.288 / +0.088 ns   +0.288 / +0.088 ns
Design slack (ECO)       +0.053 / +0.077 ns   +0.067 / +0.077 ns
Touched instances        590 (0.35 %)         841 (0.50 %)
Router DRC               0                    0
=======================  ===================  ===================

Slacks are setup at ss and hold at ff from the ECO's own report. E31's
touched count is that of ``scripts/eco_touched.py`` on a DEF written from
the set-aside database: 512 added, 329 removed, none resized or moved.

4 What fails and what was not run
=================================

The 93 misses are on about 45 nets of branches from registers in the
south of the egress region. The logic region beside the east edge, between the egress
registers and the corridor's lowest row at y = 1238.8 um, has about
1,380 um of free sites in all (x above 2400 um), room for 27 buf_8 and 326
buf_2. The branches that choose last find nothing within their driver's
reach that gets nearer to the pin, so the search widens up to three times
the reach. There a buf_2 drives about 420 um and a buf_4 about 600 um, at
0.5 to 1.2 ns of slew. Some Q nets also reach 0.48 to 0.49 ns where their
first buffer stands 70 to 105 um away.

The GDS, the ECO's final report and its quick sign-off did not run, since
the stage failed.

5 Next run
==========

The next run should give the branches room south of the corridor instead
of searching harder for it. The plan keeps the east edge between the base
pins and the middle of the core clear for the moved nets. The base should
hold that strip free of logic with a soft blockage, so that the ECO's
repeaters find rows there, or the corridor's lowest row should start at the
top of the base pins.
