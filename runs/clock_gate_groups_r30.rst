======================================
Clock gate groups on R30's placement
======================================

Each clock gate of frag_reasm clocks one register group of the RTL. On run
R30 the placer was free to spread a group wherever its registers' loads
pulled them, and the wide groups are the cause of the fans, the three
clock pins over the slew limit and the overflow recorded in
``layout_r30.rst``. This record measures every group on R30's placement,
ahead of the clock gate groups of revision 3 of the clock plan.

The tables come from ``scripts/clock_gate_groups.tcl`` and are committed
as generated files:

- ``clock_gate_groups_r30.csv``: one row per clock gate, with its group,
  position, register count, the registers' box, longer side and centroid,
  the farthest pair of field centroids, and for scoreboard slot gates the
  box and centroid of the compare and read-out fields;
- ``clock_gate_fields_r30.csv``: one row per gate and register field,
  with its box and centroid.

They were written by the following command, where the database is R30's
``3_place.odb`` (before the clock tree, so every gate output reaches its
registers directly)::

    make clock-gate-groups \
        GROUPS_DB=/var/cache/dumaguete-fre/build_r30/flow/results/sky130hd/frag_reasm/base/3_place.odb \
        GROUPS_CSV=runs/clock_gate_groups_r30.csv GROUPS_FIELDS=runs/clock_gate_fields_r30.csv

Positions are cell centres in um. A field is a register name below the
gate's own scope without its bit indices (``offset``, ``tstamp``,
``m2_key``). Distances between centroids are straight-line distances.

1 Boxes by gate kind
====================

The 345 gates clock 24,695 registers. The table gives the longer side of
each gate's register box, and how many gates exceed 400 um, the largest
box that one clkbuf_16 beside the gate may drive.

========================  =====  ===========  ========  ========  ==============================================
Group                     Gates  Median (um)  Max (um)  Over 400  Widest gate (um, registers)
========================  =====  ===========  ========  ========  ==============================================
scoreboard slot           176    1309.6       2166.6    176       g_context[25].g_slot[1] (2167, 83)
context_table entry       44     473.8        824.3     29        g_entry[2] (824, 18)
context_table entry key   44     972.4        1074.4    44        g_entry[41] key gate (1074, 88)
age_timer age             44     55.0         106.7     0         g_age[6] (107, 8)
egress entry              16     822.8        848.6     16        g_entry[15] (849, 190)
csr counter               10     209.4        288.3     0         g_counter[6] (288, 32)
ingress key_copy          5      1011.8       1069.0    5         g_key_copy[4] (1069, 88)
admit m2                  1      2014.8       2014.8    1         u_m2_gate (2015, 219)
ingress m1                1      1878.6       1878.6    1         u_m1_gate (1879, 309)
context_table m2          1      1575.0       1575.0    1         u_m2_gate (1575, 291)
scoreboard m2             1      1401.2       1401.2    1         u_m2_gate (1401, 336)
age_timer candidate       1      1228.4       1228.4    1         u_candidate_gate (1228, 103)
ingress pad               1      76.2         76.2      0         u_pad_gate (76, 13)
========================  =====  ===========  ========  ========  ==============================================

Only the age counters, the csr counters and the pad counter are compact.
The entry key gates, the egress entries and the key copies spread along a
single field, whose bits follow their compare or mux across the table, so
a split by field does not help them.

2 Scoreboard slots
==================

Each slot gate clocks 83 registers. The compare fields (valid, written,
offset, end_offset, 28 registers) sit beside the context table, and the
gate stands a median 96 um from their centroid. The read-out fields (head,
beats, empty, last, tstamp, 55 registers) sit a median 981 um east of the
gate. The script reports:

::

    slot split: 176 slots, compare box under 400 um in 119, read-out in 2, both in 0
    slot split: compare to read-out centroid distance median 918.3 um, min 277.8, max 1689.5
    slot split: compare longer side median 339.5 um, max 753.5; read-out median 1092.5 um, max 2125.7

The read-out box is wide mainly because ``last`` is not placed with the
other read-out fields. Its median centroid lies at x = 1214 um, beside
offset (1122 um) and end_offset (1196 um), while head, beats, empty and
tstamp lie at 1816 to 2195 um. ``last`` is read with the slot's ready
compare into the context's completion, so it serves the west. With
``last`` counted in the compare group
(``GROUPS_COMPARE_FIELDS="valid written offset end_offset last"``,
``GROUPS_READOUT_FIELDS="head beats empty tstamp"``, output kept in the
build folder) the figures are as follows.

