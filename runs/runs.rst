====
Runs
====

Each run that decided something is listed below, with the commit of its
RTL and the stage it reached. Slacks are setup at the slow corner in mode
func as the flow reports them, hold at the fast corner. The overflow is
that of global routing before detailed routing, and the area is the
standard-cell area after the last stage reached.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 10 8 9 7 10 19

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - S2
     - bcce4c6
     - synthesis
     - -2.94 (ideal)
     -
     -
     -
     -
     - 1.331
     - ``synthesis_sizing.rst``
   * - L1
     - bcce4c6
     - detailed route, GDS
     - -1.21
     - -309.6
     - -0.05
     - 17,282
     - 0
     - 2.252
     - ``layout_first.rst``
