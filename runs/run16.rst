run16: release run of the receive-path fixes
============================================

This run was to be the release run of 1.4.
Its RTL mends three receive-path defects of 1.3: the descrambler's history at each codeword lock, blocks cut short by two idle cycles or more, and a management read overtaken by its own frame's commit.
That RTL is the one of commit ``bb36ef0`` (record of ``run15``), with the held read value's register in ``u_mgmt`` taken from the frame's slot fields (commit ``cb25e46``).
The flow is that of ``run14`` with the routed rounds' setup repair run without rebuffering (commit ``11da540``).
It is a new layout from an empty build folder, not an ECO on the databases of 1.3.

Revision A timed clean at sign-off (setup +0.066 ns, hold +0.026 ns) but failed the transition limit on one net of ``u_cwbuf``'s write address, and revision B passed.
So 1.4 is not signed off, and ``make release`` and ``make handoff`` were not started.
Release 1.3 stays the signed-off design.

The held read value
-------------------

``run15`` and its probe ended on ``u_mgmt/op[1][7]`` to ``u_mgmt/held_value``, at -0.122 ns after three routed rounds.
That path went from the slot's op through the read launch (slot order and the bitmap grant) to the conflict terms and the 16-way register multiplexer.
In ``cb25e46`` the register that a frame both writes and addresses in another slot is found from ``address``, ``address_seq`` and the commit's register writes, all of them flops, and it is held at every such commit.
The stale flags of the return stages still decide which answer takes the held value, and an assertion checks that each stale read's register is the one held.
No flop was added: 9,590 flops, 9,579 of them on ``clk_core``.

On the unit's own synthesis and timing (``tests/unit/mgmt/timing.sh``, slow corner, no wires) the slack into ``held_value`` rose from 0.37 to 1.67 ns.
The management suite passed its 14 tests, with ``read_after_write_same_frame`` at 0 failed of 91,404 placements, and a new test of 55- to 60-octet frames (``short_read_after_write_same_frame``) reaches the earlier return stage's term.
A copy of the RTL with the held register fixed at index 0 failed both read-after-write tests on the assertion, and a copy of the bench with only 64-octet frames failed the new test on its count of earlier-stage reads; neither copy is kept.

The change made one of our own mutant proofs (``fcs_last`` on ``dsrx_mgmt``) run past its 1,200 s limit in CI, where it had taken 38 s.
Signal correspondence over two frames of induction (commit ``7f405b4``) proves it in 116 s, and both bad cases still fail (Mutant survivors: equivalence proofs).

How the run went
----------------

One script in a clean clone of commit ``cb25e46``, with its build folder empty at the start, on the machine of ``run15`` (15 cores, 47 GB), was to run::

    make signoff BUILD=build/run16
    make release BUILD=build/run16
    make handoff BUILD=build/run16 THREADS=3 VIEWS_THREADS=3

``make signoff`` ran at the 12 threads that the Makefile pins, from 22:36:57.
While revision B's rounds ran, and before ``make signoff`` began its sign-off runs, the clone was moved to commit ``eafc353``, whose ``signoff/pending`` is empty, since A's final database then read +0.062 ns of setup.
From ``cb25e46`` to ``eafc353`` only the documents, the management unit bench, the mutant proof script and ``signoff/pending`` change, and no stage of the flow or check of ``make signoff`` reads any of them but ``signoff/pending``.
Once A's sign-off run had printed its failed transition check, the script was stopped, so that ``make release`` and ``make handoff`` did not start. ``make signoff`` itself ran on to its end.
No stage stopped or was started again, and no database was edited or touched by hand.

.. list-table:: Stage ends (database times, ``build/run16``)
   :header-rows: 1

   * - stage
     - ended
     - worst setup slack (ns)
   * - synthesis to ``06_pdn``
     - 22:41:19
     -
   * - ``07_gpl``, timing-driven
     - 23:03:50
     -
   * - ``08_repair`` and ``09_dpl``
     - 23:05:07
     - -0.266 (ideal clocks)
   * - ``10_cts``
     - 23:09:22
     - -0.097
   * - ``11_grt``
     - 23:15:13
     - -1.197 on the global route before its repair, -0.411 after
   * - ``12_drt`` with extraction
     - 23:44:20
     - -0.331 (extracted, as the first round read it)
   * - first routed ECO round (``13_eco``, ``14_final``)
     - 00:03:07
     - +0.017 (extracted)
   * - second round (``15_eco``, ``16_final``)
     - 00:22:28
     - +0.062
   * - third round (``17_eco``, ``18_final``)
     - 00:36:59
     - +0.062
   * - revision A's final database and GDS
     - 00:39:12
     -
   * - revision B, rounds 1 to 4
     - 00:57:12, 01:07:03, 01:20:43, 01:28:26
     - -0.010, +0.064, +0.065, +0.065 (60 ps hold uncertainty)
   * - revision B's final database and GDS
     - 01:30:30
     -
   * - ``make signoff`` (both sign-off runs and the own checks)
     - 02:18 (from 01:30:30)
     -

