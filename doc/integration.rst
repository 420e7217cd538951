===============================
frag_reasm integration notes
===============================

1 Design
========

frag_reasm reassembles IPv4 fragments for one 10 Gb/s capture port. It is
handed to the chip as one hardened sky130hd block of 2612.025 x 3260.030 um
with twelve SRAM macros, clocked by clk at 100 MHz and reset by the
synchronous rst_n. The capture parser feeds it from the west and the host
DMA engine takes its output on the east. What is seen at the ports is
specified in the frag_reasm interface specification.

Two revisions ship. frag_reasm is the base, for the present top level.
frag_reasm_eco is the next stepping, made as an ECO on the routed base for
the top whose host DMA block has moved. Both have the same module name, ports,
outline, logic and clock tree. The ECO moves the east pins to the north,
buffers the nets that lead to them and has port budgets of its own.


2 Pins
======

2.1 Pin map
-----------

Places are given as shares of the edge's length, measured from its south or
west end. The following table gives the signal pins of each edge.

.. list-table::
   :header-rows: 1
   :widths: 8 6 30 30 26

   * - Edge
     - Pins
     - Ports
     - frag_reasm
     - frag_reasm_eco
   * - west
     - 288
     - in_* (287 inputs) and in_ready
     - 0.05 to 0.38 of the height (163 to 1239 um)
     - as the base
   * - east
     - 192
     - out_* (191 outputs) and out_ready
     - 0.05 to 0.38 of the height (163 to 1239 um)
     - north half (above 1630 um)
   * - south
     - 19
     - clk, rst_n, scan_en, scan_in[7:0], scan_out[7:0]
     - clk at the middle (1306 um), the others within 300 um of clk
     - as the base
   * - north
     - 0
     - none
     -
     -

The west and east pins are on met3 and the south pins on met2. Signals are
routed on met1 to met4 inside the block, and met5 carries the supply straps.
The LEF abstract blocks met1 to met5 over the whole outline apart from the
pins, so the top routes nothing across the block. The pins of run R33a
follow this table.

2.2 Port budgets
----------------

Every output comes from a port register. Most inputs land in a port
register, and in_length, in_valid, in_sop, in_eop and in_kind also pass the
framing logic of ingress before theirs; the base is laid out so that these
paths meet the next stepping's 5.0 ns input budget too. out_ready drives the load enable of the east output
register and the read of the egress FIFO directly.

Port delays are counted from the mean clock arrival over every register
clock pin of the block, with the SRAM clock pins and the clock gates left
out, each pin taken midway between its early and late arrival. The
constraints refer them to the clock pin of the register that lies nearest
this mean at every corner. The port registers are clocked by the tree like
the other registers, and on run R33a they lie up to 0.280 ns from the mean,
which the block's own port timing includes. The top must therefore launch
and capture the port signals with its clock balanced to the block's mean
register arrival, and not to the arrival at the port registers. Each input
is taken to be driven by a sky130_fd_sc_hd__buf_4 and each output to see
20 fF. The minimum delay is 0 ns on every port, in both revisions.

The following table gives the outside delay of each group, which is the
top's share, and the time left inside the 10.0 ns period after the
outside delay and the 0.3 ns setup uncertainty.

=========================  ====  ========  ========  ========  ========
Ports                      Dir   Base      Base      ECO       ECO
                                 outside   inside    outside   inside
=========================  ====  ========  ========  ========  ========
in_* except in_ready       in    4.0 ns    5.7 ns    5.0 ns    4.7 ns
in_ready                   out   4.0 ns    5.7 ns    4.0 ns    5.7 ns
out_* except out_ready     out   4.0 ns    5.7 ns    5.5 ns    4.2 ns
out_ready                  in    4.0 ns    5.7 ns    4.0 ns    5.7 ns
rst_n, scan_en, scan_in    in    5.0 ns    4.7 ns    5.0 ns    4.7 ns
scan_out                   out   5.0 ns    4.7 ns    5.0 ns    4.7 ns
=========================  ====  ========  ========  ========  ========

The budgets are the same in the shift mode, whose 40.0 ns period leaves
scan_en 34.7 ns for its fan-out. In the ECO the east outputs spend about
2.0 ns of their 4.2 ns inside on up to 2.7 mm of buffered wire, from the
egress port registers, which stay in place, to the moved pins.


3 Clock
=======

clk enters at the middle of the south edge and reaches every register, the
clock gates and the 24 SRAM clock pins. The top's clock balancing assumes an
insertion delay of at most 4.0 ns and a skew of at most 0.6 ns at every
corner, with the SRAM clock pins counted. The timing models give the latency
of each corner as their clock tree paths.

The following table gives the figures of the project's clock check on the
routed base of run R33a (commit ef09b2d), with the extracted parasitics of
each corner.

=======  ==============  =========  ========
Corner   Conditions      Insertion  Skew
=======  ==============  =========  ========
ss       1.60 V, 100 C   3.403 ns   0.560 ns
tt       1.80 V, 25 C    1.858 ns   0.309 ns
ff       1.95 V, -40 C   1.213 ns   0.188 ns
=======  ==============  =========  ========