=================================  ========================  =========================
Slot figure                        Read-out with last        Read-out without last
=================================  ========================  =========================
Compare box under 400 um           119 of 176                115 of 176
Read-out box under 400 um          2 of 176                  13 of 176
Both under 400 um                  0                         9
Compare longer side, median/max    339.5 / 753.5 um          343.2 / 753.5 um
Read-out longer side, median/max   1092.5 / 2125.7 um        545.0 / 2124.7 um
Centroid distance, median          918.3 um                  926.2 um
Centroid distance over 400 um      137 of 176                --
=================================  ========================  =========================

Within the read-out fields, tstamp spreads most (longer side median 299 um,
max 1243 um), then beats (154, 790) and empty (104, 827).

3 Other groups that serve two places
====================================

Seven groups have field centroids more than 400 um apart. Beside the
scoreboard slots, they are these (centroids in um).

========================  ======  ============================  ============================  =========
Gate                      Gates   West field (centroid)         East field (centroid)         Distance
========================  ======  ============================  ============================  =========
context_table entry       29/44   code (697, 734)               offset (1442, 785)            747 um
admit m2                  1       m2_data (276, 1202)           m2_tstamp (1928, 895)         1680 um
context_table m2          1       m2_key (118, 572)             m2_offset (1115, 488)         1001 um
age_timer candidate       1       after_candidate (713, 569)    candidate_index (1383, 558)   670 um
ingress m1                1       m1_key (111, 573)             m1_beat (432, 1094)           612 um
scoreboard m2             1       local_hit_raw (562, 625)      own_offset (1061, 329)        580 um
========================  ======  ============================  ============================  =========

The context_table entry row is its worst gate, g_entry[0]. Over the 44
entries the state fields (valid, aborting, cleanup, code) lie at a median
of about (690, 595) and the expected offset at (1117, 483), beside the slots'
compare fields, with a median distance of 456 um (61 to 747 um). In admit
m2, m2_beats (1484, 866), m2_empty (1683, 905) and m2_offset (1395, 378)
go east with m2_tstamp, while the control bits stay near (360 to 620,
800 to 1060). The M1 and M2 gates also hold single fields over
1.3 mm long (m2_data 1935 um, m2_pre_below 1354 um, m2_same 1401 um,
m1_beat 1855 um).

4 Checks
========

The same command on R30's ``6_final.odb`` traced 4,360 buffers and delay
cells (2,846 behind the slot gates) and found the same 24,695 registers
behind the same gates. Its figures differ from the placed ones by the
legalization after the clock tree (compare box under 400 um in 117 slots,
centroid distance median 918.5 um, read-out in 2). No gate drove anything
but registers, buffers and inverters.

The script was seen to fail on bad inputs, each with exit status 1 and
``make`` stopping:

::

    FAIL  clock_gate_groups: build/no_gates.odb holds no sky130_fd_sc_hd__sdlclkp cell
    FAIL  clock_gate_groups: cannot read .../base/3_place_missing.odb
    FAIL  clock_gate_groups: cannot read junk.odb: ORD-0054
    FAIL  clock_gate_groups: cannot read .../3_place.odb: incompatible database schema revision 0.139 > 0.129

The first database is R30's placement with its clock gates removed. The
last line came from a first attempt with the stock OpenROAD binary,
which cannot read the router's database schema. No timing was read, and the boxes describe R30's placement under
one gate per slot, not the placement that a split netlist will get.

5 Next
======

The compare group of the split is compact enough for one clkbuf_16 in
about two thirds of the slots. The read-out group is not: ``last`` should
join the compare group, and even then 163 of 176 read-out groups exceed
400 um, so they will need copies per placement cluster. The context
entry's expected offset stands beside the slot compares, 456 um from the
entry's state bits, and is a candidate for the same split. The five single
gates (M1, the three M2 gates and the timeout candidate) and the entry
key, egress and key copy gates spread along single fields and need copies
per cluster, not a split. The trial tree on the split netlist's placement
should be measured with this script again.
