Runs
====

Each run is the flow from synthesis onwards on one commit of the RTL, in ``build/<run>`` (``make place BUILD=build/<run>``, then ``make cts``, ``route`` and ``final``), at the slow corner in ``func`` with 0.22 ns setup uncertainty and a 5% derate.
Slacks before the clock tree use ideal clocks and wires estimated from the placement.
Hold is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``run0``
     - P = 11, first frame units
     - global placement
     - -12.56
     - -1,914.7
     - not judged
     - 14.5% of tiles at 0.29
     - not routed
     - 1,380,829 (synthesis)
   * - ``run1``
     - P = 13, all units of the first full RTL
     - detailed placement
     - -0.380
     - -2.11
     - not judged
     - not measured
     - not routed
     - 2,390,103 with macros, 54%
   * - ``run2``
     - P = 13, search and frame-unit path fixes
     - detailed placement
     - -0.585
     - -6.49
     - not judged
     - 191,928 (Metal2 110%, Metal4 101%)
     - not routed
     - 2,471,038 with macros, 56%

   * - ``run3``
     - P = 13, frame-unit compensation fix
     - clock tree (routing only as a dirty pass)
     - -0.067 placed, -1.560 after the tree
     - -0.087 placed, -1.853 after the tree
     - +0.043 after the tree (fast)
     - 38,935 estimate (32,530 over the inner slice row)
     - see record
     - 2,589,926 with macros, 58%

   * - ``run4``
     - as ``run3``, inner slice row mirrored
     - clock tree (routing only as a dirty pass)
     - -0.157 placed, -0.969 after the tree
     - -0.214 placed, -216.8 after the tree
     - +0.050 after the tree (fast)
     - 28,709 estimate (about 24,000 over the inner slice row)
     - see record
     - 2,593,461 with macros, 58%

   * - ``run5``
     - frozen RTL, floorplan of ``run4``, scan chains in bands
     - final database, GDS and a whole sign-off run
     - -0.029 placed, -0.733 after the tree, -0.499 after global-route repair, -1.024 final (flow), -1.628 (sign-off)
     - -0.029 placed, -54.4 after the tree, -2.887 after global-route repair, -72.4 (sign-off)
     - +0.043 after the tree (fast); -0.009 at sign-off (fast, two scan inputs)
     - 10 estimate after placement, 0 at global route
     - 0 router violations after eight rounds; sign-off DRC not reported
     - 2,553,306 with macros, 57% final

   * - ``run6``
     - frozen RTL, placement of ``run5``; clock fanout split, scan-input hold isolation, SRAM antenna diodes, routed ECO
     - final database, GDS and a whole sign-off run
     - -0.029 placed, -0.069 after the tree, -0.141 after global-route repair, -1.746 extracted before the ECO, -0.871 final (flow), -0.861 (sign-off)
     - -0.029 placed, -0.207 after the tree, -1.365 after global-route repair, -87.659 before the ECO, -19.937 final (flow), -19.08 (sign-off)
     - +0.044 after the tree (fast); met at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC see record
     - 2,567,429 with macros, 58% final
   * - ``run7``
     - frozen RTL with the synthesis hook that keeps the RTL's registers (99,987 cells, 9,584 flops); rule-placed ECO buffers and register clock leaves, two routed ECO rounds (the second run again with a new leaf for four late port registers), all by ``make``
     - final database, GDS, views and whole sign-off runs; SIGNOFF PASS
     - +0.038 placed, -0.071 after the tree, -0.505 after global-route repair, -0.632 extracted before the ECO, -0.031 after the first ECO round, +0.056 final (flow), +0.059 (sign-off)
     - 0.000 placed, -0.155 after the tree, -1.061 after global-route repair, -18.636 before the ECO, -0.031 after the first round, 0.000 final
     - +0.044 after the tree (fast); +0.031 final (flow), +0.028 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,560,714 with macros, 58% final
   * - ``run7`` B
     - as ``run7``; the B stepping (60 ps hold uncertainty, 0.8 ns transition) in four routed ECO rounds on its final database
     - final database, GDS, views and whole sign-off run; SIGNOFF PASS
     - +0.016 at the start (flow), -0.080 after round 1, +0.098 after rounds 2 to 4 (flow), +0.101 (sign-off)
     - 0.000 at the start, -0.080 after round 1, 0.000 after rounds 2 to 4
     - -0.048 at the start (flow, 60 ps), +0.030 final (flow), +0.020 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,589,598 with macros, 59% final

   * - ``run8``
     - frozen RTL; outline fixed at the freeze, fitted wire figures, clock root buffer, trunk repeaters and leaves built in the tree stage, routed ECOs without clock changes; ``make signoff`` in a clean clone at 12 threads, from an empty build folder
     - final database, GDS, views and whole sign-off runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release`` for A (the build folder was lost with its machine before B's release run ended)
     - +0.031 placed, +0.039 after the tree, -0.231 after global-route repair, -0.222 extracted before the ECO, -0.164 after the first ECO round, +0.104 final (flow), +0.105 (sign-off)
     - 0.000 placed, 0.000 after the tree, -1.145 after global-route repair, -1.230 before the ECO, -0.201 after the first round, 0.000 final
     - +0.049 after the tree (fast), +0.019 extracted before the ECO, +0.031 final (flow), +0.028 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,583,151 with macros, 59% final
   * - ``run8`` B
     - as ``run8``; the B stepping (60 ps hold uncertainty, 0.8 ns transition) in four routed ECO rounds on its final database
     - final database, GDS, views and whole sign-off run; SIGNOFF PASS; the ``--release`` verdict not taken
     - +0.104 at the start (flow), +0.130 after round 1, +0.161 after rounds 2 to 4 (flow), +0.167 (sign-off)
     - 0.000 at every round
     - +0.011 at the start (flow, 60 ps), +0.031 final (flow), +0.028 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,606,147 with macros, 59% final
   * - ``run9``
     - as ``run8`` (commit ``83cf005``, no stage input changed); ``make signoff`` and ``make release`` in a clean clone at 12 threads, from an empty build folder; the release run of 1.0
     - final database, GDS, views, whole sign-off runs and release runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - every figure as ``run8``: -0.222 extracted before the ECO, -0.164 after the first round, +0.104 final (flow), +0.105 (sign-off)
     - as ``run8``
     - as ``run8``: +0.019 before the ECO, +0.031 final (flow), +0.028 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,583,151 with macros, 59% final
   * - ``run9`` B
     - as ``run8`` B
     - final database, GDS, views, whole sign-off run and release run; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - every figure as ``run8`` B: +0.161 after rounds 2 to 4 (flow), +0.167 (sign-off)
     - 0.000 at every round
     - as ``run8`` B: +0.031 final (flow), +0.028 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,606,147 with macros, 59% final

Records
-------

.. toctree::

   run0
   run1
   run2
   run3
   run4
   run5
   run6
   run7
   run7_b
   run8
   run9
   mutants
