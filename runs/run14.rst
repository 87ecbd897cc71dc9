run14: release 1.3
==================

This run is the release run of 1.3.
Release 1.3 has the design of 1.2 and the flow of commit ``30596d6`` (``run13``), whose tree stage closes the clock tree review's findings C1 to C3 and whose routed ECO rule reads the extraction again whenever it sizes a buffer with no insertion.
The release runs of 1.1 (``run11``) and 1.2 (``run12``) were each started again from a changed stage, so this run builds every stage and both sign-offs in one go from a clean checkout.

How the run went
----------------

One script in a clean clone of commit ``6b1946a``, with its build folder empty at the start, on a new machine of the same kind (15 cores, 47 GB)::

    make signoff BUILD=build/run14
    make release BUILD=build/run14
    make handoff BUILD=build/run14 THREADS=3 VIEWS_THREADS=3

``make signoff`` and ``make release`` ran at the 12 threads that the Makefile pins.
``make handoff`` started when ``make signoff`` had ended and ran beside ``make release`` at three threads.
The script started at 02:18:06 and ended at 05:58:24, when ``make handoff`` passed. The second start of ``make release`` ended at 06:24:54.
No stage stopped or was started again, and no database was edited or touched by hand. Only ``make release`` was started twice (Sign-off).
The picture was drawn after the run in the same clone (``make picture BUILD=build/run14 PLACED=final PICTURE=runs/layout_final.png``), and it is byte for byte the picture of ``run12``.

.. list-table:: Stage ends (database times, ``build/run14``)
   :header-rows: 1

   * - stage
     - ended
   * - synthesis to ``06_pdn``
     - 02:21:30
   * - ``07_gpl``, timing-driven
     - 02:42:56
   * - ``08_repair`` and ``09_dpl``
     - 02:44:16
   * - ``10_cts``
     - 02:48:37
   * - ``11_grt``
     - 02:54:33
   * - ``12_drt`` with extraction
     - 03:20:53
   * - first routed ECO round (``13_eco``, ``14_final``)
     - 03:31:38
   * - second round (``15_eco``, ``16_final``)
     - 03:40:35
   * - third round (``17_eco``, ``18_final``)
     - 03:51:21
   * - revision A's final database and GDS
     - 03:53:42
   * - revision B, four rounds
     - 04:37:22
   * - revision B's final database and GDS
     - 04:39:58
   * - ``make signoff`` (both sign-off runs and the own checks)
     - 05:31:06
   * - ``make release``
     - 06:24:54 (second start, from 05:39:03)
   * - ``make handoff``
     - 05:58:24 (from 05:31:07)

From an empty build folder to A's final database took 1 h 36 min, and to both final databases 2 h 22 min (``run9``: 2 h 21 min with two routed rounds).

Same figures as 1.2
-------------------

The tree stage, the routed rounds and the sign-off printed the figures of ``run12`` and ``run13`` line for line, among them::

    10_cts: 125 groups, 100 trimmed (87 cells added), means 3.564 to 3.878 ns at the slow corner
    10_cts: register mean 4.663 / 1.773 ns, latest SRAM 3.111 / 1.190 ns, lead 1.552 / 0.583 ns (late slow / early fast), SRAM input hold 0.169 ns
    cts_typ_edges: 9691 clock pins, slowest 0.128 ns at the typical corner, 0 drivers over 0.133 ns
    13_eco: 94 drivers: 62 buffers inserted, 32 buffers sized up
    15_eco: 17 drivers: 10 buffers inserted, 7 buffers sized up
    17_eco: 1 drivers: 0 buffers inserted, 1 buffers sized up

The databases of ``run12`` and ``run13`` were lost with their machine, so this run was compared with them by its logs and figures only, and not byte for byte.

Sign-off
--------

``make signoff`` ran both whole sign-off runs with ``--record`` and the project's own checks, from 04:40 to 05:31:06, and gave SIGNOFF PASS for both levels::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dsrx_b: 30 passed; not applicable: rebuilt, levels, faults, record
    check-clock-tree: 2208 clock cells (sg13g2_buf_16 21 sg13g2_buf_2 1319 sg13g2_buf_4 688 sg13g2_buf_8 95 sg13g2_dlygate4sd1_1 31 sg13g2_dlygate4sd2_1 30 sg13g2_dlygate4sd3_1 24), limit 2500, and 0 dummy loads
    check-clock-tree: largest fanout 8 (clk_tap_0_net), antenna diodes aside (38 on clock nets)
    xcheck: PASS
    check-eco: added 1295, removed 0, resized or moved 390: 1685 touched, 1.36% (limit 4.0%)
    check-eco: hold buffers 249, 3222.4 um2, 0.182% of 1768283 um2 standard-cell area (limit 8.0%); 18 of them, 212.3 um2, added by the ECO
    scan-shift: 9584 scan flops, 9584 in traced chains
    make signoff: every step passed

