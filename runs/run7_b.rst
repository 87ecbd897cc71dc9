run7, revision B: the hold and transition ECO on the signed-off final database
==============================================================================

This run took ``run7``'s signed-off final database through the B stepping by ``make eco-b BUILD=build/run7 THREADS=14`` (rounds run one at a time as ``make build/run7/b/<n>_final.odb``), in ``build/run7/b``.
Revision B raises the hold uncertainty from 40 to 60 ps and lowers the transition limit from 1.2 to 0.8 ns, with macros, flops and the clock tree in place.
Two attempts of the first round stopped before any repair, so their scripts were fixed and the round run again: a held flop cannot take a buffer before it (``ODB-1211``), and ``replace_cell`` between buffer insertions stops the next insertion on extracted nets (``EST-0104``).
A first round that ran through repair without freeing the test inputs was stopped in detailed routing, since the scan enable tree had stayed at 1.18 ns.

Start
-----

On the flow's extraction of A's final database, under the B constraints, the first round read:

::

    b_eco_1: routed, extracted, B constraints
    worst slack max 0.016
    worst slack min -0.048
    u_syndrome/u_syndrome_cg/u_gate/SCE     0.80    1.18   -0.38 (VIOLATED)

3,263 pins were over 0.8 ns at the slow corner (``reports/1_eco_drv_before.txt``), most between 0.8 and 1.02 ns, since A repaired against 1.2 ns with a 15% margin.
They include the clock port's own net (1.11 ns at the port and 1.15 ns at ``clkbuf_0_clk_core``, 1.26 mm away), which A's 1.2 ns limit allowed.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - rule buffers
     - resizer: resized, buffers
     - hold buffers
     - cells changed
     - nets rerouted
     - after fill and extraction
   * - 1 (``eco/b_eco.tcl``)
     - 572, and ``sg13g2_buf_16`` at the clock port
     - 475, 803 (1,226 slew, 10 fanout, 13 load misses at a 15% margin)
     - 70, and 56 scan inputs isolated
     - 1,965
     - 2,421
     - setup -0.080 ns, hold +0.029 ns, 60 pins over 0.8 ns (worst 1.71 ns)
   * - 2 (``eco/b_eco.tcl``)
     - 14
     - 55, 98
     - 2
     - 169
     - 229
     - setup +0.098 ns, hold +0.016 ns, 19 pins over (worst 1.17 ns)
   * - 3 (``eco/b_eco.tcl``)
     - 1
     - 12, 5
     - 1, and 2 scan inputs isolated
     - 21
     - 35
     - setup +0.098 ns, hold +0.030 ns, worst pin 0.7996 ns, one SRAM output 0.4 fF over its load limit
   * - 4 (``eco/b_touch_up.tcl``)
     - 7 (3 nets within 5% of 0.8 ns, 4 SRAM outputs within 5% of 0.064 pF)
     - none
     - 2
     - 9
     - 9
     - setup +0.098 ns, hold +0.030 ns, worst pin 0.75 ns, no load miss

Slacks in the table are the flow's, both corners loaded, with hold at the fast corner and 60 ps of uncertainty.

Round 1's setup miss after extraction was a hold buffer (``u_chien/hold34461``, 0.63 ns) that the hold repair put at the output of ``u_chien/stage1_odd[93]``, ahead of a search path that the placement estimate gave 0.1 ns of slack; round 2 repaired it on the extracted wires.
The 60 pins over the limit after round 1 lay on nets that the round had changed and routed longer than its estimate (up to 1.71 ns at ``write_address_q[2]`` of three slices).
Round 2 left 19 pins on three nets, two of them split by the resizer's fanout repair, which counts antenna diodes as loads; the sign-off leaves diodes out of fanout.
After round 3 the flow's violator report was empty, but ``report_check_types`` read the output ``B_DOUT[10]`` of slice 0 at 0.06444 pF against 0.064 pF and a pin at 0.7996 ns, so the touch-up round buffers what lies within 5% of either limit.
