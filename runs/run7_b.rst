run7, revision B: the hold and transition ECO on the signed-off final database
==============================================================================

This run took ``run7``'s signed-off final database through the B stepping by ``make`` at fourteen threads in ``build/run7/b``, one round at a time (``make BUILD=build/run7 THREADS=14 build/run7/b/<n>_final.odb``), then ``make eco-b`` for the final database and GDS.
Revision B raises the hold uncertainty from 40 to 60 ps and lowers the transition limit from 1.2 to 0.8 ns, with macros, flops and the clock tree in place.
Four attempts of the first round stopped before any repair, and the script was fixed after each: a held cell cannot take a buffer before its input (``ODB-1211``), ``insert_buffer`` appends a number to the net name that it is given, the clock port's buffer must go in between two placement estimates, and ``replace_cell`` between buffer insertions stops the next insertion on extracted nets (``EST-0104``).
A fifth attempt, which repaired with the test inputs held constant, was stopped in detailed routing, since the scan enable tree had stayed at 1.18 ns.
The first ``make`` call found the databases of ``01_floorplan`` to ``06_pdn`` older than their stamps, ran those six stages again from unchanged inputs and started ``07_gpl``, which was stopped before it wrote anything; the later databases were not changed, and their stamps and files were touched in stage order so that ``make`` would not run them again.

Start
-----

On the flow's extraction of A's final database, under the B constraints, the first round read:

::

    b_eco_1: routed, extracted, B constraints
    worst slack max 0.016
    worst slack min -0.048
    u_syndrome/u_syndrome_cg/u_gate/SCE     0.80    1.18   -0.38 (VIOLATED)

3,263 pins were over 0.8 ns at the slow corner (``reports/1_eco_drv_before.txt``).
A timing run of our own on A's final database with the sign-off's extraction, before the round, read 3,222 such pins with a median of 0.87 ns and none over 1.17 ns, since A repaired against 1.2 ns with a 15% margin, and hold at 60 ps met by +0.008 ns at the fast corner.
The pins over include the clock port's own net (1.11 ns at the port and 1.15 ns at ``clkbuf_0_clk_core``, 1.26 mm away), which A's 1.2 ns limit allowed.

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

Sign-off
--------

``make signoff-b BUILD=build/run7 THREADS=14`` ran the whole sign-off of ``signoff/dsrx_b.toml`` on the fourth round's filled database (``b/final.odb``, ``b/final.gds``) and then the project's own checks:

::

    PASS  frozen       7 of 7 items passed, 850 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  electrical   19 of 19 items passed, 732 s
    PASS  slack        42 of 42 items passed, 740 s
    SIGNOFF PASS dsrx_b: 30 passed; not applicable: rebuilt, levels, faults, record
    check-eco: added 1702, removed 0, resized or moved 526: 2228 touched, 1.77% (limit 4.0%)
    check-eco: hold buffers 1843, 23781.3 um2, 1.261% of 1885552 um2 standard-cell area (limit 8.0%); 133 of them, 1645.7 um2, added by the ECO
    check-eco: macros and flops moved, resized or removed: 0 of 9701
    check_floorplan: PASS
    scan-shift: PASS
    revision B: every step passed

``runs/signoff.csv`` was recorded by that run (the ``dsrx_b`` rows).

.. list-table::
   :header-rows: 1

   * - figure
     - A (sign-off)
     - B (sign-off)
   * - setup, worst (ns)
     - +0.059
     - +0.101
   * - hold, worst (ns)
     - +0.028 at 40 ps
     - +0.020 at 60 ps (``shift``, fast); +0.028 in ``func``
   * - worst transition (ns)
     - limit 1.2, met
     - 0.747 against 0.8
   * - clock latency, slow (ns)
     - 4.101
     - 3.568
   * - clock skew, port skew (ns)
     - 0.875, 0.546
     - 0.894, 0.519
   * - clock slew at registers (ps)
     - 100.7
     - 101.3
   * - cell area (um2)
     - 1,856,808
     - 1,885,552
   * - wire (m), vias
     - 7.98, 839,968
     - 8.04, 853,106
   * - power (mW), IR drop
     - 151.9, 0.153%
     - 153.3, 0.153%

The clock latency fell by 0.53 ns because the port buffer gives the tree's first cells a sharp edge in place of the 1.1 ns one.
The sign-off counts 1,636 cells added, 526 resized and 92 moved, where ``make check-eco`` counts 1,702 added and 526 resized or moved; the two were not reconciled cell by cell.
The 4% goal of ``signoff/dsrx_b.toml`` read 1.767%.

The SRAM branch's lead over the register tree was measured on both final databases with the sign-off's extraction, one corner to a session (``all_registers`` clock pins, mean of the registers against the latest SRAM pin): 1.238 ns slow and 0.429 ns fast in A, 1.277 ns and 0.439 ns in B.
The fast lead is below the planned 0.45 ns in both; the tree stage had read 0.494 ns on placement estimates.
SRAM input hold passes the sign-off's slack check at every corner in both revisions.

``make check-eco ECO_EDIT=tests/cases/check_eco_moved_flop.tcl``, which moves one flop of B's database by a row in memory, failed as it should (``check-eco: FAIL, macros and flops``).
Revision B's hand-off views were written by ``make views-b`` (each corner in a session of its own).
What was not run: the DRC's extra rule sets and density (as for A), and a comparison of B's hand-off views with flat timing.
