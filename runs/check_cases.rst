=====================================
Project checks on their bad inputs
=====================================

Each of the project's own checks was run once on an input made bad on
purpose, to show that it fails and names the fault. ``make cases`` repeats
every one of them and passes only when each check fails on its bad input
with the line given below. The bad inputs are small files in
``tests/cases/``, or are written into ``build/cases/`` by
``tests/cases/bad_inputs.py`` from the routed base of run R30, copied into
``build/flow`` and ``build/views``. A case whose database is missing fails,
because its bad input cannot be made.

1 Simulation exit status
========================

Before this change ``make sim`` exited 0 whatever the testbench printed,
so only the sign-off's bench group judged a run. With mutant 6 made by hand
in a copy of ``rtl/admit.sv`` (the framing counter counts every cycle of a
held command), the errors run printed its failures and make still ended
with status 0::

    BENCH FAIL edge 8728: framing case: framing_error moved by 87 for one command without in_eop
    run errors: 159 fragments out, 147 checked as uncontended cut-through, 4 errors
    BENCH FAIL

The testbench now ends a failed run with ``$fatal``, and ``make sim`` and
``make sim-netlist`` fail unless the simulator exits 0 and the last
verdict line is BENCH PASS. On the same mutant::

    FATAL: tb/frag_reasm_tb.sv:438: run errors: 4 errors
    FAIL  sim: the simulator exited 1, last verdict 'BENCH FAIL', see build/cases/sim/sim.log

A bench that does not compile gives ``last verdict ''`` and fails too. The
sign-off's bench group still passes all twelve runs in Verilator (15 of 15
items, 273 s). ``make sim-netlist`` shares the recipe but was not run,
since it would synthesize first.

2 Cases
=======

