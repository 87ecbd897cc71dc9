run3: frame-unit fix placed, first clock trees, the inner row as a wall
======================================================================

This run took the RTL with the frame units' compensation fix (old slot octets and first-octet flags registered from stage 5) through placement and the clock tree stage, with ``make place`` and ``make cts`` in ``build/run3`` at eight threads.
It decided three things: the placement timing goal of the trial netlist is met, the tree builder's output needs balancing by clock-gate group, and the inner row of codeword-buffer slices must turn its pins to the core before routing.

Synthesis counted 102,940 cells (9,547 flops) of 1,426,617 um2, and the floorplan came out at 2,667.36 x 1,666.98 um of core, 47.92% utilization and 1.600:1, as in ``run2``.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
     - hold (ns)
     - cell area (um2, with macros)
   * - global placement (timing-driven)
     - -1.672 / -278.4
     - not judged
     -
   * - repair
     - -0.060 / -0.060
     - not judged
     - 2,455,588, 55%
   * - detailed placement
     - -0.067 / -0.087
     - -0.708 (ideal clocks, no repair)
     - 2,455,588, 55%
   * - clock tree, setup and hold repair
     - -1.560 / -1.853
     - +0.043 (fast)
     - 2,589,926, 58%

Placement
---------

After detailed placement two endpoints fail, both in the frame units' FCS term path (``u_mgmt/u_fcs/term_q[13]``, -0.067 ns), so the goal of no worse than -0.36 ns is met.
The read-answer path of ``run2`` (-0.585 ns) is gone.

Congestion
----------

The congestion estimate (``make congestion``: global route, five rip-up rounds) ran with the routing settings of ``flow/route_layers.tcl``: Metal4 tracks at 0.42 um instead of the cell grid's 0.48 um, and adjustments of 0.3 on Metal2 and Metal3, 0.1 on Metal4 and 0.15 on Metal5.
On ``run2``'s placement, ten rip-up rounds had given 62,035 overflow with 0.35 / 0.3 / 0.15 / 0.15, 71,175 with the new adjustments on the old tracks, and 36,059 with the new tracks.
On this placement the estimate gave 38,935:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          762414        554130           72.68%             1 /  9 / 11382
   Metal3          935934        655216           70.01%             6 /  2 / 488
   Metal4         1130231        758573           67.12%             1 / 13 / 26193
   Metal5         1021429        342408           33.52%             8 /  2 / 872
   Total          3850008       2310327           60.01%            16 / 26 / 38935

.. image:: congestion_run3.png
   :width: 900

The map (``scripts/congestion_map.py`` on the estimate's report) shows where: 32,530 of the 37,183 overflow that the report lists lie in the band of the inner slice row, nearly all of it vertical.
The slices block Metal1 to Metal4, and the inner row faced south into the canyon, so the write, capture and correction flops of all nine slices sat in the canyon, and their routes to the core had to cross the inner row, through its 80 um gaps or over it, where no vertical layer exists.
The fix, in the floorplan after this run, mirrors the inner row so that its pins face north: its flops then lie north of it, and the canyon serves the outer row alone.
This database was not routed cleanly for that reason.

Clock tree
----------

``flow/10_cts.tcl`` builds the trees with leaves of eight sinks and root buffers 250 um apart (at 100 um the tree was 4.2 ns deep at the slow corner on ``run2``'s placement, at 250 um 3.3 ns, with the same spread).
The SRAM clock pins hang on a branch of their own from the clock port.

The tree builder balanced the clock gates' subtrees against the ungated tree coarsely: the mean late arrival of the 107 groups (106 gates and the ungated tree) spread from 2.789 to 3.616 ns, while each group spread by less than 0.2 ns.
Three rounds of buffers at each group's entry (333, then 3, then 3) brought the group means to 3.513 to 3.619 ns.
The SRAM branch then led the register tree by 1.444 ns late at the slow corner and 0.503 ns early at the fast corner, and one buffer ahead of the branch brought that to the figures below, read after repair from ``reports/cts_sram_branch.txt``:

::

   clock balance and lead buffers: 340
   register tree mean arrival: 3.582 ns late (slow), 1.652 ns early (fast)
   latest SRAM clock arrival: 2.222 ns late (slow), 1.182 ns early (fast)
   SRAM branch lead: 1.360 ns (slow), 0.470 ns (fast)

The lead cannot come down to 1.0 ns at the slow corner while it stays above 0.45 ns at the fast corner, since the branch's delay falls more from slow to fast than the register tree's.
SRAM input hold after repair: worst slack +0.133 ns at the slow corner and +0.047 ns at the fast corner, both on the address of the second bitmap (``u_mgmt/u_llid/g_macro[1].u_sram/u_macro``).
Repair before hold repair brought setup to -0.211 ns; hold repair (580 buffers, scan_en free so that the shift paths are repaired too) left hold at +0.043 ns.

The worst setup path after the tree (-1.560 ns) runs through 48 ``rebuffer`` cells in a row on the feedback of a counter in the search unit (``u_chien/pack_fill``), which setup repair on ideal clocks had left on a side path.
Chains of four or more such cells are now removed before the tree is built.

What was not done in this run
-----------------------------

Global and detailed routing of this database were started only as a dirty pass, with overflow allowed, to shake out the routing stages; the design is routed from the next floorplan.
