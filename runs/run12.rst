run12: release 1.2
==================

This run is the release run of 1.2, which adds the clock gate on the configuration registers of ``u_mgmt/u_regs`` and puts the derived routed ECO thresholds into the scripts.
It ran ``make signoff BUILD=build/run12`` and then ``make release BUILD=build/run12`` in a clean clone beside the working copy, with its build folder empty at the start, at the 12 threads that the Makefile pins, and ``make handoff BUILD=build/run12 THREADS=3 VIEWS_THREADS=3`` in the same clone once both final databases existed and the sign-off runs had begun.

How the run went
----------------

The run was started twice in one clone and build folder.

1. At 12:38 from an empty build folder at commit ``67b0bf8``. ``make signoff`` stopped at 13:54 in the third routed ECO round (below).
2. At 15:08 at commit ``ccf332b`` (``git pull`` with no local change), whose only flow change is that round's script. ``make`` began at ``17_eco`` and ran through both revisions, the sign-off and the release runs with no hand step.

A first clean clone at commit ``74daef0``, with the gate on the write enable alone, was stopped in global placement, because CI on that commit failed the sign-off's testbench (plan, Power). Nothing from it is used here.

The third round's stop
----------------------

The second routed ECO round ended at +0.176 ns on its extraction, and the third round's rule found one driver over a limit, a small buffer, which it sized up to ``sg13g2_buf_8`` with no buffer inserted before it.
The following ``repair_design`` then stopped::

    17_eco: 1 drivers: 0 buffers inserted, 1 buffers sized up
    [ERROR EST-0104] inconsistent parasitics state

The rule already sizes small buffers only after its insertions, because an insertion after ``replace_cell`` on extracted nets stopped the same way in ``run8``.
Here the round had nothing to insert, and the resizer's own repair then inserted on the extracted nets.
The third round now reads the extraction again over fresh placement estimates once the rule's buffers are in, and with that it changed 4 cells and ended at the second round's +0.176 ns.

The tree stage
--------------

The stage built the plan's tree (Clock tree) on the new placement, with one more gated group, the configuration registers, and 183 fewer ungated registers::

    10_cts: 107 clock gate groups
    10_cts: 1788 ungated registers in 17 groups
    10_cts: 2117 tree cells: sg13g2_buf_16 21 sg13g2_buf_2 1316 sg13g2_buf_4 685 sg13g2_buf_8 95
    10_cts: 125 groups, 100 trimmed (87 cells added), means 3.564 to 3.878 ns at the slow corner
    10_cts: register mean 4.663 / 1.773 ns, latest SRAM 3.111 / 1.190 ns, lead 1.552 / 0.583 ns (late slow / early fast)
    10_cts: largest clock fanout 8 (clk_tap_0_net)
    10_cts: clk_core port registers 338, mean clock arrival 4.692 ns, furthest -0.107 ns (u_los/valid_words[1]$_DFFE_PN0P_)

After setup and hold repair the stage ended at +0.063 ns worst setup and +0.050 ns hold on placement estimates (``run11``: -0.116 and +0.051 ns).
On A's final database, our own look at the typical corner on the nominal extraction (not a project check) read the slowest clock pin at 0.111 ns, on four gates of ``u_cwbuf`` and ``u_chien``.

Routing and the routed ECO
--------------------------

