run11: release 1.1
==================

This run is the release run of 1.1: ``make signoff BUILD=build/run11`` and then ``make release BUILD=build/run11`` in a clean clone of commit ``9543118`` beside the working copy, with its build folder in ``build/run11`` and empty at the start, at the 12 threads that the Makefile pins, followed by ``make handoff BUILD=build/run11 THREADS=3 VIEWS_THREADS=3`` in the same clone once both final databases existed and the sign-off runs had begun.

How the run went
----------------

The run was started six times.
The first three ran in one clone and build folder, each from a clean checkout of the newer commit (``git pull`` with no local change), and ``make`` reran each stage whose inputs had changed.
The last three ran in a second clone in the same way.

1. At 03:39 from an empty build folder at commit ``4472893``. It was stopped at global routing when ``run10``'s sign-off found that the tree's nets shared their cells' names (``runs/run10.rst``). The fix is commit ``7f01c35``.
2. At 04:15 from the tree stage at ``7f01c35``. A's final database was built, and revision B's first round was running when we stopped it, because A's routed clock leaves put 42 register clock pins over 150 ps at the typical corner (below). The fix is commit ``1a12dc8``.
3. At 05:34 from the tree stage at ``1a12dc8``. The machine was replaced during the tree stage, and its build folder was lost.
4. At 05:42 by the new machine's clock, from an empty build folder in a new clean clone of ``9543118``, whose flow inputs are those of ``1a12dc8``. Synthesis and the stages up to the tree gave the figures that the tree stage had given on ``run9``'s placement (groups 3.637 to 3.959 ns, lead 1.505 / 0.566 ns), and ``make signoff`` stopped at 06:15 in the global-route stage, where the router failed during ``repair_design`` (below). ``make release`` stopped at the same place. The fix is commit ``ecb30aa``.
5. At 07:11 from the global-route stage at ``ecb30aa``. A's final database came out at -0.061 ns of setup on one endpoint (below), and we stopped the run in revision B's first round. The fix is commit ``87ae074``, a third routed ECO round. When we started again from it, ``make`` rebuilt the floorplan stages, whose stamps did not change, and then began global placement again, which GNU make's ``--trace`` gave as "due to: unknown reasons". We stopped it within a minute, before any later database was written. Commit ``e427827`` keeps a database that is newer than its stamp.
6. At 08:29 at ``e427827``, from the extraction of the second round's final database, with ``make signoff``, ``make release`` and ``make handoff`` as above and no hand step.

Only the sixth start is the release run. Its stages up to the second routed ECO round are those that the fourth and fifth starts built from the same inputs, and every figure of this record outside the next three sections comes from it.

The router's stop at global route
---------------------------------

In the fourth start, ``repair_design`` ran on the global route's parasitics, which makes it reroute each net it changes at once, with the new buffers still where it put them::

    [ERROR GRT-0183] Net u_syndrome/u_gearbox/net32623: heap underflow during 3D maze routing.

The net ran from a wire buffer that repair had put in the canyon between the two SRAM rows (1182.2, 211.7 um) to a buffer north of the outer row (1161.6, 419.6 um), on either side of ``u_cwbuf/g_slice[6]``.
The stock flow's order (repair outside an incremental route) stopped on the same net, since repair reroutes on its own.
With ``repair_design`` on placement estimates and no legalisation before the design was timed on the global route, ``repair_timing`` then stopped on a pin it could not reach (``DRT-0073`` on ``u_cwbuf/g_entry[3].u_entry_cg/wire32624/A``).
The stage now runs ``repair_design`` on placement estimates and legalises its buffers before timing on the global route.
On the tree stage of the fourth start it then ended at -0.304 ns worst and -1.988 ns total setup and +0.023 ns hold (``run8`` at this stage: -0.231, -1.145 and +0.033 ns).

The second round's miss
-----------------------