The insertion is the latest arrival at a register or SRAM clock pin, and the
skew is taken over the register and SRAM clock pins. The clock gates are
nodes of the tree and count in neither. The reference of the port budgets is
given in section 2.2. The two revisions share the tree, since the ECO
leaves it as it is.


4 Reset
=======

rst_n is active low and synchronous to clk. A port register at the south
edge samples it at every rising edge and a second register gives the
internal reset, so the top must drive rst_n from logic clocked by clk
within its 5.0 ns budget, and clk must run while rst_n is low. A single edge
with rst_n low is a complete reset. It frees every context, slot and page,
restores the registers and clears the counters, and it sends no abort
marker. The SRAM contents and the data registers are not reset.

The following table gives the port behaviour, where e is the first edge at
which rst_n is sampled low and m the first edge after it at which rst_n is
sampled high.

===================  ========================================================
Edge                 Ports
===================  ========================================================
up to e + 1          transfers on both streams take place as usual
after e + 1          in_ready and out_valid low, and out_sop, out_eop,
                     out_empty, out_kind, out_ctx, out_sod and out_eod at 0
m + 2                in_ready rises
m + 3                first west transfer after the reset
===================  ========================================================

A unit that was not transferred in full on the east port by edge e + 1 is
cut off, and nothing accepted before the reset leaves after it. The frag_reasm
interface specification, section 9, gives the full rules.


5 Scan
======

The block has full scan in eight chains, scan_in[i] to scan_out[i]. The
chains are stitched by location after global placement, so their order
changes with every layout, and the list of each chain's flops is written
beside the routed results (scan_chains.txt). In run R33a the chains hold
3,933 flops each, 31,464 in all with the 338 spare flops, and the
project's scan shift simulation passed through all eight on the routed
netlist. The SRAMs are not in the chains.

In shift, scan_en is high and clk runs at up to 25 MHz (40.0 ns), so a full
load takes 3,933 cycles, about 157 us. The clock gates
(sky130_fd_sc_hd__sdlclkp) take scan_en as their test enable, so every gated
clock runs during shift. In operation scan_en must be held low, scan_in is
ignored and scan_out carries no function.


6 Power
=======

6.1 Supplies
------------

The block has one supply pair, named VDD and VSS in the layout. Their pins
are the met5 straps that cross the core from x = 10.12 to 2601.76 um, 1.6 um
wide, 119 per rail at a pitch of 27.2 um, with the two rails 13.6 um apart.
Inside the block the cells' VPWR and VGND rails and the SRAMs' vccd1 and
vssd1 pins are joined to them, through met4 straps over the standard cells
and the met4 rings of the macros. The supply is 1.80 V nominal, 1.60 V at
the slow corner and 1.95 V at the fast one.

6.2 Power and IR drop
---------------------

The sign-off of run R33a (commit 2fa1e72) gives 276.7 mW at
the typical corner, with the activity of the sustained workload run in mode
func and 6 mW for each SRAM. The chip allows a static IR drop of 3 % of the
supply on each rail, and the drops of the top and of the block add, so the
block's own drop is its share of that limit.

The sign-off measured 1.02 mV on VDD and 1.03 mV on VSS with every met5
strap held at the supply along its whole length, because the straps are the
supply pins. The drop along the straps comes on top of that. The LEF lets
the top reach a strap only at its ends, on the west and east edges of the
block. Each strap is 2,591.6 um long and 1.6 um wide, so with the nominal
0.0285 ohm per square of met5 it has R = 0.0285 x 2,591.6 / 1.6 = 46.2 ohm.
Each rail carries 276.7 mW / 1.80 V = 153.7 mA. A strap that draws a
current I evenly along its length drops I x R / 8 at its middle when it is
fed at both ends, and I x R / 2 at its far end when it is fed at one. The
logic's 204.7 mW (276.7 mW less the 72 mW of the SRAMs) is drawn by the 47
or 48 straps of each rail over the logic region, the south 1,300 um of the
core, and the straps over the macro block carry about 0.56 mA each. The
following table gives the drop at 1.80 V, with 47 straps for the logic
region.

=====================================  ================  ================
Strap                                  Every strap       Logic region
=====================================  ================  ================
Power drawn                            276.7 mW          204.7 mW
Straps of one rail                     119               47
Current per strap, I                   1.29 mA           2.42 mA
Fed at both ends, I x R / 8            7.5 mV, 0.41 %    14.0 mV, 0.78 %
Fed at one end, I x R / 2              29.8 mV, 1.66 %   55.8 mV, 3.10 %
=====================================  ================  ================

Fed at one end, a strap over the logic region would take more than the
whole 3 %. The top must therefore connect every met5 strap of both rails at
both ends, on the west and on the east edge of the block. The block's share
then counts the 14.0 mV of the logic region on top of the sign-off's drop,
as the following table gives. A place where the power gathers more densely
than the logic region's average drops more, in proportion to its strap's
current.

