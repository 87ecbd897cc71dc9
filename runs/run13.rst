run13: release 1.2 rebuilt on the closed review findings
========================================================

This run rebuilds release 1.2 on commit ``30596d6``, whose tree stage closes what findings C1 to C3 of the clock tree review had left open, and whose routed ECO rounds read the extraction again wherever the rule sizes a buffer with no insertion before it.
The RTL, constraints and every other stage are those of release 1.2 (``ccf332b``).
It ran ``make signoff BUILD=build/run13`` and then ``make release BUILD=build/run13`` in a clean clone, with its build folder empty at the start, at the 12 threads that the Makefile pins, and ``make handoff BUILD=build/run13 THREADS=3 VIEWS_THREADS=3`` in the same clone once both final databases existed.

What changed
------------

The tree stage now times its tree at the typical corner, where the sign-off judges clock pin slew, in a session of its own with only the typical libraries (``flow/cts_typ_edges.tcl``).
Each driver whose register or gate clock pins read over 0.133 ns there is sized up one step, for up to three rounds, and a driver that cannot be sized stops the stage.
The 0.133 ns is 150 ps over 1.13, the largest ratio of slew on the sign-off's typical extraction of ``run12``'s final database to the stage's estimate, among the 4,514 clock pins estimated over 0.08 ns (the median ratio is 1.00).

The SRAM lead loop now also goes on until every path from a register to an SRAM input holds by 0.065 ns at both corners, with the derate and revision B's 60 ps of uncertainty, and adds a cell before the SRAM root only while that slack is over 0.215 ns.

A clock gate whose registers would need more than 64 leaves is copied, and its registers are split by place between the copies.

The routed ECO's rule sizes small buffers after its insertions, and in ``run12``'s third round it sized one with nothing inserted, after which ``repair_design`` stopped with ``EST-0104``.
Release 1.2 mended the third round alone.
The rule itself now reads the extraction again over fresh placement estimates whenever it sized a buffer and inserted none, in every round of A and B, and the third round's own fix is gone.

The tree stage
--------------

On the placement of ``run12`` the stage's new steps change nothing::

    cts_typ_edges: 9691 clock pins, slowest 0.128 ns at the typical corner, 0 drivers over 0.133 ns
    10_cts: register mean 3.648 / 1.380 ns, latest SRAM 3.119 / 1.193 ns, lead 0.529 / 0.188 ns (late slow / early fast), SRAM input hold -0.465 ns
    10_cts: register mean 4.375 / 1.662 ns, latest SRAM 3.111 / 1.190 ns, lead 1.263 / 0.472 ns (late slow / early fast), SRAM input hold 0.059 ns
    10_cts: register mean 4.407 / 1.676 ns, latest SRAM 3.111 / 1.190 ns, lead 1.296 / 0.486 ns (late slow / early fast), SRAM input hold 0.072 ns
    10_cts: register mean 4.535 / 1.724 ns, latest SRAM 3.111 / 1.190 ns, lead 1.424 / 0.534 ns (late slow / early fast), SRAM input hold 0.121 ns
    10_cts: register mean 4.663 / 1.773 ns, latest SRAM 3.111 / 1.190 ns, lead 1.552 / 0.583 ns (late slow / early fast), SRAM input hold 0.169 ns

The mean lead at the fast corner still decides the lead cells, since the hold slack passes 0.065 ns after the second of the four.
The largest gated group, ``u_align``'s 463 score registers, fits in 58 leaves, so no gate is copied.

Three probes show the new steps act.
Each ran a copy of the stage, changed in one line and kept outside the repository, on ``run12``'s placed database at 2 or 4 threads:

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - result
   * - typical pass sizes
     - the slow-corner sizing rounds left out
     - the typical pass read 0.146 ns on one driver, sized it up, and then read 0.129 ns with no driver over 0.133 ns
   * - typical pass stops
     - target 0.125 ns
     - the stage stopped with ``clock driver clk_tree_1853 (sg13g2_buf_16) is over 0.125 ns at the typical corner and cannot be sized up``
   * - gate copy
     - leaf limit 56 in place of 64
     - ``u_align/u_cg_score/u_gate`` copied, groups of 232 and 231 registers, 108 gates, largest fanout 8, and ``make check-clock-tree`` passed on the stage's database (2,209 clock cells)

Same databases
--------------

Every stage's database and the synthesis netlist are byte for byte those of ``run12``, compared with ``cmp`` against ``run12``'s build folder. The final GDS files of both revisions differ from ``run12``'s only in the dates of their library and structure headers, and are the same once those are blanked (a short script kept outside the repository):

.. list-table::
   :header-rows: 1

   * - product
     - against ``run12``
   * - synthesis netlist (``1_2_yosys.v``)
     - the same
   * - ``01_floorplan`` to ``18_final`` and ``final.odb`` of A
     - the same, 19 databases
   * - ``b/1_eco`` to ``b/4_final`` and ``b/final.odb``
     - the same, 9 databases
   * - ``final.gds`` of A and of B
     - the same but for the dates that each structure's header records, 336 in each file


So the flow figures, the routed rounds and the stage times of ``run12``'s record hold for this run, and the rounds' logs show the same rule counts (``13_eco: 94 drivers: 62 buffers inserted, 32 buffers sized up``, and 0 inserted with 1 sized up in the third round, which now reads the extraction again inside the rule).

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for both levels (21:50, 3 h 14 min from the start, beside CI and three probes of the tree stage at 3 and 4 threads)::

    SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dsrx_b: 30 passed; not applicable: rebuilt, levels, faults, record

and its own checks all passed with ``run12``'s figures::

    check-clock-tree: 2208 clock cells (sg13g2_buf_16 21 sg13g2_buf_2 1319 sg13g2_buf_4 688 sg13g2_buf_8 95 sg13g2_dlygate4sd1_1 31 sg13g2_dlygate4sd2_1 30 sg13g2_dlygate4sd3_1 24), limit 2500, and 0 dummy loads
    check-eco: added 1295, removed 0, resized or moved 390: 1685 touched, 1.36% (limit 4.0%)
    check-eco: hold buffers 249, 3222.4 um2, 0.182% of 1768283 um2 standard-cell area (limit 8.0%); 18 of them, 212.3 um2, added by the ECO
    scan-shift: 9584 scan flops, 9584 in traced chains

Its ``--record`` wrote ``runs/signoff.csv`` byte for byte as ``run12``'s run had written it, so the file is unchanged.
``make handoff`` ran from 20:58 to 21:24 and passed for both revisions.
``make release`` then ran both levels with ``--release`` and ended at 22:34 with ``make release: SIGNOFF PASS at both levels with the release bars``::

    SIGNOFF PASS dsrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dsrx_b: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 keeps its commit ``ccf332b``, since the design and every figure are unchanged, and ``30596d6`` builds it as well.
CI passed on ``b76803a``, which changes only documents over ``30596d6``, in 846 s at 3 threads beside this run's routing.
