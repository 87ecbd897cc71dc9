run17: release 1.4
==================

This run is the release run of 1.4.
Its RTL is that of ``run16``: three receive-path defects of 1.3 mended (the descrambler's history at each codeword lock, blocks cut short by two idle cycles or more, and a management read overtaken by its own frame's commit), with the held read value's register taken from the frame's slot fields (commit ``cb25e46``).
Its flow is that of ``run16`` with ``sg13g2_buf_1`` kept out of the ``repair_design`` of A's routed rounds (commit ``0131c6e``), because in ``run16`` such a buffer, added on placement estimates, drove one routed net over the transition limit.
It is a new layout from an empty build folder, not an ECO on the databases of 1.3.

How the run went
----------------

One script in a clean clone of commit ``51ce733``, with its build folder empty at the start, on the machine of ``run16`` (15 cores, 47 GB), ran::

    make signoff BUILD=build/run17
    make release BUILD=build/run17
    make handoff BUILD=build/run17 THREADS=3 VIEWS_THREADS=3

``make signoff`` and ``make release`` ran at the 12 threads that the Makefile pins, and ``make handoff`` started 20 s after ``make release`` and ran beside it at three threads.
While revision B's rounds ran, and before ``make signoff`` began its sign-off runs, the clone was moved to commit ``8938587``, whose ``signoff/pending`` is empty, since A's final database then read +0.059 ns of setup and no pin over the transition limit.
From ``51ce733`` to ``8938587`` only ``signoff/pending`` changes.
No stage stopped or was started again, and no database was edited or touched by hand.
The picture was drawn in the same clone beside ``make release`` (``make picture BUILD=build/run17 PLACED=final PICTURE=runs/layout_final.png``, written outside the clone and copied).
Beside B's first round, a clean clone of ``8938587`` passed all eight CI steps at three threads in 1,038 s. During A's sign-off run the figures script of the integration notes ran on both final databases at two threads, outside ``make``, and ``make handoff`` ran it again later.

.. list-table:: Stage ends (database times, ``build/run17``)
   :header-rows: 1

   * - stage
     - ended
     - worst setup slack (ns)
   * - synthesis to ``06_pdn``
     - 03:41:47 (from 03:38:03)
     -
   * - ``07_gpl``, timing-driven
     - 04:02:22
     -
   * - ``08_repair`` and ``09_dpl``
     - 04:03:31
     - -0.266 (ideal clocks)
   * - ``10_cts``
     - 04:07:47
     - -0.097
   * - ``11_grt``
     - 04:12:52
     - -1.197 on the global route before its repair, -0.411 after
   * - ``12_drt`` with extraction
     - 04:40:22
     - -0.331 (extracted, as the first round read it)
   * - first routed ECO round (``13_eco``, ``14_final``)
     - 04:56:32
     - -0.083 (extracted)
   * - second round (``15_eco``, ``16_final``)
     - 05:12:39
     - +0.062
   * - third round (``17_eco``, ``18_final``)
     - 05:22:51
     - +0.059
   * - revision A's final database and GDS
     - 05:23:10
     -
   * - revision B, rounds 1 to 4
     - 05:39:35, 05:48:31, 05:57:00, 06:04:13
     - -0.014, +0.040, +0.064, +0.064 (60 ps hold uncertainty)
   * - revision B's final database and GDS
     - 06:06:18
     -
   * - ``make signoff`` (both sign-off runs and the own checks)
     - 06:49:15 (from 06:06:18)
     -
   * - ``make release``
     - 07:27:22 (from 06:49:16)
     -
   * - ``make handoff``
     - 07:11:38 (from 06:49:36)
     -

From an empty build folder to A's final database took 1 h 45 min, and to both final databases 2 h 28 min (``run16``: 2 h 2 min and 2 h 54 min, beside a CI run for part of the time; ``run14``: 1 h 36 min and 2 h 22 min).
Up to the routed database the RTL and the stages' scripts are those of ``run16``, and the slacks above and the tree stage's summary (2,190 tree cells, 126 groups, SRAM lead 1.508 / 0.566 ns on estimates) equal ``run16``'s; the databases themselves were not compared.

The routed rounds
-----------------