The following table gives each check, its bad input and the line on which
the case judges it. All were run on the R30 databases with four threads or
fewer.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Bad input
     - Failing line
   * - sim
     - ``rtl/admit.sv`` with mutant 6, errors run
     - ``FAIL  sim: the simulator exited 1, last verdict 'BENCH FAIL'``
   * - slot-gates
     - ``rtl/scoreboard.sv`` with the compare gate of entry 23, slot 3
       always open (mutant 109), order run
     - ``BENCH FAIL edge 10: context 23 slot 3: compare gate open without
       a load, write, grant, release or reset``
   * - xcheck
     - ``rtl/egress.sv`` with the reset of the out_sop flag taken out
     - ``rtl: FAIL  out_sop is unknown after edge 8, 0 edges after reset
       ended, out_valid 0``
   * - layout-check
     - R30's placed DEF with u_page_store.u_bank_1_lane_2.u_macro turned
       to FS
     - ``FAIL  macros       11 of 12 macros in orientation R0:
       u_page_store.u_bank_1_lane_2.u_macro MX``
   * - layout-islands
     - the placed DEF of the first trial with spare islands, with
       spare_c08_r8a moved north by 500.48 um into the row channel above
       the bottom row of macros
     - ``FAIL  islands      0 islands in the macro block, 1 in its
       channels, 0 in the east strip and 0 east of x = 2460 um:
       spare_c08_r8a``
   * - layout-keepouts
     - the same DEF as layout-islands, read by the keep-out item (run
       R33a's placed DEF, 2fa1e72 with the read-path rule of the next
       commit)
     - ``FAIL  keepouts     10 cells in the channels besides repeaters,
       clock gates, ties and 683 of the read path: spare_c08_r8a_a21oi
       (sky130_fd_sc_hd__a21oi_1), spare_c08_r8a_flop0
       (sky130_fd_sc_hd__sedfxtp_1), spare_c08_r8a_flop1
       (sky130_fd_sc_hd__sedfxtp_1)``
   * - route-check
     - a DEF of three buffers and two nets, one without wires
     - ``FAIL  routed       1 of 2 signal nets have no wires``
   * - route-drc
     - a router report with one short on met2
     - ``route-drc: 1 violations in tests/cases/route_drc/5_route_drc.rpt``
   * - clock-check
     - R30's tree DEF with the driver of clk_gate_leaf_2001_clk cut, slow
       corner
     - ``FAIL  clock_tree: slow: 11 register clock pins are not on the
       clock``
   * - scan-check
     - R30's routed netlist with the scan input of the third flop of chain 0
       tied low
     - ``chain 0   3881 flops   256 bits compared   121 wrong     0
       unknown  FAIL, the pattern never comes out``
   * - eco-touched
     - a base of 100 cells and a spare cell, and an ECO that adds four
       buffers
     - ``FAIL  eco_touched: 4 touched instances are 3.96 % of the base,
       over 3.00 %``
   * - eco-spares
     - the same base, and an ECO that moves its spare cell by two sites
     - ``FAIL  eco_touched: 1 of 1 spare cells changed:
       spare_c00_r0a_nor0``
   * - views, abstract
     - R30's views with the ss table of clk to out_valid in the ff model
     - ``FAIL  liberty      clk to out_valid does not fall from ss to ff:
       ss 5.25651 tt 2.80008 ff 5.25651``
   * - views, GDS
     - R30's views with out_valid renamed in the LEF
     - ``FAIL  gds          1 LEF pins without a label: ['out_valid_lost']``
   * - spare-cells
     - a DEF of three buffers and no spare cell
     - ``FAIL  spare_cells: tests/cases/spare_cells/no_spares.def holds no
       spare_ components among its 3``
   * - equivalence
     - R30's routed netlist with inverter _060778_ made a buffer
     - the checker's report of a difference, then its exit status 2
   * - equivalence-spares
     - the routed netlist of the first trial with spare islands, with
       spare_c00_r0a_nand0 driving the D pin of a design flop
     - ``spare_c00_r0a_nand0 pin Y drives pin D of
       u_admit.credits[0]$_SDFF_PP0_, which is not a scan input``,
       after the job's prefix
   * - equivalence-reader
     - the routed base of commit f16f1af's flow, with a mux on scan_en
       that reads u_page_store.capture[0][0] into the D pin of
       u_csr.g_counter[0].count[0]
     - the checker's report of a reader of ``u_page_store.capture[0]``
       bit 0 that the RTL lacks, then its exit status 2
   * - equivalence-capture-enable
     - the same routed base, with u_page_store.capture[0][97], which
       follows capture[0][96] in its chain, on a tied scan enable
     - ``u_page_store.capture[0][97]$_DFF_P_ reads the capture register
       u_page_store.capture[0][96]$_DFF_P_ at SCD, and its SCE does not
       follow scan_en``, after the job's prefix
   * - equivalence-gate-copy
     - the routed netlist of run R33a with the first clock gate copy,
       u_admit.u_m2_gate.u_cell_copy1, on an inverter of its original's
       enable (d105ca6 and the next commit)
     - ``the enable of u_admit.u_m2_gate.u_cell_copy1 is not the enable
       of u_admit.u_m2_gate.u_cell``, exit 5 before the proof

The views cases share one folder, so the abstract check also reports the
renamed LEF pin (three failures in all). The flipped macro also moves its
read-data pins, so the floorplan check reports the capture registers of
that macro as up to 431 um from their pins as well. The clock check of the
cut DEF also reports an insertion delay of 4.078 ns, which comes from the
tree DEF's estimated parasitics and not from the cut, since the routed
R30 reads 3.965 ns on extracted ones. For the moved island the channel
item also reports ten of its cells (the buffer, inverters and tie cell are
allowed there) and the halo item nine, while the register reach of the
grid stays at 146.4 um, since the neighbouring islands cover the
registers near the island's place in the grid.

The equivalence run ended after 209 s as inconclusive (exit 2), naming a
data difference at a register of the reference and six registers without
a partner, not with a plain verdict of difference. Only exit 0 passes, so
the check fails as it should, but the case accepts exit 2 there. The
route-check case first failed on a DEF that its parser refused (``UNITS
DISTANCES``), and the case reported that the expected line was missing,
which is how a check that fails for the wrong reason shows.

3 Times
=======

The following table gives the time of each case that reads a database.
The others take under three seconds.

==============  ========
Case            Time
==============  ========
layout-check    93 s
layout-islands  169 s
clock-check     79 s
scan-check      7 s
views-gds       27 s
equivalence     166 s
==============  ========

4 Open
======

The ECO's moved-net check brings its own case, ``case-eco-nets``, which
``make cases`` runs when a makefile defines it and otherwise notes as not
run. ``make cases`` with three threads passed every case in 396 s, ending
with ``cases: every check failed on its bad input``. The next run should
add the cases to CI beside the checks they cover.