In the fifth start the first routed ECO round ended at -0.297 ns worst and -0.716 ns total setup on its extraction (``run9``: -0.164 and -0.201 ns), and the second round, at +0.103 ns on its estimates, came out at -0.061 ns on one endpoint::

    u_cwsync/cw_index0[1]$_DFF_PN0_ -> u_syndrome/u_gearbox/chunk_data[127]$_DFF_P_   -0.061 (slow corner, flow's extraction)

The path runs from one select register through an eight-stage fanout tree into the gearbox, launched at 4.359 ns and captured at 4.000 ns.
The flow had two routed rounds, so a third round (``17_eco``, ``18_final``) now repeats the second on its extraction, and the final database and revision B start from it.

The second start's routed leaves
--------------------------------

With the nets named apart, the flow's extraction read the tree's wires, and the first routed ECO round reported::

    13_eco: 1656 register clock pins over 0.16 ns at the slow corner, worst 0.335 ns at u_cwbuf/g_entry[0].entry[88]$_DFF_P_/CLK

At the typical corner, on the nominal extraction of A's final database, 42 register clock pins read over 150 ps, the worst 0.200 ns, all on leaves of registers spread wide.
The worst leaf, ``clk_leaf_625``, a ``sg13g2_buf_4`` with seven registers 353 um across, carried 0.155 pF of routed wire, 2.6 times what its half perimeter gives.
The tree stage had sized every net's wire at 1.3 times its half perimeter, which held for most upper nets but not for leaves of registers spread wide.
The tree stage now halves a leaf wider than 150 um while its group has leaf places left, and sizes a leaf's wire at 2.5 times its half perimeter.
On ``run9``'s placement no leaf is then wider than 200 um, and the worst register clock pin reads 0.105 ns at the typical corner on placement estimates (0.130 ns before).

Stage ends
----------

.. list-table:: Stage ends (database times, ``build/run11``)
   :header-rows: 1

   * - stage
     - start
     - ended
   * - synthesis to ``06_pdn``
     - fourth (from 05:42)
     - 05:46
   * - ``07_gpl``, timing-driven
     - fourth
     - 06:08
   * - ``08_repair`` and ``09_dpl``
     - fourth
     - 06:09
   * - ``10_cts``
     - fourth
     - 06:13
   * - ``11_grt``
     - fifth (from 07:11)
     - 07:16
   * - ``12_drt`` with extraction
     - fifth
     - 07:41
   * - first routed ECO round (``13_eco``, ``14_final``)
     - fifth
     - 07:50
   * - second round (``15_eco``, ``16_final``)
     - fifth
     - 08:02
   * - third round (``17_eco``, ``18_final``)
     - sixth (from 08:29)
     - 08:35
   * - revision A's final database and GDS
     - sixth
     - 08:37
   * - revision B, four rounds, final database and GDS
     - sixth
     - 09:19
   * - ``make signoff``: both sign-off runs and the project's own checks
     - sixth
     - 10:04
   * - ``make release``
     - sixth
     - 10:43

Counted stage by stage over the starts, the stages took about 1 h 31 min from an empty build folder to A's final database and 2 h 13 min to both final databases (``run9``: 2 h 21 min to both, with two routed rounds).

The tree stage
--------------

The stage built the tree of the plan (Clock tree) on the placement, which equals ``run9``'s::

    10_cts: 106 clock gate groups
    10_cts: 1971 ungated registers in 18 groups
    10_cts: 124 group heads on 16 taps through 24 buffers, 31 H-tree buffers
    10_cts: 2098 tree cells: sg13g2_buf_16 19 sg13g2_buf_2 1311 sg13g2_buf_4 666 sg13g2_buf_8 102
    10_cts: 125 groups, 110 trimmed (96 cells added), means 3.637 to 3.959 ns at the slow corner
    10_cts: register mean 4.616 / 1.756 ns, latest SRAM 3.111 / 1.190 ns, lead 1.505 / 0.566 ns (late slow / early fast)
    10_cts: largest clock fanout 8 (clk_tap_3_net)
    10_cts: clk_core port registers 338, mean clock arrival 4.588 ns, furthest +0.203 ns (status_live[2]$_DFF_PN0_)

After setup and hold repair the stage ended at -0.116 ns worst setup and +0.051 ns hold on placement estimates.
On the routed and extracted ``12_drt`` database, our own look at the typical corner (not a project check) read the worst register clock pin at 0.110 ns and the worst gate clock pin at 0.118 ns.

Routing and the routed ECO
--------------------------

.. list-table:: Flow figures of A after each stage, slow corner in ``func`` (ns)
   :header-rows: 1

   * - stage
     - worst setup
     - total setup
     - hold (fast)
   * - ``11_grt``, after repair (global-route estimate)
     - -0.304
     - -1.988
     - +0.023
   * - ``12_drt``, extracted (start of the first round)
     - -0.230
     - -1.884
     - -0.006
   * - ``14_final``, extracted
     - -0.297
     - -0.716
     - +0.031
   * - ``16_final``, extracted
     - -0.061
     - -0.061
     - +0.031
   * - ``18_final``, extracted (A's final database)
     - +0.103
     - 0.000
     - +0.030

The three rounds changed 244, 34 and 11 cells. The 2,303 clock cells and gates of the final database have the same names, masters and places as on the routed database before the ECO, and since the tree stage 23 of them moved by a few micrometres in the global-route stage's legalisation and none changed its master (our own comparison of the three databases, not a project check).
Revision B's four rounds each ended at +0.087 ns of setup on the flow's extraction, with hold at +0.021, +0.031, +0.031 and +0.031 ns under B's 60 ps uncertainty.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for both levels::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dsrx_b: 30 passed; not applicable: rebuilt, levels, faults, record

and its own checks all passed::

    check-clock-tree: 2197 clock cells (sg13g2_buf_16 19 sg13g2_buf_2 1312 sg13g2_buf_4 668 sg13g2_buf_8 102 sg13g2_dlygate4sd1_1 16 sg13g2_dlygate4sd2_1 37 sg13g2_dlygate4sd3_1 43), limit 2500, and 0 dummy loads
    check-clock-tree: largest fanout 8 (clk_tap_3_net), antenna diodes aside (35 on clock nets)
    scan-shift: 9584 scan flops, 9584 in traced chains
    xcheck: PASS
    check-eco: added 1372, removed 0, resized or moved 360: 1732 touched, 1.39% (limit 4.0%)
    check-eco: hold buffers 294, 3775.8 um2, 0.212% of 1779939 um2 standard-cell area (limit 8.0%); 44 of them, 509.8 um2, added by the ECO
    check-eco: macros and flops moved, resized or removed: 0 of 9701

with ``make check-floorplan PLACED=final`` and the scan shift through B's chains as well.
Its ``--record`` rewrote ``runs/signoff.csv`` with this run's figures, which the clone's copy gives and this commit holds.

``make release`` then ran ``signoff run --release`` for both levels, one after the other at 12 jobs, from 10:04 to 10:43, and ended with ``make release: SIGNOFF PASS at both levels with the release bars``::

    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dsrx_b: 31 passed; not applicable: rebuilt, levels, faults

Before and after
----------------

.. list-table:: Revision A and B against ``run9`` (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - ``run9`` (1.0)
     - ``run11`` (1.1)
   * - workload power, A (typical corner)
     - 160.657 mW
     - 119.382 mW
   * - clock power, A (``clock_power_mw``)
     - 56.725 mW
     - 16.180 mW
   * - sequential, combinational and macro power, A
     - 44.905, 45.781 and 13.246 mW
     - 44.290, 45.666 and 13.245 mW
   * - workload power, B
     - 161.9 mW
     - 120.625 mW (clock 16.207 mW)
   * - clock cells of both trees, gates aside (``make check-clock-tree``)
     - 5,499
     - 2,197 (96 of them trims, 3 lead cells)
   * - ``clk_core`` register insertion delay, A, slow / typical / fast, mean (figures script, no derate)
     - 3.366 / 2.135 / 1.437 ns
     - 4.113 / 2.551 / 1.659 ns
   * - ``clk_core`` register arrivals, A, slow / typical / fast, range
     - 3.015 to 3.852 / 1.898 to 2.393 / 1.276 to 1.588 ns
     - 3.824 to 4.741 / 2.375 to 2.955 / 1.540 to 1.931 ns
   * - the same, spread (the skew over all register clock pins)
     - 0.837 / 0.495 / 0.312 ns
     - 0.917 / 0.580 / 0.391 ns
   * - sign-off ``clock_skew_ns`` and ``clock_slew_ps``, A
     - not recorded / 93.6 ps
     - 0.910 ns / 109.6 ps
   * - port registers from their mean arrival, A ``func`` / ``shift``; B ``func`` / ``shift`` (slow)
     - 0.313 / 0.375 ns; 0.317 / 0.372 ns
     - 0.423 / 0.459 ns; 0.467 / 0.481 ns
   * - SRAM clock lead, A, slow / fast (``make sram-lead``)
     - 1.488 / 0.577 ns
     - 1.656 / 0.611 ns
   * - worst SRAM input hold slack, A, slow / fast
     - 0.695 / 0.295 ns
     - 0.602 / 0.231 ns
   * - setup, A / B (slow)
     - +0.105 / +0.167 ns
     - +0.107 / +0.091 ns
   * - hold, A / B (fast)
     - +0.028 / +0.028 ns
     - +0.024 / +0.027 ns
   * - worst transition, A (1.2 ns) / B (0.8 ns)
     - 1.169 ns / under 0.8 ns
     - 1.193 / 0.747 ns
   * - hold buffers in B (``make check-eco``)
     - 347, 0.216% of the cell area
     - 294, 0.212%
   * - instances touched by B (``make check-eco``)
     - 1,768, 1.38%
     - 1,732, 1.39%
   * - cell area, A / B
     - 1,879,110 / 1,902,100 um2
     - 1,757,237 / 1,779,939 um2
   * - wire, A
     - 8.01 m
     - 7.81 m
   * - static IR drop, A, ``VDD`` / ``VSS``
     - 0.083% / 0.074%
     - 0.060% / 0.063%
   * - excepted endpoints (15 exceptions)
     - 2,612
     - 2,634

The register insertion delay grew by about 0.75 ns at the slow corner, as the plan expected, because the register tree waits behind the SRAM branch, and the SRAM lead now comes from lead cells rather than from a deep tree.
The spread over all register clock pins grew slightly, since the trims aim each group's mean and leave the spread inside a group.
The port registers are further from their mean than in 1.0, and B's 0.467 ns in ``func`` leaves 33 ps to the 0.5 ns bar.
The 22 more excepted endpoints were traced later to 11 antenna diodes on the core reset tree, each counted twice (plan, Constraints).

Power by clock kind
-------------------

.. list-table:: Clock network power by kind, revision A (``make power-breakdown``, mW)
   :header-rows: 1

   * - kind
     - ``run9`` cells
     - ``run9``
     - ``run11`` cells
     - ``run11``
   * - root and trunk
     - 178
     - 7.119
     - 43
     - 1.024
   * - tree buffers
     - 1,561
     - 18.575
     - 299
     - 3.790
   * - leaf buffers
     - 735
     - 15.670
     - 1,582
     - 8.733
   * - group heads
     - none
     - none
     - 142
     - 1.068
   * - trims
     - none
     - none
     - 96
     - 0.538
   * - dummy loads
     - 882
     - 1.841
     - 0
     - 0.000
   * - balance chains
     - 3,000
     - 12.167
     - 0
     - 0.000
   * - clock gates
     - 106
     - 0.630
     - 106
     - 0.540
   * - SRAM branch
     - 22
     - 0.707
     - 30
     - 0.475
   * - reference clock tree
     - 3
     - 0.017
     - 5
     - 0.012
   * - clock network
     - 6,487
     - 56.725
     - 2,303
     - 16.180

The 16.2 mW lies below the plan's estimate of 20 to 25 mW, because most leaves are ``sg13g2_buf_2`` and their internal energy is small: 5.8 mW of the clock network is internal and 10.4 mW is switching, mostly the wires and clock pins of the leaves.
The register clock pins' own internal energy stays in the sequential figure, which barely moved (44.9 to 44.3 mW).
By unit, only the top level changed much (51.1 to 18.3 mW), since the tree's cells stand there.

Ten worst setup paths
---------------------

From the flow's report of A's final database (``reports/final_setup.txt``, slow corner, extracted, ten endpoints of ``clk_core``), which the sign-off's worst of +0.107 ns matches within 4 ps:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - unit
   * - +0.103
     - ``u_dec66/lane_ctrl[1]``
     - ``u_mgmt/u_fcs/term_q[10]``
     - ``u_dec66`` to ``u_mgmt``
   * - +0.114
     - ``g_solver[0].u_bm/lambda[118]``
     - ``g_solver[0].u_bm/delta[4]``
     - ``g_solver[0].u_bm``
   * - +0.119
     - ``u_syndrome/u_gearbox/chunk_data[86]``
     - ``u_syndrome/syndrome[153]``
     - ``u_syndrome``
   * - +0.129
     - ``g_solver[0].u_bm/lambda[118]``
     - ``g_solver[0].u_bm/delta[2]``
     - ``g_solver[0].u_bm``
   * - +0.133
     - ``u_syndrome/u_gearbox/chunk_data[100]``
     - ``u_syndrome/syndrome[163]``
     - ``u_syndrome``
   * - +0.138
     - ``u_dec66/lane_data[6]``
     - ``u_mgmt/u_fcs/term_q[29]``
     - ``u_dec66`` to ``u_mgmt``
   * - +0.148
     - ``g_solver[0].u_bm/lambda[118]``
     - ``g_solver[0].u_bm/delta[6]``
     - ``g_solver[0].u_bm``
   * - +0.152
     - ``u_syndrome/u_gearbox/chunk_data[86]``
     - ``u_syndrome/syndrome[114]``
     - ``u_syndrome``
   * - +0.153
     - ``u_syndrome/u_gearbox/chunk_data[48]``
     - ``u_syndrome/syndrome[16]``
     - ``u_syndrome``
   * - +0.161
     - ``u_mgmt/u_frame/frame_block[1]``
     - ``u_mgmt/u_fcs/term_q[7]``
     - ``u_mgmt``

The second round's miss, ``u_cwsync/cw_index0[1]`` to the gearbox's ``chunk_data`` and ``carry`` registers, no longer shows among them.

Hand-off
--------

``make handoff BUILD=build/run11 THREADS=3 VIEWS_THREADS=3`` started at 09:20, once both final databases existed and ``make signoff`` had begun its first sign-off run, and passed for both revisions at 10:04 (``make handoff: every step passed``, logs in ``build/run11/handoff``, not committed).
The view checks compared 736 figures at each of the slow, typical and fast corners in each revision with none beyond the limit, and ``check-lef-pins`` matched 376 LEF pins with 479 rectangles against 479 GDS pin shapes in each revision.
The SRAM clock lead of A is 1.656 ns at the slow corner and 0.611 ns at the fast one, with its worst SRAM input hold slack at 0.602 and 0.231 ns.
The SRAM clock lead of B is 1.653 ns at the slow corner and 0.612 ns at the fast one, with its worst SRAM input hold slack at 0.591 and 0.216 ns.
The integration notes now give the run's insertion delays and the other figures of its figure logs.

What went wrong in the build folder
-----------------------------------

At 08:55, while revision B's rounds ran, we ran ``make picture`` from the working copy with ``BUILD`` set to the clone's build folder by its absolute path.
The stamps hold each input's path as well as its content, so the floorplan stages' stamps changed, ``make`` rebuilt stages ``01`` to ``06`` and began global placement, and we stopped it at 09:10, before it wrote a database.
To put the stamps back, we then ran ``make BUILD=build/run11 build/run11/07_gpl.odb`` in the clone, which rebuilt stages ``01`` to ``07`` at 12 threads with the original stamps (09:10 to 09:31).
``make handoff``, which had started at 09:20 while that ran, also rebuilt ``07_gpl`` at its three threads and wrote it at 09:41.
No stage after ``07_gpl`` was rebuilt (each was newer than its unchanged stamp), and no sign-off check or own check reads ``07_gpl.odb``, so the figures above do not depend on it.
The picture of the final database was then drawn by hand with the two commands of ``make picture``, outside the clone.
Note that ``07_gpl.odb`` in the build folder is no longer the database that the later stages were built from, and that ``make check-floorplan PLACED=final`` in ``make signoff`` read the ``01_floorplan.odb`` rebuilt at 09:10 from the same inputs. The final databases and GDS of A and B were not rebuilt, and the stage-end table above gives the times at which the stages that they come from ended.

Not checked
-----------

- The extra DRC rule sets and the density rules, as in 1.0.
- The release run was not one uninterrupted run from an empty folder, as told above.
- CI ran on ``9543118`` beside the fourth start (8 of 8 steps, 922 s at three threads) and on the release commit ``168015d`` beside ``make release`` (8 of 8 steps, 846 s at three threads).