The three rounds placed buffers by rule and repaired without ``sg13g2_buf_1``::

    13_eco: 34 drivers over a limit, 74 slow drivers on 22 paths within 0.1 ns
    13_eco: 106 drivers: 71 buffers inserted, 35 buffers sized up
    15_eco: 1 drivers over a limit, 24 slow drivers on 7 paths within 0.1 ns
    15_eco: 25 drivers: 18 buffers inserted, 7 buffers sized up
    17_eco: 0 drivers over a limit, 2 slow drivers on 2 paths within 0.1 ns
    17_eco: 2 drivers: 2 buffers inserted, 0 buffers sized up

After the first round one path missed setup by 0.083 ns (``u_cwsync/cw_index0[2]`` to ``u_syndrome/u_gearbox/carry[2]``), against +0.017 ns in ``run16``, and the flow's report of that database listed one pin over the transition limit (``scan_en_buffer_32/A``, 1.30 ns) and two fanout misses on buffers of ``u_cwbuf`` (21 and 12 loads of 8, antenna diodes counted).
The second round's rule and repair closed all three, and after the third round the flow's final report (``reports/final_drv.txt``) lists no pin over the transition limit and one fanout figure, ``clk_tap_6/X`` at 9 of 8, which counts its antenna diodes; the sign-off, which leaves them out, reads 5.
No rebuffer chain was built in any round.

Sign-off
--------

``make signoff`` ran both whole sign-off runs with ``--record`` and the project's own checks, from 06:06:18 to 06:49:15, and gave SIGNOFF PASS for both levels::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dsrx_b: 30 passed; not applicable: rebuilt, levels, faults, record
    check-clock-tree: 2292 clock cells (sg13g2_buf_16 17 sg13g2_buf_2 1385 sg13g2_buf_4 655 sg13g2_buf_8 133 sg13g2_dlygate4sd1_1 28 sg13g2_dlygate4sd2_1 21 sg13g2_dlygate4sd3_1 53), limit 2500, and 0 dummy loads
    check-clock-tree: largest fanout 8 (clk_tap_20_net), antenna diodes aside (29 on clock nets)
    xcheck: PASS
    check-eco: added 1356, removed 0, resized or moved 374: 1730 touched, 1.39% (limit 4.0%)
    check-eco: hold buffers 308, 3841.1 um2, 0.216% of 1778453 um2 standard-cell area (limit 8.0%); 49 of them, 500.8 um2, added by the ECO
    scan-shift: 9590 scan flops, 9590 in traced chains
    make signoff: every step passed

The scan shift ran through 17 chains on both final databases: 16 on ``clk_core`` of 598 flops (chains 1, 4, 8, 11 and 14) or 599, and 11 on ``clk_ref``.
A's electrical check, which ``run16`` failed, passed 19 of 19 items, and two of them read in the sign-off's report::

    slew/func/slow_1p08V_125C: 0 pins over; worst u_align/u_cg_out/u_gate/SCE 1.174 ns (at most 1.2)
    fanout/func/slow_1p08V_125C: 0 pins over; worst clk_tap_6/X 5 (at most 8)

B's worst transition is 0.781 ns at ``u_syndrome/u_gearbox/place11657/A`` against its own 0.8 ns, below the 2% band of B's fourth round.
The worst hold at sign-off is a scan input at the fast corner in both levels: +0.019 ns in A (``u_chien/stage2_error[0]`` to the scan input of ``u_cwbuf/buf_blk1[36]``) and +0.022 ns in B, where the flow's report of A's final database read +0.031 ns.
The port registers lie within 0.478 ns (A) and 0.443 ns (B) of their mean clock arrival in ``func`` at the slow corner, against the 0.5 ns bar; the furthest in both is the last flop of scan chain 0 (``u_cwbuf/g_slice[2].u_slice/read_data[11]``, which drives ``scan_out[0]``), as in ``run16`` (0.473 ns in A).

The ``--record`` of ``make signoff`` wrote this run's figures into ``runs/signoff.csv``, and the verdict commit holds that file as the clone's ``git status`` showed it.

``make release`` ran both levels with ``--release`` from 06:49:16 to 07:27:22, beside ``make handoff``::

    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dsrx_b: 31 passed; not applicable: rebuilt, levels, faults
    make release: SIGNOFF PASS at both levels with the release bars

Both reports say ``release: true`` with nothing open and nothing left unrun, and the record check passed against the ``runs/signoff.csv`` that ``make signoff`` had written (19 of 19 items for A, 20 of 20 for B).
As in every release of over 10,000 cells, the DRC ran the kit's main rule set, with the note ``the kit's extra rules were not run``.