.. list-table:: Flow figures of A after each stage, slow corner in ``func`` (ns)
   :header-rows: 1

   * - stage
     - worst setup
     - total setup
     - hold (fast)
   * - ``11_grt``, after repair (global-route estimate)
     - -0.352
     - -1.263
     - +0.030
   * - ``12_drt``, extracted (start of the first round)
     - -0.463
     - -1.875
     - -0.003
   * - ``14_final``, extracted
     - -0.174
     - -0.498
     - +0.028
   * - ``16_final``, extracted
     - +0.176
     - 0.000
     - +0.032
   * - ``18_final``, extracted (A's final database)
     - +0.176
     - 0.000
     - +0.032

The three rounds changed 182, 28 and 4 cells.
The first round's rule buffered 94 drivers, 65 of them slow drivers on 19 paths within 0.1 ns, and no register clock pin read over the new 0.17 ns count (worst 0.169 ns at ``g_solver[0].u_bm/window[75]``).

From an empty build folder, A's final database took 1 h 12 min to the second round's end and about 8 min more for the third round, and both final databases about 2 h 0 min (``run11``: 1 h 31 min and 2 h 13 min, counted over its starts).

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for both levels (16:38)::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dsrx_b: 30 passed; not applicable: rebuilt, levels, faults, record

and its own checks all passed::

    check-clock-tree: 2208 clock cells (sg13g2_buf_16 21 sg13g2_buf_2 1319 sg13g2_buf_4 688 sg13g2_buf_8 95 sg13g2_dlygate4sd1_1 31 sg13g2_dlygate4sd2_1 30 sg13g2_dlygate4sd3_1 24), limit 2500, and 0 dummy loads
    check-clock-tree: largest fanout 8 (clk_tap_0_net), antenna diodes aside (38 on clock nets)
    xcheck: PASS
    check-eco: added 1295, removed 0, resized or moved 390: 1685 touched, 1.36% (limit 4.0%)
    check-eco: hold buffers 249, 3222.4 um2, 0.182% of 1768283 um2 standard-cell area (limit 8.0%); 18 of them, 212.3 um2, added by the ECO
    check-eco: macros and flops moved, resized or removed: 0 of 9702
    scan-shift: 9584 scan flops, 9584 in traced chains

Its ``--record`` rewrote ``runs/signoff.csv``, which this commit holds as the clone wrote it.
``make release`` then ran both levels with ``--release`` and ended at 17:14 with ``make release: SIGNOFF PASS at both levels with the release bars``::

    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dsrx_b: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` ran from 15:55 to 16:18 and passed for both revisions.

Before and after
----------------

.. list-table:: Revision A and B against ``run11`` (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - ``run11`` (1.1)
     - ``run12`` (1.2)
   * - workload power, A
     - 119.382 mW
     - 117.437 mW
   * - clock, sequential, combinational and macro power, A
     - 16.180, 44.290, 45.666 and 13.245 mW
     - 15.634, 43.194, 45.365 and 13.244 mW
   * - ``u_mgmt/u_regs`` and ``u_mgmt``, A (per-instance figures)
     - 1.440 and 18.664 mW
     - 0.383 and 17.490 mW
   * - workload power, B
     - 120.625 mW
     - 118.531 mW (clock 15.651 mW)
   * - clock cells, gates aside (``make check-clock-tree``)
     - 2,197
     - 2,208 (107 gates)
   * - ``clk_core`` mean arrival, A, slow / typical / fast
     - 4.095 / 2.551 / 1.676 ns
     - 4.083 / 2.542 / 1.669 ns
   * - sign-off ``clock_skew_ns`` and ``clock_slew_ps``, A
     - 0.910 ns / 109.6 ps
     - 0.799 ns / 106.1 ps
   * - port registers from their mean, A ``func`` / ``shift``; B ``func`` / ``shift`` (slow)
     - 0.423 / 0.459 ns; 0.467 / 0.481 ns
     - 0.331 / 0.401 ns; 0.298 / 0.357 ns
   * - SRAM clock lead, A and B, slow / fast (``make sram-lead``)
     - 1.656 / 0.611 ns; 1.653 / 0.612 ns
     - 1.698 / 0.628 ns; 1.674 / 0.621 ns
   * - setup, A / B (slow)
     - +0.107 / +0.091 ns
     - +0.176 / +0.215 ns
   * - hold, A / B (fast)
     - +0.024 / +0.027 ns
     - +0.031 / +0.029 ns
   * - worst transition, A (1.2 ns) / B (0.8 ns)
     - 1.193 / 0.747 ns
     - 1.149 / 0.738 ns
   * - hold buffers in B and instances touched (``make check-eco``)
     - 294, 0.212%; 1,732, 1.39%
     - 249, 0.182%; 1,685, 1.36%
   * - revision B's touch-up round
     - 2 cells at 5%
     - 0 cells at 2%
   * - static IR drop, A, ``VDD`` / ``VSS``
     - 0.060% / 0.063%
     - 0.076% / 0.067%
   * - excepted endpoints (15 exceptions)
     - 2,634
     - 2,624

The gate saved about 1.1 mW in ``u_mgmt`` and the tree's share of those registers, and the rest of the 1.9 mW comes from the new placement and tree.
The IR drop rose with lower power because of where the clock roots stand, and not with the total.
On ``VDD`` the worst node lies, in both runs, on the Metal1 rail west of the first strap beside the ``clk_core`` port.
In ``run12`` the register root (``sg13g2_buf_16``) stands one row lower and shares its rail with two lead cells, one of them the fourth lead cell that this run's tree added, so that rail carries 62.5 uW against 49.2 uW and reads 0.911 mV at worst against 0.722 mV.
On ``VSS`` the worst node is at ``clk_tap_0``, now a ``sg13g2_buf_16``, at the end of a rail whose last via stack stands west of an SRAM (0.806 against 0.750 mV).
The new clock gate lies far from both nodes.
These figures were read after the release from the sign-off's own inputs of its IR step (the per-instance power and the final database), without running that step again, and why the solver carries part of one rail's current through cell pins was not traced.

The 10 fewer excepted endpoints were traced after the release, one mode a session, as for ``run11`` (plan, Constraints).
``func`` keeps its 16.
In ``shift`` the core reset reaches 5 antenna diodes in place of 11 (placed by the repair at global routing in this run, and after detailed routing in ``run11``), and one new endpoint, the ``GATE`` pin of the configuration registers' clock gate, whose enable takes the reset.
Each endpoint counts for the max delay and the hold cut, so the change is (1 - 6) x 2 = -10.

Ten worst setup paths
---------------------

From the flow's report of A's final database (``reports/final_setup.txt``, slow corner, extracted), whose worst equals the sign-off's +0.176 ns:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
   * - +0.176
     - ``u_syndrome/u_gearbox/chunk_data[57]``
     - ``u_syndrome/syndrome[42]``
   * - +0.182
     - ``g_solver[0].u_bm/window[281]``
     - ``g_solver[0].u_bm/delta[7]``
   * - +0.190
     - ``u_syndrome/u_gearbox/chunk_data[99]``
     - ``u_syndrome/syndrome[213]``
   * - +0.196
     - ``u_cwsync/cw_index0[1]``
     - ``u_syndrome/u_gearbox/chunk_data[24]``
   * - +0.198
     - ``u_syndrome/u_gearbox/chunk_data[16]``
     - ``u_syndrome/syndrome[235]``
   * - +0.200
     - ``u_syndrome/u_gearbox/chunk_data[68]``
     - ``u_syndrome/syndrome[177]``
   * - +0.201
     - ``g_solver[0].u_bm/window[312]``
     - ``g_solver[0].u_bm/delta[5]``
   * - +0.205
     - ``g_solver[0].u_bm/window[281]``
     - ``g_solver[0].u_bm/delta[6]``
   * - +0.206
     - ``g_solver[0].u_bm/window[286]``
     - ``g_solver[0].u_bm/delta[2]``
   * - +0.234
     - ``u_syndrome/u_gearbox/chunk_data[74]``
     - ``u_syndrome/syndrome[50]``

Not checked
-----------

- The extra DRC rule sets and the density rules, as in 1.0 and 1.1.
- The release run was started twice, as told above, and was not one uninterrupted run.
- CI ran on ``74daef0`` (the sign-off's testbench failed, as told in the plan) and on ``67b0bf8`` (8 of 8 steps). It was not run again on ``ccf332b``, whose only change after ``67b0bf8`` outside the documents is the third ECO round, which CI does not reach.
- The picture was drawn from A's final database with the two commands of ``make picture``, outside the clone.
