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
   * - P5
     - 8fa646a
     - placement
     - -1.052
     - -5.4
     - 0.49
     -
     -
     -
     - ``signoff_r5.rst``
   * - R5
     - 8fa646a
     - detailed route, GDS, full sign-off
     - -1.97 (sign-off -2.45)
     - -86.4
     - -0.08 (sign-off -0.127)
     - 8,893
     - 0
     - 2.284
     - ``signoff_r5.rst``
   * - P6
     - 7b7287e
     - placement
     - -0.350
     - -1.76
     - 0.53
     -
     -
     -
     - ``signoff_r5.rst``
   * - P7
     - bae0e23
     - placement
     - -0.881
     - -132.1
     - 0.36
     -
     -
     -
     - ``layout_r7.rst``
   * - R7
     - bae0e23
     - detailed route, GDS, layout checks
     - -0.70 (sign-off -1.097)
     - -12.9
     - -0.874 (sign-off, ss)
     - 11,462
     - 0
     - 2.077
     - ``layout_r7.rst``
   * - P8
     - 4f8a95d
     - placement
     - -0.407
     - -5.68
     - 0.51
     -
     -
     -
     - ``layout_r9.rst``
   * - R8
     - 4f8a95d
     - detailed route, GDS, layout checks
     - -0.00 (sign-off -0.244)
     - 0.00
     - met (sign-off)
     - 784
     - 0
     - 2.085
     - ``layout_r9.rst``
   * - P9
     - 8667147
     - placement
     - -0.292
     - -6.69
     - 0.50
     -
     -
     -
     - ``layout_r9.rst``
   * - R9
     - 8667147
     - detailed route, GDS, full sign-off
     - -0.34 (sign-off -0.707)
     - -5.24
     - 0.065 (sign-off)
     - 3,169
     - 0
     - 2.083
     - ``layout_r9.rst``
   * - P10
     - 8667147, flow before 83ebf8e
     - global route (failed)
     - +0.120 (placed)
     - 0.00
     - 0.50
     - 55,648
     - -
     - -
     - ``floorplan_r2.rst``
   * - R11
     - 8667147, flow before 83ebf8e
     - detailed route, stock tree
     - -0.45 (global route)
     - -0.59
     - -
     - 2,827
     - 0
     - -
     - ``floorplan_r2.rst``
   * - P13
     - 8667147, flow before 83ebf8e
     - placement
     - +0.161
     - 0.00
     - 0.50
     - -
     - -
     - 1.883
     - ``floorplan_r2.rst``
   * - R13
     - 8667147, flow before 83ebf8e
     - detailed route, stock tree
     - +0.68 (global route)
     - 0.00
     - -
     - 1,115
     - 0
     - -
     - ``floorplan_r2.rst``
   * - P14
     - 8667147, flow 83ebf8e
     - placement
     - -0.187
     - -0.24
     - 0.50
     - -
     - -
     - 1.883
     - ``floorplan_r2.rst``
   * - R14
     - 8667147, flow 83ebf8e
     - detailed route, stock tree
     - +0.22 (global route)
     - 0.00
     - -
     - 707
     - 0
     - 2.017
     - ``floorplan_r2.rst``
   * - P15
     - 8667147, GPL_KEEP_OVERFLOW = 0
     - placement
     - -1.408
     - -479.8
     - 0.46
     - -
     - -
     - 1.685
     - ``floorplan_r2.rst``
   * - E9
     - 8667147
     - ECO of the next stepping on R9, detailed route, GDS
     - -0.34
     - -5.45
     - 0.040
     -
     - 0
     - 2.092
     - ``eco_r9.rst``
   * - V1
     - 8667147
     - mutants and coverage on the RTL
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - R17
     - 8667147, flow f0165b7
     - detailed route, scripted tree
     - -0.35 (global route)
     - -2.77
     - -
     - 1,831
     - 0
     - -
     - ``layout_r29.rst``
   * - R20
     - 8667147, flow before 597cefe
     - detailed route
     - +0.17 (global route)
     - 0.00
     - -
     - 187
     - 0
     - -
     - ``layout_r29.rst``
   * - R23
     - 8667147, flow before 597cefe
     - detailed route, GDS, quick sign-off
     - +0.29 (flow), sign-off met
     - 0.00
     - +0.084 (sign-off)
     - 187
     - 0
     - 2.027
     - ``layout_r29.rst``
   * - R25
     - 8667147, a72fdef
     - detailed route, GDS, quick sign-off
     - -1.02 (sign-off)
     - -1.97
     - -
     - 199
     - 0
     - -
     - ``layout_r29.rst``
   * - R29
     - 8667147, 8c42b41
     - detailed route, GDS, full sign-off at d9bc695
     - met (sign-off)
     - 0.00
     - met (sign-off)
     - 119
     - 0
     - 2.032
     - ``layout_r29.rst``
   * - E29
     - 8667147, a043bcf
     - ECO of the next stepping on R29, detailed route, GDS
     - +0.10 (ECO report)
     - 0.00
     - +0.084
     - -
     - 0
     - -
     - ``layout_r29.rst``
   * - R30
     - 8667147, a3c9f27
     - detailed route, GDS, full sign-off
     - +0.146 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - 155
     - 0
     - -
     - ``layout_r30.rst``, ``release_1_0.rst``
   * - E30
     - 8667147, a3c9f27
     - ECO of the next stepping on R30, detailed route, GDS, quick sign-off
     - +0.053 (ECO report)
     - 0.00
     - +0.077 (ECO report)
     - -
     - 0
     - -
     - ``release_1_0.rst``
   * - E31
     - 8667147, 41757b6
     - ECO of the next stepping on R30, detailed route; its check of changed nets fails (93 slew misses)
     - +0.067 (ECO report)
     - 0.00
     - +0.077 (ECO report)
     - -
     - 0
     - -
     - ``eco_e31.rst``
   * - R31d
     - 8191938, fceb572
     - detailed route, GDS
     - -0.75 (flow report)
     - -
     - met (flow report)
     - 34
     - 0
     - -
     - ``layout_r31.rst``
   * - R31e
     - ff084f2, fceb572
     - detailed route, GDS, quick sign-off
     - +0.52 (flow report)
     - 0.00
     - met (flow report)
     - 27
     - 0
     - -
     - ``layout_r31.rst``
   * - R31g
     - ff084f2, a0e2e0d
     - detailed route, GDS, quick sign-off; full sign-off killed
     - +0.304 (sign-off)
     - 0.00
     - +0.098 (sign-off)
     - 9
     - 0
     - -
     - ``layout_r31.rst``
   * - E31g
     - ff084f2, c493c3b
     - ECO of the next stepping on R31g, detailed route, GDS, quick sign-off; its check of changed nets passes
     - +0.247 (ECO report)
     - 0.00
     - +0.099 (ECO report)
     - -
     - 0
     - -
     - ``eco_e31g.rst``
   * - R31g
     - ff084f2, 983c75d
     - clean rebuild of R31g, full sign-off with record: SIGNOFF PASS
     - +0.304 (sign-off)
     - 0.00
     - +0.098 (sign-off)
     - 9
     - 0 (router, DRC, LVS)
     - 1.943
     - ``release_1_1.rst``
   * - E31g
     - ff084f2, 983c75d
     - clean rebuild of E31g, record groups of the sign-off
     - +0.304 (sign-off)
     - 0.00
     - +0.098 (sign-off)
     - -
     - 0 (router)
     - 1.949
     - ``release_1_1.rst``
   * - R31g
     - ff084f2, a3678d3
     - clean rebuild, release sign-off: SIGNOFF PASS
     - +0.304 (sign-off)
     - 0.00
     - +0.098 (sign-off)
     - 9
     - 0 (router, DRC, LVS)
     - 1.943
     - ``release_1_1.rst``
   * - E31g
     - ff084f2, a3678d3
     - clean rebuild, release sign-off, its first full sign-off: SIGNOFF PASS
     - +0.304 (sign-off)
     - 0.00
     - +0.098 (sign-off)
     - 75 (incremental)
     - 0 (router, DRC, LVS)
     - 1.949
     - ``release_1_1.rst``
   * - R32a
     - 449d6b3
     - islands; detailed route, GDS, quick sign-off
     - +0.339 (sign-off)
     - 0.00
     - +0.084 (sign-off)
     - 12
     - 0 (router)
     - -
     - ``layout_r32.rst``
   * - R32b
     - trial on 449d6b3, not kept
     - window padding, global route
     - -
     - -
     - -
     - 31
     - -
     - -
     - ``layout_r32.rst``
   * - R32c
     - trial on 449d6b3, not kept
     - congestion aim 0.7, global route
     - -
     - -
     - -
     - 34
     - -
     - -
     - ``layout_r32.rst``
   * - R32d
     - trial on 449d6b3, not kept
     - padding at R32a's edges, global route
     - -
     - -
     - -
     - 20
     - -
     - -
     - ``layout_r32.rst``
   * - R32e
     - trial on 449d6b3, not kept
     - base reserve at the corridor mouth, global route
     - -
     - -
     - -
     - 107
     - -
     - -
     - ``layout_r32.rst``
   * - R32f
     - trial on 449d6b3, not kept
     - smaller base reserve, detailed route
     - -
     - -
     - -
     - 28
     - 0 (router)
     - -
     - ``layout_r32.rst``
   * - E32a
     - 449d6b3
     - ECO on R32a, one lane
     - +0.311 (ECO's report)
     - -
     - -
     - 17 (incremental)
     - 0 (router)
     - -
     - ``layout_r32.rst``
   * - E32b
     - trial, not kept
     - ECO on R32a, six lanes
     - -
     - -
     - -
     - 6 (incremental)
     - -
     - -
     - ``layout_r32.rst``
   * - E32c
     - trial, not kept
     - ECO on R32a, six lanes, wider corridor rows
     - -
     - -
     - -
     - 7 (incremental)
     - -
     - -
     - ``layout_r32.rst``
   * - E32d
     - trial, not kept
     - ECO on R32a, eight lanes
     - +0.312 (ECO's report)
     - -
     - -
     - 1 (incremental)
     - -
     - -
     - ``layout_r32.rst``
   * - E32e
     - trial, not kept
     - ECO on R32a, ten lanes
     - -
     - -
     - -
     - 3 (incremental)
     - -
     - -
     - ``layout_r32.rst``
   * - R32g
     - trial, not kept
     - no spare flop ends a chain; detailed route
     - -0.070 (ECO's report)
     - -
     - -
     - 49
     - 0 (router)
     - -
     - ``layout_r32.rst``
   * - R32h
     - trial, not kept
     - tail buffer after global placement; detailed route
     - -0.306 (ECO's report)
     - -
     - -
     - 39
     - -
     - -
     - ``layout_r32.rst``
   * - R32i
     - f1f82c9
     - tail buffer in routed repair; GDS, views, quick sign-off
     - +0.339 (sign-off)
     - 0.00
     - +0.084 (sign-off)
     - 12
     - 0 (router)
     - 1.991
     - ``layout_r32.rst``
   * - E32i
     - f1f82c9
     - ECO on R32i, eight lanes; GDS, views, quick sign-off
     - +0.339 (sign-off)
     - 0.00
     - +0.084 (sign-off)
     - 0 (incremental)
     - 0 (router)
     - -
     - ``layout_r32.rst``
   * - R33a
     - ef09b2d
     - four port faults mended; GDS, views, full sign-off at 2fa1e72
     - +0.237 (sign-off)
     - 0.00
     - +0.095 (sign-off)
     - 30
     - 0 (router)
     - 1.979
     - ``layout_r33.rst``
   * - E33a
     - ef09b2d
     - ECO on R33a, branches by their route to the pin; moved-net check failed
     - -
     - -
     - -
     - 20 (incremental)
     - -
     - -
     - ``layout_r33.rst``
   * - E33b
     - 655b65e
     - ECO on R33a, branches by their way to the corridor; GDS, views, full sign-off at 2fa1e72
     - +0.237 (sign-off)
     - 0.00
     - +0.093 (sign-off)
     - 29 (incremental)
     - 0 (router)
     - -
     - ``layout_r33.rst``