=====  ========  ============  ===============  ============  ================
Rail   Sign-off  Along straps  Block            Share of 3 %  Left for the top
=====  ========  ============  ===============  ============  ================
VDD    1.02 mV   14.0 mV       15.0 mV, 0.83 %  28 %          2.17 % of supply
VSS    1.03 mV   14.0 mV       15.0 mV, 0.83 %  28 %          2.17 % of supply
=====  ========  ============  ===============  ============  ================

The share left for the top, 39.0 mV at 1.80 V, is the drop that the top's
grid may have at the ends of the straps.


7 Views
=======

The views of each revision are written from its routed results by::

    make views

into ``build/views/frag_reasm/`` and ``build/views/frag_reasm_eco/``. The
base is read from ``build/flow/results/sky130hd/frag_reasm/base/`` and the
ECO from ``build/flow/results/sky130hd/frag_reasm/eco/`` (``ECO_RESULTS``).
The target starts no layout stage, so the routed results must be built first.
It then reads every view back: the GDS in KLayout against the LEF, and the
LEF, the timing models, the netlist, the parasitics and the constraints in
OpenROAD. The views are never committed.

The following table lists the files of one revision.

==============================  ============================================
File                            Contents
==============================  ============================================
frag_reasm.gds                  layout with the SRAM layouts merged, pin
                                shapes also on the drawing datatype
frag_reasm.lef                  abstract: outline, pins with antenna figures,
                                met1 to met5 blocked elsewhere
frag_reasm.v                    netlist without tap and fill cells, antenna
                                diodes kept
frag_reasm_{ss,tt,ff}.lib       timing model of mode func at each corner,
                                library named REVISION_CORNER
frag_reasm_{ss,tt,ff}.spef      parasitics with coupling, from the PDK's max
                                RC rules at ss, nominal at tt and min at ff
frag_reasm_{func,shift}.sdc     constraints of each mode as read on the
                                routed block at ss
frag_reasm_spares.csv           spare cells with island, role, lower-left
                                corner in um, orientation and placement
                                status
==============================  ============================================

The spare-cell list is taken from the COMPONENTS section of the routed DEF.
Its script fails when the DEF holds no spare cell, has a component line it
cannot read or leaves a spare cell unplaced, and prints the islands, the
cells of each type and their area from the standard-cell LEF. The first
line of the list is a comment that names the script and the DEF.

Each timing model is written in a session of its own, from the func
constraints without their driving cells, which the model would add to every
arc. The port checks of the models hold the block's on-chip variation
derates, but the clock-to-output arcs carry none. scan_en has no arc in the
models, because mode func holds it at 0, so shift timing across the boundary
needs the netlist, the parasitics and the shift constraints. The written
constraints refer the port budgets to one register clock pin near the mean
arrival, so they can be read without the sign-off's helper.

The block's own port checks take 5% on-chip variation on every cell and
net, late paths times 1.05 and early paths times 0.95, and the clock path
inside the block is part of each clock-to-output arc. The integrator must
therefore add this derate to the models' clock-to-output arcs, either by
derating the model cells as cell delays (late 1.05, early 0.95), which
leaves their checks as they are, or by adding the figures below. They were
measured by ``make port-derates`` on the views of run R33a (commit 2fa1e72)
with the ss and ff parasitics and the func constraints of the views, as the
arrival at each
of the 192 outputs (out_* and in_ready) with the derates less the arrival
without them. A later arrival counts against the top's setup check and an
earlier one against its hold check.

======  ==================  ======================  ======================
Corner  Latest arrival      Late arrival added      Early arrival removed
======  ==================  ======================  ======================
ss      4.42 to 5.37 ns     0.211 to 0.256 ns       0.207 to 0.242 ns
ff      1.54 to 1.83 ns     0.073 to 0.087 ns       0.072 to 0.083 ns
======  ==================  ======================  ======================

Each figure is 5% of its arc, so the tt model takes 5% of its own arcs too.
The derate is not written into the models, since the model writer leaves
it off these arcs and one Liberty table holds one value per arc, while the
top needs the late value for setup and the early one for hold.

On run R9, with two threads, each corner took 24 to 30 s (about 17 s of it
extraction), each mode 4 s, the abstract and netlist 1 s and the GDS about
20 s, and reading the views back took about 2.5 minutes, so one revision
takes about 4 minutes. The parasitics take 335 to 366 MB a corner and the GDS
289 MB.


8 Estimates
===========

The SRAM macros come with a timing view for the typical corner alone, which
is used at every corner with a 10 % derate. The port budgets and the timing
models' port arcs do not pass through an SRAM, since every port goes to or
from a register. The following table lists the figures that rest on the
typical view and are therefore estimates.

==================================  ==========================================
Figure                              Reason
==================================  ==========================================
slack at the SRAM pins, ss and ff   read data after the falling edge, setup
                                    and hold of the macro, typical values
power                               6 mW assumed for each SRAM
IR drop share                       follows the power above, and the drop
                                    along the straps assumes an even load
                                    over the logic region
SRAM branch of the clock tree       clock pin load of the typical view
==================================  ==========================================
