run4: inner row facing the core, and the scan order found wrong
================================================================

This run took the same RTL as ``run3`` with the inner slice row mirrored so that its pins face north, from the floorplan on, in ``build/run4`` at eight threads (``make place``, ``make congestion``, ``make cts``).
It decided that the mirrored row helps, and it found the cause of most of the remaining overflow: the scan chains ran in columns across the whole height.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
     - hold (ns)
     - cell area (um2, with macros)
   * - global placement (timing-driven)
     - -1.901 / -375.4
     - not judged
     -
   * - repair
     - -0.151 / -0.152
     - not judged
     - 2,452,318, 55%
   * - detailed placement
     - -0.157 / -0.214
     - -0.701 (ideal clocks, no repair)
     - 2,452,318, 55%
   * - clock tree, setup and hold repair
     - -0.969 / -216.8
     - +0.050 (fast)
     - 2,593,461, 58%

The floorplan check passes on the placed database (``make check-floorplan PLACED=09_dpl``): 47.92% at the floorplan, 2,667.36 x 1,666.98 um of core at 1.600:1, every macro with its pins towards its logic, 5,747 cells in the canyon, 17 chains of at most 596 flops.

Congestion
----------

The congestion estimate fell from 38,935 in ``run3`` to 28,709:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          762306        548835           72.00%             1 /  6 / 12042
   Metal3          935934        639034           68.28%             5 /  1 / 256
   Metal4         1130231        737382           65.24%             1 / 10 / 15929
   Metal5         1021356        323173           31.64%             8 /  2 / 482
   Total          3849827       2248424           58.40%            15 / 19 / 28709

.. image:: congestion_run4.png
   :width: 900

About 24,000 of it still lies over the inner row.
A count of the nets with pins both south and north of that row gave 3,360, of which 723 are nets of the scan-enable tree, and the tree's leaf nets ran north-south: ``scan_en_tree_64``, for one, joins nine pins at x = 2,514 to 2,516 um from y = 49 to 956 um.
The cause is in ``flow/scan_chains.tcl``: the snake order sorted by band and then by x, and since Tcl's ``lsort`` is stable the last sort is the main key, so the flops were ordered in columns and every chain net and scan-enable group spanned the height of the die.
The order is now by band and then by x within the band, and ``run5`` places the design with it.
The other crossing nets are the codeword buffer's own (entries, slices, read words) and cells of other units that the placer put in the canyon.

Clock tree
----------

No rebuffer chain of four or more was left by repair this time.
The balancing took the 107 groups' mean late arrivals from 3.076 to 3.798 ns to 3.661 to 3.761 ns with 298 buffers, and two buffers ahead of the SRAM branch set the lead:

::

   clock balance and lead buffers: 300
   register tree mean arrival: 3.720 ns late (slow), 1.726 ns early (fast)
   latest SRAM clock arrival: 2.468 ns late (slow), 1.233 ns early (fast)
   SRAM branch lead: 1.253 ns (slow), 0.493 ns (fast)

SRAM input hold after repair: worst slack +0.065 ns at the slow corner and +0.056 ns at the fast corner, on the address of the first bitmap.

Setup repair on the tree brought the worst slack from -1.366 to -0.272 ns (seven endpoints left).
Hold repair then found 954 endpoints, the worst on scan inputs (-0.526 ns at ``u_cwbuf/read_line[61]/SCD``), which the column order had joined to flops far away on other branches of the tree, and inserted 945 buffers.
One of them, a 1.04 ns delay cell, went on the output of ``u_chien/pack_word[2]`` ahead of its functional loads, and the search unit's paths through it now fail by up to 0.969 ns.
With the chains in bands, neighbours in a chain share their clock branch, and these hold repairs should not be needed.

Routing
-------

This database is routed only as a dirty pass (``FLOW_ALLOW_OVERFLOW=1``, global routing stopped after ten rip-up rounds, detailed routing after eight), run stage by stage outside make, since ``flow/scan_chains.tcl`` has changed since its global placement.
Its results are in the record of the first full pass.