From an empty build folder to A's final database took 2 h 2 min, and to both final databases 2 h 54 min, beside a CI run at three threads for part of the time (``run14``: 1 h 36 min and 2 h 22 min).
The second routed round took 19 minutes, against 9 in ``run14``, most of it in setup repair without rebuffering.

The tree stage built 2,190 tree cells with 126 groups::

    10_cts: 126 groups, 114 trimmed (99 cells added), means 3.647 to 3.957 ns at the slow corner
    10_cts: register mean 4.619 / 1.756 ns, latest SRAM 3.111 / 1.190 ns, lead 1.508 / 0.566 ns (late slow / early fast), SRAM input hold 0.146 ns
    cts_typ_edges: 9699 clock pins, slowest 0.120 ns at the typical corner, 0 drivers over 0.133 ns

The routed rounds placed buffers by rule and repaired setup without building any chain::

    13_eco: 106 drivers: 71 buffers inserted, 35 buffers sized up
    13_eco: 0 rebuffer chains of four or more, 0 cells, left in place
    15_eco: 10 drivers: 6 buffers inserted, 4 buffers sized up
    17_eco: 3 drivers: 2 buffers inserted, 1 buffers sized up

Sign-off
--------

``make signoff`` gave::

    SIGNOFF FAIL dsrx (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dsrx_b: 30 passed; not applicable: rebuilt, levels, faults, record
    check-clock-tree: 2292 clock cells (sg13g2_buf_16 17 sg13g2_buf_2 1385 sg13g2_buf_4 655 sg13g2_buf_8 133 sg13g2_dlygate4sd1_1 28 sg13g2_dlygate4sd2_1 21 sg13g2_dlygate4sd3_1 53), limit 2500, and 0 dummy loads
    check-eco: added 1379, removed 0, resized or moved 371: 1750 touched, 1.41% (limit 4.0%)
    check-eco: hold buffers 307, 3824.8 um2, 0.215% of 1778034 um2 standard-cell area (limit 8.0%); 47 of them, 477.2 um2, added by the ECO
    scan-shift: 9590 scan flops, 9590 in traced chains
    make signoff: failed: signoff

Every other check of ``make signoff`` passed: the floorplan check, the clock tree check, the scan shift through 17 chains (16 of 598 or 599 flops on ``clk_core``, 11 on ``clk_ref``), the four-state check and revision B's checks.
A's one failed check::

    FAIL  electrical   17 of 19 items passed, 479 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst fanout32877/A 1.457 ns (at most 1.2), ANTENNA_251/A 1.457 ns (at most 1.2)
            fail slew/shift/slow_1p08V_125C: 10 pins over; worst fanout32877/A 1.457 ns (at most 1.2), ANTENNA_251/A 1.457 ns (at most 1.2)

.. list-table:: Sign-off figures of ``run16`` against ``run14`` (1.3)
   :header-rows: 1

   * - figure
     - ``run14``
     - ``run16``
   * - setup, A / B (slow)
     - +0.176 / +0.215 ns
     - +0.066 / +0.070 ns
   * - hold, A / B (fast)
     - +0.031 / +0.029 ns
     - +0.026 / +0.021 ns
   * - workload power, A / B (typical)
     - 117.4 / 118.5 mW
     - 117.4 / 118.4 mW
   * - wire, A
     - 7.85 m
     - 7.89 m
   * - standard-cell area, B
     - 1,768,283 um2
     - 1,778,034 um2
   * - clock cells, gates aside
     - 2,208
     - 2,292
   * - instances touched by B, hold buffers
     - 1.36%, 0.182%
     - 1.41%, 0.215%
   * - scan flops
     - 9,584
     - 9,590
   * - bench latency, throughput
     - 106 cycles, 27.298
     - 106 cycles, 27.298

The ``--record`` of ``make signoff`` wrote the figures of this run into the clone's ``runs/signoff.csv``. They are not committed, because the record is the reference of a signed-off release.

The transition miss
-------------------

The ten pins over the limit are the loads of one net, ``net32870``: the D pin of ``u_cwbuf/g_slice[1].u_slice/write_address_q[4]``, the buffer ``fanout32876`` that feeds the same bit of slices 0 and 5, the buffer ``fanout32877``, whose own net holds only six more antenna diodes, and six antenna diodes.
Its driver ``fanout32888`` is a ``sg13g2_buf_1`` beside the first load, and the net runs about 350 um west and 260 um north from it.
The flow's own final report (``reports/final_drv.txt``) shows the same ten pins, with 1.46 ns at ``fanout32877/A``.

The routed rounds made it so:

* The second round's ``repair_design`` split the bit's loads with three ``sg13g2_buf_1`` cells, ``fanout32876`` to ``fanout32878``, on placement estimates (they are not in the first round's log, and their numbers follow the second round's rule buffers).
  After that round's reroute and antenna repair, ``fanout32878`` drove the far loads and six antenna diodes, nine pins in all, and its net read 1.39 ns at ``fanout32877/A`` on the extraction of the round's final database.
* At the start of the third round the rule of ``flow/eco_fixes.tcl`` found that net over the limit and sized ``fanout32878`` up to ``sg13g2_buf_8`` (``17_eco: 1 drivers over a limit``).
* The resizer's ``repair_design`` then counted nine pins on that net, the antenna diodes among them, against the fanout limit of 8 (``RSZ-0035 Found 2 fanout violations``), and split it again with a new ``sg13g2_buf_1``, ``fanout32888``, placed beside the driver and driving all the far loads.
  On placement estimates the split net met the limit, and after the reroute and extraction it read 1.46 ns.

The sign-off counts antenna diodes as capacitance and not as fanout, so the fanout split was not needed there.
Revision B's rounds repaired the same net to its own 0.8 ns limit, and B passed.

We found this by reading the net in A's final database and by running the rule's driver search on the second round's final database with its extraction (a probe outside ``make``).
A probe of the third round with the rule's cells kept from the resizer until its repairs were done ended with the same ten pins, since the buffer that misses is the one that ``repair_design`` adds after the rule.
That change was not kept.

What the next release run needs
-------------------------------

From commit ``0131c6e`` the routed rounds of A keep ``sg13g2_buf_1`` out of their ``repair_design`` (``set_dont_use`` around it, in ``flow/13_eco.tcl`` and ``flow/eco_round.tcl``).
A probe of the third round with that change, on copies of this run's ``16_final`` database and its extraction at six threads, outside ``make``, ended with::

    worst slack max 0.062
    tns max 0.000
    worst slack min 0.031

and the flow's final report of that database listed no pin over the transition limit. Its fanout list still names ``fanout32888/X`` at 9 of 8, which counts the six antenna diodes, as the sign-off does not.
Only the third round was probed. A new release run from an empty build folder, with ``make release`` and ``make handoff``, has to show the change on all three rounds; it takes about four hours.

Ten worst setup paths
---------------------

From the flow's report of A's final database (``reports/final_setup.txt``, slow corner, extracted, ``clk_core``). The sign-off's worst is +0.066 ns.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
   * - +0.062
     - ``g_solver[0].u_bm/window[311]``
     - ``g_solver[0].u_bm/delta[7]``
   * - +0.088
     - ``g_solver[0].u_bm/window[311]``
     - ``g_solver[0].u_bm/delta[4]``
   * - +0.112
     - ``u_cwsync/cw_index0[1]``
     - ``u_syndrome/u_gearbox/chunk_data[65]``
   * - +0.116
     - ``u_dec66/lane_ctrl[2]``
     - ``u_mgmt/u_fcs/term_q[25]``
   * - +0.128
     - ``u_cwsync/cw_index0[2]``
     - ``u_syndrome/u_gearbox/chunk_data[118]``
   * - +0.130
     - ``u_syndrome/u_gearbox/chunk_data[76]``
     - ``u_syndrome/syndrome[86]``
   * - +0.137
     - ``u_cwsync/cw_index0[2]``
     - ``u_syndrome/u_gearbox/chunk_data[95]``
   * - +0.144
     - ``u_syndrome/u_gearbox/chunk_first``
     - ``u_syndrome/syndrome[136]``
   * - +0.162
     - ``g_solver[0].u_bm/window[294]``
     - ``g_solver[0].u_bm/b_delta[6]``
   * - +0.169
     - ``u_dec66/lane_ctrl[2]``
     - ``u_mgmt/u_fcs/term_q[22]``

No path of ``u_mgmt``'s held read value is among them.
Setup is 0.11 ns worse than in ``run14`` on the same kinds of paths: the first solver's discrepancy, the syndrome gearbox and its accumulators, and the FCS unit's term.

Not checked
-----------

- ``make release`` and ``make handoff`` did not run, so there are no release verdicts, hand-off views, ``make sram-lead`` figures or power breakdown of this RTL.
- The layout picture of this run was not drawn, and the README keeps that of ``run14``.
- The extra DRC rule sets and the density rules, as in every release.
- The probes ran on copies of this run's databases outside ``make``, and their scripts are not in the repository.