``make handoff`` passed for both revisions (06:49:36 to 07:11:38, ``make handoff: every step passed``).
The view checks compared 736 figures at each corner in each revision with none beyond the limit, ``check-lef-pins`` matched 376 pins with 479 rectangles in each, and ``make sram-lead`` read::

    A: slow corner, register mean 4.365 ns, latest SRAM 2.678 ns, lead 1.687 ns, worst SRAM input hold slack 0.606 ns
    A: fast corner, register mean 1.594 ns, latest SRAM 0.967 ns, lead 0.627 ns, worst SRAM input hold slack 0.246 ns
    B: slow corner, register mean 4.334 ns, latest SRAM 2.645 ns, lead 1.690 ns, worst SRAM input hold slack 0.602 ns
    B: fast corner, register mean 1.583 ns, latest SRAM 0.955 ns, lead 0.627 ns, worst SRAM input hold slack 0.231 ns

The figures script's lines in ``build/run17/handoff`` equal those of its earlier run outside ``make`` line for line, for both revisions at all three corners, and the integration notes take their tables from them.

Before and after
----------------

.. list-table:: Revision A and B against ``run14`` (1.3), sign-off figures unless named
   :header-rows: 1

   * - figure
     - ``run14`` (1.3)
     - ``run17`` (1.4)
   * - setup, A / B (slow)
     - +0.176 / +0.215 ns
     - +0.064 / +0.067 ns
   * - hold, A / B (fast)
     - +0.031 / +0.029 ns
     - +0.019 / +0.022 ns
   * - worst transition, A / B
     - 1.149 / 0.738 ns
     - 1.174 / 0.781 ns
   * - workload power, A (typical corner)
     - 117.437 mW
     - 117.472 mW
   * - clock, sequential, combinational and macro power, A
     - 15.634, 43.194, 45.365 and 13.244 mW
     - 15.893, 43.205, 45.119 and 13.254 mW
   * - workload power, B
     - 118.531 mW
     - 118.440 mW (clock 15.881 mW)
   * - clock cells of both trees, gates aside (``make check-clock-tree``)
     - 2,208 (107 gates)
     - 2,292 (109 gates)
   * - ``clk_core`` register insertion delay, A, slow / typical / fast, mean (figures script, no derate)
     - 4.099 / 2.542 / 1.654 ns
     - 4.157 / 2.582 / 1.678 ns
   * - sign-off ``clock_skew_ns`` and ``clock_slew_ps``, A
     - 0.799 ns / 106.1 ps
     - 0.768 ns / 112.8 ps
   * - port registers from their mean arrival, A ``func`` / ``shift``; B ``func`` / ``shift`` (slow)
     - 0.331 / 0.401 ns; 0.298 / 0.357 ns
     - 0.478 / 0.478 ns; 0.443 / 0.443 ns
   * - SRAM clock lead, A, slow / fast (``make sram-lead``)
     - 1.698 / 0.628 ns
     - 1.687 / 0.627 ns
   * - worst SRAM input hold slack, A, slow / fast
     - 0.613 / 0.262 ns
     - 0.606 / 0.246 ns
   * - hold buffers in B (``make check-eco``)
     - 249, 0.182% of the cell area
     - 308, 0.216%
   * - instances touched by B (``make check-eco``)
     - 1,685, 1.36%
     - 1,730, 1.39%
   * - cells after synthesis, logic cells, flops
     - 99,910, 92,268, 9,584
     - 100,452, 92,588, 9,590
   * - wire, A
     - 7.85 m
     - 7.89 m
   * - static IR drop, A, ``VDD`` / ``VSS``
     - 0.076% / 0.067%
     - 0.090% / 0.070%
   * - line and branch coverage
     - 99.0% / 98.8%
     - 99.0% / 98.6%
   * - bench latency, throughput
     - 106 cycles, 27.298
     - 106 cycles, 27.298
   * - empty build folder to A's final database, to both final databases
     - 1 h 36 min, 2 h 22 min
     - 1 h 45 min, 2 h 28 min
   * - ``make signoff``, ``make release``
     - 51 min, 46 min
     - 43 min, 38 min (beside ``make handoff``)

