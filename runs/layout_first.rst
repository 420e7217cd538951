==========================
L1, first layout to GDS
==========================

The RTL of commit bcce4c6 (CONTEXTS = 50, 92,422 cells) went through the
flow of commit 51fd094 at eight threads, from the floorplan to a merged
GDS, and then through the layout groups of sign-off.

1 Results
=========

The figures of each stage are given in the following table. Slacks are
setup at the slow corner in mode func unless noted.

=======================  ==========================================  =========
Stage                    Result                                      Time
=======================  ==========================================  =========
Placement                WNS -1.429 ns, TNS -1,148.6 ns, hold        2.5 min
                         +0.473 ns, utilization 64.1 %
Clock tree               builder's latency 3.48 to 3.84 ns, skew     4.5 min
                         0.35 ns; repair from WNS -8.93 to +0.40 ns
                         with estimated wires, 1,156 hold buffers
Global route             overflow 17,282 (met2 13,843), WNS -1.29    3.5 min
Detailed route           0 violations reported by the router         3.2 min
Sign-off, slack          setup func ss -1.330 ns, 1,316 endpoints,   43 min
                         TNS -417.7 ns; hold func and shift ff
                         -0.018 ns, 3 endpoints
Sign-off, grid, macros,  pass                                        12 min
placement
Sign-off, routing        pass, 6 of 6 items                          124 min
Equivalence              no answer with the control rule; equal      3 min
                         with it off
=======================  ==========================================  =========

2 Diagnosis
===========

The worst setup paths after routing run from the expected offsets of the
context table to the enables of the scoreboard's slot clock gates, and
from the last-granted pointers of the scoreboard into the slot state.
Both are fan-outs of 50 entries into 200 slots, the paths that the RTL
timing work shortens next.

Before repair, the tree step showed WNS -8.93 ns. A weak gate drove the
enables of many cloned slot clock gates, and the repair after the tree
rebuilt those nets (28,302 buffers removed, 24,098 inserted).

The clock tree is the largest open item. The project's clock-tree script
reads insertion delays of 1.95 to 5.96 ns at the slow corner on the routed
layout (skew 4.01 ns), against 4.0 and 0.6 ns. The latest sinks are the
read-capture registers of the page store beside the macros, and the
earliest are the clock-gate clock pins. The builder's own report counts
neither.

Global routing ended with overflow, mostly on met2 at the mouths of the
west strip (tightest tile at 400, 787 um, 110 %), which detailed routing
then cleared.

The hold misses are three scan data pins of scoreboard slots, by 18 ps at
the fast corner, which hold repair left with its 0.10 ns margin measured
on estimated wires.

3 Left open
===========

The clock tree's insertion delay and skew, global-route overflow, setup
slack, the three hold endpoints and the cause of the equivalence control
rule stop on u_page_store.capture[0][127] are open, and the misses of
sign-off are listed in signoff/pending. Sign-off's routing check passed,
but took two hours, as it checks every tile with markers again in smaller
tiles, so CI counts the router's violations and the unrouted nets
instead.