Its ``--record`` left ``runs/signoff.csv`` as ``run12`` had written it (the clone's ``git status`` showed no change).

The script then started ``make handoff`` and ``make release`` side by side, and ``make release`` stopped at 05:31:07, before its first sign-off run began::

    rm: cannot remove 'build/run14/gpl_mode.tcl.new': No such file or directory
    make: *** [Makefile:79: build/run14/gpl_mode.tcl] Error 1

Both makes rewrite the global placement mode file on every call, through a draft of one fixed name, and the two drafts met.
Two makes side by side on that recipe failed 40 times out of 40 afterwards, so the earlier releases ran ``make handoff`` beside the sign-off only because the two never started in the same second.
We started ``make release BUILD=build/run14`` again by hand at 05:39:03 in the same clone, on the untouched databases, and it ran both levels with ``--release`` and ended at 06:24:54::

    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dsrx_b: 31 passed; not applicable: rebuilt, levels, faults
    make release: SIGNOFF PASS at both levels with the release bars

Both reports say ``release: true`` with nothing open, and the record check passed against ``runs/signoff.csv`` (19 of 19 items for A).
As in every release of over 10,000 cells, the DRC ran the kit's main rule set, with the note ``the kit's extra rules were not run``.

Commit ``477d587`` drafts the file under a name with the shell's process number, and 120 makes in threes side by side then gave no error.
The file's content, and so the global placement's stamp, is unchanged.

``make handoff`` passed for both revisions (05:31:07 to 05:58:24, ``make handoff: every step passed``).
The view checks and ``check-lef-pins`` passed, and ``make sram-lead`` read the lead of A at 1.698 ns (slow) and 0.628 ns (fast), with its worst SRAM input hold slack at 0.613 and 0.262 ns.
The insertion delays of the figures script equal those of ``run12`` in the integration notes figure for figure.

Before and after
----------------

.. list-table:: Revision A and B against ``run9`` (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - ``run9`` (1.0)
     - ``run14`` (1.3)
   * - workload power, A (typical corner)
     - 160.657 mW
     - 117.437 mW
   * - clock, sequential, combinational and macro power, A
     - 56.725, 44.905, 45.781 and 13.246 mW
     - 15.634, 43.194, 45.365 and 13.244 mW
   * - workload power, B
     - 161.9 mW
     - 118.531 mW (clock 15.651 mW)
   * - clock cells of both trees, gates aside (``make check-clock-tree``)
     - 5,499
     - 2,208 (107 gates)
   * - ``clk_core`` register insertion delay, A, slow / typical / fast, mean (figures script, no derate)
     - 3.366 / 2.135 / 1.437 ns
     - 4.099 / 2.542 / 1.654 ns
   * - ``clk_core`` register arrivals, A, slow / typical / fast, range
     - 3.015 to 3.852 / 1.898 to 2.393 / 1.276 to 1.588 ns
     - 3.808 to 4.617 / 2.354 to 2.876 / 1.534 to 1.888 ns
   * - the same, spread (the skew over all register clock pins)
     - 0.837 / 0.495 / 0.312 ns
     - 0.809 / 0.522 / 0.354 ns
   * - sign-off ``clock_skew_ns`` and ``clock_slew_ps``, A
     - not recorded / 93.6 ps
     - 0.799 ns / 106.1 ps
   * - port registers from their mean arrival, A ``func`` / ``shift``; B ``func`` / ``shift`` (slow)
     - 0.313 / 0.375 ns; 0.317 / 0.372 ns
     - 0.331 / 0.401 ns; 0.298 / 0.357 ns
   * - SRAM clock lead, A, slow / fast (``make sram-lead``)
     - 1.488 / 0.577 ns
     - 1.698 / 0.628 ns
   * - worst SRAM input hold slack, A, slow / fast
     - 0.695 / 0.295 ns
     - 0.613 / 0.262 ns
   * - setup, A / B (slow)
     - +0.105 / +0.167 ns
     - +0.176 / +0.215 ns
   * - hold, A / B (fast)
     - +0.028 / +0.028 ns
     - +0.031 / +0.029 ns
   * - hold buffers in B (``make check-eco``)
     - 347, 0.216% of the cell area
     - 249, 0.182%
   * - instances touched by B (``make check-eco``)
     - 1,768, 1.38%
     - 1,685, 1.36%
   * - wire, A
     - 8.01 m
     - 7.85 m
   * - static IR drop, A (worst rail)
     - 0.083%
     - 0.076%
   * - empty build folder to A's final database, to both final databases
     - 1 h 28 min (two routed rounds), 2 h 21 min
     - 1 h 36 min (three routed rounds), 2 h 22 min
   * - ``make signoff``, ``make release``
     - 46 min, 38 min
     - 51 min, 46 min

Power by group
--------------

.. list-table:: Power by unit and by clock kind, revision A (``make power-breakdown``, mW)
   :header-rows: 1

   * - group
     - ``run9``
     - ``run14``
   * - ``u_cwbuf``
     - 23.531
     - 20.423
   * - ``u_syndrome``
     - 20.788
     - 20.041
   * - ``u_mgmt``
     - 20.947
     - 17.490
   * - ``u_chien``
     - 16.723
     - 15.104
   * - ``u_align``
     - 7.431
     - 7.133
   * - the two solvers
     - 14.340
     - 13.954
   * - ``u_descram``, ``u_dec66``, ``u_cwsync``, ``u_los`` and the reset synchronizers
     - 5.841
     - 5.648
   * - top level (the clock trees' cells, the repair buffers and ties)
     - 51.054
     - 17.643
   * - clock: root and trunk
     - 7.119 (178 cells)
     - 1.012 (44 cells)
   * - clock: tree buffers
     - 18.575 (1,561)
     - 3.720 (304)
   * - clock: leaf buffers
     - 15.670 (735)
     - 8.407 (1,598)
   * - clock: group heads and trims
     - none
     - 1.477 (141 and 87)
   * - clock: dummy loads and balance chains
     - 14.008 (882 and 3,000)
     - none
   * - clock: clock gates
     - 0.630 (106)
     - 0.540 (107)
   * - clock: SRAM branch and reference tree
     - 0.724 (22 and 3)
     - 0.478 (30 and 4)
   * - clock network
     - 56.725 (6,487 cells)
     - 15.634 (2,315 cells)

The figures equal those of ``run12`` to the last digit shown.
The clock network fell by 41.1 mW, most of it in the top level, where the tree's cells stand (51.1 to 17.6 mW).
``u_mgmt`` fell by 2.3 mW from ``run9`` to ``run11`` with the new placement and repair, and by 1.2 mW more with the configuration registers' gate (record of ``run12``).

Ten worst setup paths
---------------------

From the flow's report of A's final database (``reports/final_setup.txt``, slow corner, extracted, ``clk_core``), whose worst equals the sign-off's +0.176 ns.
They are the paths of ``run12``, since the database is the same.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - unit
   * - +0.176
     - ``u_syndrome/u_gearbox/chunk_data[57]``
     - ``u_syndrome/syndrome[42]``
     - ``u_syndrome``
   * - +0.182
     - ``g_solver[0].u_bm/window[281]``
     - ``g_solver[0].u_bm/delta[7]``
     - ``g_solver[0].u_bm``
   * - +0.190
     - ``u_syndrome/u_gearbox/chunk_data[99]``
     - ``u_syndrome/syndrome[213]``
     - ``u_syndrome``
   * - +0.196
     - ``u_cwsync/cw_index0[1]``
     - ``u_syndrome/u_gearbox/chunk_data[24]``
     - ``u_cwsync`` to ``u_syndrome``
   * - +0.198
     - ``u_syndrome/u_gearbox/chunk_data[16]``
     - ``u_syndrome/syndrome[235]``
     - ``u_syndrome``
   * - +0.200
     - ``u_syndrome/u_gearbox/chunk_data[68]``
     - ``u_syndrome/syndrome[177]``
     - ``u_syndrome``
   * - +0.201
     - ``g_solver[0].u_bm/window[312]``
     - ``g_solver[0].u_bm/delta[5]``
     - ``g_solver[0].u_bm``
   * - +0.205
     - ``g_solver[0].u_bm/window[281]``
     - ``g_solver[0].u_bm/delta[6]``
     - ``g_solver[0].u_bm``
   * - +0.206
     - ``g_solver[0].u_bm/window[286]``
     - ``g_solver[0].u_bm/delta[2]``
     - ``g_solver[0].u_bm``
   * - +0.234
     - ``u_syndrome/u_gearbox/chunk_data[74]``
     - ``u_syndrome/syndrome[50]``
     - ``u_syndrome``

Six of the ten end in the syndrome accumulators and four in the first solver's discrepancy, so the next gain in setup lies in the syndrome XOR trees and the solver's discrepancy sum.

Not checked
-----------

- The extra DRC rule sets and the density rules, as in every release.
- The databases were not compared byte for byte with those of ``run12`` or ``run13``, which are lost.
- ``make release`` was not one start. Its first start stopped before any check, as told above.
- CI was not run on ``6b1946a`` on this machine. A clean clone of ``477d587`` passed all eight steps in 981 s at three threads, beside this run's ``make release``.