Setup fell by 0.11 ns from 1.3, on the solver, syndrome and FCS paths of the table below, and hold at the fast corner by 0.012 ns; both levels keep a positive margin.
The port register spread rose from 0.331 to 0.478 ns. Its furthest register is now the last flop of scan chain 0, clocked 0.478 ns after the mean; the record of ``run14`` does not name its furthest register, so the two were not compared register by register.


Power by group
--------------

.. list-table:: Power by unit and by clock kind, revision A (``make power-breakdown``, mW)
   :header-rows: 1

   * - group
     - ``run14`` (1.3)
     - ``run17`` (1.4)
   * - ``u_cwbuf``
     - 20.423
     - 20.639
   * - ``u_syndrome``
     - 20.041
     - 19.523
   * - ``u_mgmt``
     - 17.490
     - 17.716
   * - ``u_chien``
     - 15.104
     - 14.943
   * - ``u_align``
     - 7.133
     - 7.199
   * - the two solvers
     - 13.954
     - 14.037
   * - ``u_descram``, ``u_dec66``, ``u_cwsync``, ``u_los`` and the reset synchronizers
     - 5.648
     - 5.677
   * - top level (the clock trees' cells, the repair buffers and ties)
     - 17.643
     - 17.738
   * - clock: root and trunk
     - 1.012 (44 cells)
     - 1.054 (43 cells)
   * - clock: tree buffers
     - 3.720 (304)
     - 3.711 (297)
   * - clock: leaf buffers
     - 8.407 (1,598)
     - 8.419 (1,677)
   * - clock: group heads and trims
     - 1.477 (141 and 87)
     - 1.677 (141 and 99)
   * - clock: clock gates
     - 0.540 (107)
     - 0.549 (109)
   * - clock: SRAM branch and reference tree
     - 0.478 (30 and 4)
     - 0.484 (30 and 5)
   * - clock network
     - 15.634 (2,315 cells)
     - 15.893 (2,401 cells)

The breakdown's sums gave the sign-off's clock figure and total (``power-breakdown: PASS``).
Total power is within 0.04 mW of 1.3's, and the clock network rose by 0.26 mW with its 86 more cells.


Ten worst setup paths
---------------------

From the flow's report of A's final database (``reports/final_setup.txt``, slow corner, extracted, ``clk_core``). The sign-off's worst is +0.064 ns.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
   * - +0.059
     - ``g_solver[0].u_bm/window[311]``
     - ``g_solver[0].u_bm/delta[7]``
   * - +0.086
     - ``g_solver[0].u_bm/window[311]``
     - ``g_solver[0].u_bm/delta[4]``
   * - +0.115
     - ``u_dec66/lane_ctrl[2]``
     - ``u_mgmt/u_fcs/term_q[25]``
   * - +0.122
     - ``u_cwsync/cw_index0[1]``
     - ``u_syndrome/u_gearbox/chunk_data[65]``
   * - +0.144
     - ``u_syndrome/u_gearbox/chunk_first``
     - ``u_syndrome/syndrome[136]``
   * - +0.166
     - ``u_syndrome/u_gearbox/chunk_data[100]``
     - ``u_syndrome/syndrome[169]``
   * - +0.169
     - ``g_solver[0].u_bm/window[294]``
     - ``g_solver[0].u_bm/b_delta[6]``
   * - +0.169
     - ``u_dec66/lane_ctrl[2]``
     - ``u_mgmt/u_fcs/term_q[22]``
   * - +0.170
     - ``u_cwsync/cw_index0[2]``
     - ``u_syndrome/u_gearbox/chunk_data[118]``
   * - +0.171
     - ``u_cwsync/cw_valid``
     - ``u_syndrome/u_gearbox/u_carry_cg/u_gate/GATE`` (clock gating check)

The paths are those of ``run16`` within a few picoseconds: the first solver's discrepancy, the syndrome gearbox and its accumulators, and the FCS unit's term, none of them in ``u_mgmt``'s held read value.
Setup is 0.11 ns below ``run14``'s on the same kinds of paths.

Not checked
-----------

- The extra DRC rule sets and the density rules, as in every release.
- Which wires make B's clock root nets lighter than A's (integration notes, Clocks) was not traced.
- The spread of the ``mac_*`` and ``rx_*`` port registers alone, without the scan ports' registers, was not measured on the final databases.
- The routed rounds still split nets by a fanout that counts antenna diodes; in this run that left no pin over a limit, which a later layout may not repeat.
