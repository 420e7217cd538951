==========================
Synthesis sizing, CONTEXTS
==========================

The number of context entries is the only size parameter. The
specification plans 64 entries, accepts 32 to 72, and asks for the value
whose synthesized netlist comes nearest to 90,000 cells.

1 Runs
======

The RTL of commit bcce4c6 was synthesized at five values of CONTEXTS with
the project's synthesis script (``make synth CONTEXTS=N``, slow corner,
registers kept, no scan). The counts below are read from each run's
``frag_reasm.counts.txt``.

========  ========  =======  ===========  ==============  ==============
CONTEXTS  Cells     Flops    Clock gates  Area (mm2)      Ideal WNS (ns)
========  ========  =======  ===========  ==============  ==============
32        66,044    24,479   218          4.374           -12.26
48        90,192    32,007   314          4.710           -5.56
50        92,422    32,937   326          4.745           -2.94
52        94,985    33,955   338          4.789           -2.80
64        111,843   39,623   410          5.035           -5.04
========  ========  =======  ===========  ==============  ==============

The area includes the twelve macros (3.414 mm2 in all). The ideal WNS is
timed with ideal clocks and without the buffers that layout adds, so it
only ranks the runs. The counts grow by about 1,140 cells and 470 flops
for each entry.

2 Decision
==========

The first full synthesis, of the RTL before the timing changes of commit
91470ab, gave 109,724 cells at 64 entries and 90,951 at 50, and CONTEXTS
was fixed at 50. Those changes copy the M1 key for every ten entries and
add the armed release registers, which moved the count at 50 to 92,422.
At this commit 48 entries come nearest to 90,000 (90,192). The value is
kept at 50 while the timing work on the match and grant paths goes on,
and is set again from the count of the RTL at freeze.

3 Sizing at freeze
==================

The RTL of commit 7b7287e was synthesized again at 43, 44 and 45 entries
with the same script and four threads, after the timing changes of commits
8fa646a and 7b7287e had moved the count at 50 entries to 99,187.

========  ========  =======  ==============
CONTEXTS  Cells     Flops    Area (mm2)
========  ========  =======  ==============
43        88,228    30,533   4.595
44        90,711    31,007   4.620
45        92,505    31,481   4.642
50        99,187    33,851   4.737
========  ========  =======  ==============

CONTEXTS is fixed at 44, whose count lies 711 cells above 90,000, against
1,772 below at 43.

The timing changes that followed placement P7 (commit 4f8a95d, 90,366
cells at 44 entries) and the rotation fix of the splice grant changed the
count again. The RTL of the freeze (commit 8667147) was synthesized at 43,
44, 45 and 50 entries with the same script.

========  ========  =======  ==============
CONTEXTS  Cells     Flops    Area (mm2)
========  ========  =======  ==============
43        88,622    30,578   4.595
44        90,971    31,053   4.619
45        92,100    31,528   4.638
50        99,440    33,903   4.737
========  ========  =======  ==============

CONTEXTS stays at 44, which lies 971 cells above 90,000, against 1,378
below at 43.
