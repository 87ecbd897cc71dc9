Runs
====

Each run is the flow from synthesis onwards on one commit of the RTL, in ``build/<run>`` (``make place BUILD=build/<run>``, then ``make cts``, ``route`` and ``final``), at the slow corner in ``func`` with 0.22 ns setup uncertainty and a 5% derate.
Slacks before the clock tree use ideal clocks and wires estimated from the placement.
Hold is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``run0``
     - P = 11, first frame units
     - global placement
     - -12.56
     - -1,914.7
     - not judged
     - 14.5% of tiles at 0.29
     - not routed
     - 1,380,829 (synthesis)
   * - ``run1``
     - P = 13, all units of the first full RTL
     - detailed placement
     - -0.380
     - -2.11
     - not judged
     - not measured
     - not routed
     - 2,390,103 with macros, 54%
   * - ``run2``
     - P = 13, search and frame-unit path fixes
     - detailed placement
     - -0.585
     - -6.49
     - not judged
     - 191,928 (Metal2 110%, Metal4 101%)
     - not routed
     - 2,471,038 with macros, 56%

   * - ``run3``
     - P = 13, frame-unit compensation fix
     - clock tree (routing only as a dirty pass)
     - -0.067 placed, -1.560 after the tree
     - -0.087 placed, -1.853 after the tree
     - +0.043 after the tree (fast)
     - 38,935 estimate (32,530 over the inner slice row)
     - see record
     - 2,589,926 with macros, 58%

   * - ``run4``
     - as ``run3``, inner slice row mirrored
     - clock tree (routing only as a dirty pass)
     - -0.157 placed, -0.969 after the tree
     - -0.214 placed, -216.8 after the tree
     - +0.050 after the tree (fast)
     - 28,709 estimate (about 24,000 over the inner slice row)
     - see record
     - 2,593,461 with macros, 58%

   * - ``run5``
     - frozen RTL, floorplan of ``run4``, scan chains in bands
     - final database, GDS and a whole sign-off run
     - -0.029 placed, -0.733 after the tree, -0.499 after global-route repair, -1.024 final (flow), -1.628 (sign-off)
     - -0.029 placed, -54.4 after the tree, -2.887 after global-route repair, -72.4 (sign-off)
     - +0.043 after the tree (fast); -0.009 at sign-off (fast, two scan inputs)
     - 10 estimate after placement, 0 at global route
     - 0 router violations after eight rounds; sign-off DRC not reported
     - 2,553,306 with macros, 57% final

   * - ``run6``
     - frozen RTL, placement of ``run5``; clock fanout split, scan-input hold isolation, SRAM antenna diodes, routed ECO
     - final database, GDS and a whole sign-off run
     - -0.029 placed, -0.069 after the tree, -0.141 after global-route repair, -1.746 extracted before the ECO, -0.871 final (flow), -0.861 (sign-off)
     - -0.029 placed, -0.207 after the tree, -1.365 after global-route repair, -87.659 before the ECO, -19.937 final (flow), -19.08 (sign-off)
     - +0.044 after the tree (fast); met at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC see record
     - 2,567,429 with macros, 58% final
   * - ``run7``
     - frozen RTL with the synthesis hook that keeps the RTL's registers (99,987 cells, 9,584 flops); rule-placed ECO buffers and register clock leaves, two routed ECO rounds (the second run again with a new leaf for four late port registers), all by ``make``
     - final database, GDS, views and whole sign-off runs; SIGNOFF PASS
     - +0.038 placed, -0.071 after the tree, -0.505 after global-route repair, -0.632 extracted before the ECO, -0.031 after the first ECO round, +0.056 final (flow), +0.059 (sign-off)
     - 0.000 placed, -0.155 after the tree, -1.061 after global-route repair, -18.636 before the ECO, -0.031 after the first round, 0.000 final
     - +0.044 after the tree (fast); +0.031 final (flow), +0.028 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,560,714 with macros, 58% final
   * - ``run7`` B
     - as ``run7``; the B stepping (60 ps hold uncertainty, 0.8 ns transition) in four routed ECO rounds on its final database
     - final database, GDS, views and whole sign-off run; SIGNOFF PASS
     - +0.016 at the start (flow), -0.080 after round 1, +0.098 after rounds 2 to 4 (flow), +0.101 (sign-off)
     - 0.000 at the start, -0.080 after round 1, 0.000 after rounds 2 to 4
     - -0.048 at the start (flow, 60 ps), +0.030 final (flow), +0.020 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,589,598 with macros, 59% final

   * - ``run8``
     - frozen RTL; outline fixed at the freeze, fitted wire figures, clock root buffer, trunk repeaters and leaves built in the tree stage, routed ECOs without clock changes; ``make signoff`` in a clean clone at 12 threads, from an empty build folder
     - final database, GDS, views and whole sign-off runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release`` for A (the build folder was lost with its machine before B's release run ended)
     - +0.031 placed, +0.039 after the tree, -0.231 after global-route repair, -0.222 extracted before the ECO, -0.164 after the first ECO round, +0.104 final (flow), +0.105 (sign-off)
     - 0.000 placed, 0.000 after the tree, -1.145 after global-route repair, -1.230 before the ECO, -0.201 after the first round, 0.000 final
     - +0.049 after the tree (fast), +0.019 extracted before the ECO, +0.031 final (flow), +0.028 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,583,151 with macros, 59% final
   * - ``run8`` B
     - as ``run8``; the B stepping (60 ps hold uncertainty, 0.8 ns transition) in four routed ECO rounds on its final database
     - final database, GDS, views and whole sign-off run; SIGNOFF PASS; the ``--release`` verdict not taken
     - +0.104 at the start (flow), +0.130 after round 1, +0.161 after rounds 2 to 4 (flow), +0.167 (sign-off)
     - 0.000 at every round
     - +0.011 at the start (flow, 60 ps), +0.031 final (flow), +0.028 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,606,147 with macros, 59% final
   * - ``run9``
     - as ``run8`` (commit ``83cf005``, no stage input changed); ``make signoff`` and ``make release`` in a clean clone at 12 threads, from an empty build folder; the release run of 1.0
     - final database, GDS, views, whole sign-off runs and release runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - every figure as ``run8``: -0.222 extracted before the ECO, -0.164 after the first round, +0.104 final (flow), +0.105 (sign-off)
     - as ``run8``
     - as ``run8``: +0.019 before the ECO, +0.031 final (flow), +0.028 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,583,151 with macros, 59% final
   * - ``run9`` B
     - as ``run8`` B
     - final database, GDS, views, whole sign-off run and release run; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - every figure as ``run8`` B: +0.161 after rounds 2 to 4 (flow), +0.167 (sign-off)
     - 0.000 at every round
     - as ``run8`` B: +0.031 final (flow), +0.028 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,606,147 with macros, 59% final
   * - ``run10``
     - as ``run9``; the level-by-level clock tree (commit ``7d2cc9a``), from ``run9``'s placement
     - final database and GDS of A; a whole sign-off run of A, which stopped in gate-level simulation, power and IR drop on a net that shared a cell's name
     - -0.104 after the tree, -0.387 after global-route repair, -0.315 extracted before the ECO, +0.139 after the first round and final (flow, probably without the tree's wires, see record)
     - -0.160 after the tree, -1.111 before the ECO, 0.000 final
     - +0.052 after the tree, +0.030 final (flow)
     - 0 at global route
     - 0 router violations
     - 2,454,951 with macros, 56% final
   * - ``run11``
     - as ``run9``; the level-by-level tree with its review fixes, global-route repair on placement estimates, a third routed ECO round; ``make signoff`` and ``make release`` in a clean clone at 12 threads, started from an empty build folder and again from changed stages (record); the release run of 1.1
     - final database, GDS, views, whole sign-off runs and release runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - -0.116 after the tree, -0.304 after global-route repair, -0.230 extracted before the ECO, -0.297, -0.061 and +0.103 after the three rounds (flow), +0.107 (sign-off)
     - -1.988 after global-route repair, -1.884 before the ECO, 0.000 final
     - +0.051 after the tree, +0.030 final (flow), +0.024 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,461,283 with macros, 56% final
   * - ``run11`` B
     - as ``run9`` B, on ``run11``'s A
     - final database, GDS, views, whole sign-off run and release run; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +0.087 after each of the four rounds (flow), +0.091 (sign-off)
     - 0.000 at every round
     - +0.031 final (flow), +0.027 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,483,985 with macros, 57% final
   * - ``run12``
     - the configuration registers' clock gate (RTL), the derived ECO thresholds, the third round's re-read of the extraction; ``make signoff`` and ``make release`` in a clean clone at 12 threads from an empty build folder, started again from the third round (record); the release run of 1.2
     - final database, GDS, views, whole sign-off runs and release runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +0.063 after the tree, -0.352 after global-route repair, -0.463 extracted before the ECO, -0.174, +0.176 and +0.176 after the three rounds (flow), +0.176 (sign-off)
     - -1.263 after global-route repair, -1.875 before the ECO, 0.000 final
     - +0.050 after the tree, +0.032 final (flow), +0.031 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,450,435 with macros, 56% final
   * - ``run12`` B
     - as ``run11`` B with the 2% touch-up, on ``run12``'s A
     - final database, GDS, views, whole sign-off run and release run; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +0.193 after the last round (flow), +0.215 (sign-off)
     - 0.000 at every round
     - +0.030 final (flow), +0.029 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,472,329 with macros, 56% final
   * - ``run13``
     - release 1.2's RTL; the tree stage's typical pass, hold stop of the SRAM lead and clock gate copies, and the ECO rule's re-read of the extraction in every round; ``make signoff`` and ``make release`` in a clean clone at 12 threads from an empty build folder (record)
     - final databases of A and B, GDS, views, whole sign-off runs and release runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - every database the same as ``run12``'s, so its flow figures
     - as ``run12``
     - as ``run12``
     - as ``run12``
     - as ``run12``
     - as ``run12``
   * - ``run14``
     - as ``run13``; ``make signoff``, ``make release`` and ``make handoff`` in a clean clone at 12 threads from an empty build folder, in one script with no stage started again; the release run of 1.3 (record)
     - final databases of A and B, GDS, views, whole sign-off runs and release runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - the flow figures of ``run12``: +0.176 final (flow and sign-off)
     - as ``run12``: 0.000 final
     - as ``run12``: +0.032 final (flow), +0.031 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,450,435 with macros, 56% final
   * - ``run14`` B
     - as ``run12`` B, on ``run14``'s A
     - final database, GDS, views, whole sign-off run and release run; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +0.193 after the last round (flow), +0.215 (sign-off)
     - 0.000 at every round
     - +0.030 final (flow), +0.029 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,472,329 with macros, 56% final
   * - ``run15``
     - ``bb36ef0``: release 1.3 with the three receive-path fixes; ``make signoff`` in a clean clone at 12 threads from an empty build folder, stopped in the second routed ECO round; then a probe of the three rounds with ``11da540``'s setup repair on its routed database (record)
     - routed database and the first ECO round of A; B not built
     - -0.273 after the tree, -0.766 after global-route repair, -0.353 extracted before the ECO, -1.113 after the first round; probe: -0.287, -0.106 and -0.122 after the three rounds
     - -0.213 after the probe's third round
     - +0.049 after the tree, +0.030 after the probe's third round (flow)
     - 0 at global route
     - 0 router violations; no sign-off
     - not measured
   * - ``run16``
     - ``cb25e46``: ``bb36ef0`` with the held read value's register taken from the frame's slot fields, and the flow of ``11da540``; ``make signoff`` in a clean clone at 12 threads from an empty build folder, moved to ``eafc353`` (empty pending list) before its sign-off runs (record)
     - final databases of A and B, GDS and whole sign-off runs; A: SIGNOFF FAIL on one net over the transition limit, B: SIGNOFF PASS; ``make release`` and ``make handoff`` not run
     - -0.266 placed, -0.097 after the tree, -0.411 after global-route repair, -0.331 extracted before the ECO, +0.017, +0.062 and +0.062 after the three rounds (flow), +0.066 (sign-off)
     - 0.000 final
     - +0.031 final (flow), +0.026 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 2,456,011 with macros, 56% after global route
   * - ``run16`` B
     - as ``run14`` B, on ``run16``'s A
     - final database, GDS and whole sign-off run; SIGNOFF PASS
     - -0.010 after round 1, +0.065 after round 4 (flow), +0.070 (sign-off)
     - 0.000 after rounds 2 to 4
     - +0.030 final (flow), +0.021 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 1,778,034 standard cells
   * - ``run17``
     - ``8938587``: ``run16``'s RTL and flow with ``sg13g2_buf_1`` kept out of the routed rounds' repair (``0131c6e``); ``make signoff``, ``make release`` and ``make handoff`` in a clean clone at 12 threads from an empty build folder, built from ``51ce733`` and moved to ``8938587`` (empty pending list) before its sign-off runs; the release run of 1.4 (record)
     - final databases of A and B, GDS, views, whole sign-off runs and release runs; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - -0.266 placed, -0.097 after the tree, -0.411 after global-route repair, -0.331 extracted before the ECO, -0.083, +0.062 and +0.059 after the three rounds (flow), +0.064 (sign-off)
     - 0.000 final
     - +0.031 final (flow), +0.019 at sign-off
     - 0 at global route
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 1,756,755 standard cells, 56% final
   * - ``run17`` B
     - as ``run14`` B, on ``run17``'s A
     - final database, GDS, views, whole sign-off run and release run; SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - -0.014 after round 1, +0.064 after round 4 (flow), +0.067 (sign-off)
     - 0.000 after rounds 2 to 4
     - +0.030 final (flow), +0.022 at sign-off
     - 0 (incremental global route)
     - 0 router violations; sign-off DRC 0 on the kit's main rules
     - 1,778,453 standard cells

Releases
--------

A release is named by two commits: the one its release run was built from, which gives its figures, and the one that records its verdicts.
The commits between them change only documents and the sign-off's record ``runs/signoff.csv``, and for 1.3 also the recipe of the global placement mode file, which writes the same file (record of ``run14``).

.. list-table::
   :header-rows: 1

   * - release
     - release run
     - figures from
     - verdicts recorded in
     - verdict
   * - 1.0
     - ``run9``
     - ``83cf005``
     - ``7c008c8``
     - SIGNOFF PASS with ``--release`` for ``dsrx`` and ``dsrx_b``
   * - 1.1
     - ``run11``
     - ``168015d``
     - ``33f87aa``
     - SIGNOFF PASS with ``--release`` for ``dsrx`` and ``dsrx_b``
   * - 1.2
     - ``run12``
     - ``ccf332b``
     - ``8c04f64``
     - SIGNOFF PASS with ``--release`` for ``dsrx`` and ``dsrx_b``
   * - 1.3
     - ``run14``
     - ``6b1946a``
     - ``9f342fa``
     - SIGNOFF PASS with ``--release`` for ``dsrx`` and ``dsrx_b``
   * - 1.4
     - ``run17``
     - ``8938587``
     - ``e741933``
     - SIGNOFF PASS with ``--release`` for ``dsrx`` and ``dsrx_b``

Release 1.0 builds again from its commit with ``git checkout 83cf005``, then ``make signoff`` and ``make release``, and each later release likewise from its own commit.
The release runs of 1.1 and 1.2 were started again from changed stages on newer commits, and their sign-off runs and checks ran at ``168015d`` and ``ccf332b`` (records of ``run11`` and ``run12``).
``run13`` built release 1.2's design again on commit ``30596d6``, with the same databases, the same ``runs/signoff.csv`` and SIGNOFF PASS with ``--release`` at both levels (record of ``run13``).
Release 1.3 is that design with the flow of ``30596d6``, and its release run ``run14`` built and signed it off from an empty build folder in one script, with no stage started again.
Its ``make release`` was started a second time, eight minutes after its first start had stopped in its first second beside ``make handoff`` (record of ``run14``).
The RTL of ``bb36ef0`` mends three receive-path defects of 1.3 for a release 1.4, but its release run ``run15`` did not close revision A's setup and was stopped (record of ``run15``).
With the held read value's register taken from the slot fields (``cb25e46``), the release run ``run16`` met setup and hold at both levels, and revision B passed its sign-off, but revision A failed the transition limit on one net that the routed rounds' own repair left with a ``sg13g2_buf_1``. So ``run16`` did not give 1.4 (record of ``run16``).
Release 1.4 is the RTL of ``cb25e46`` with the routed rounds of ``0131c6e``, which keep ``sg13g2_buf_1`` out of their repair. Its release run ``run17`` was built from ``51ce733`` and moved to ``8938587`` before its sign-off runs; the two differ only in ``signoff/pending``, which ``8938587`` empties, so ``8938587`` builds the same databases and signs them off (record of ``run17``).

RTL freeze
----------

The RTL is frozen at commit ``dcd3367``, the last change to ``rtl/`` and ``design.json``, and the freeze was declared in commit ``8a3e0ec``.
A later RTL change needs a reason from a report, a review or a failing test.
The RTL has changed three times since.
For release 1.2 it gained the clock gate on the configuration registers of ``u_mgmt/u_regs``, whose reason is the 1.09 mW that ``run9``'s power breakdown gives them (plan, Power).
At commit ``bb36ef0``, for release 1.4, it mends three receive-path defects of 1.3, each with a unit test that fails on 1.3's RTL: the descrambler's history at codeword lock, blocks cut short by two idle cycles or more, and a register read overtaken by its own frame's commit (record of ``run15``).
At commit ``cb25e46`` the held value of that read takes its register from the frame's slot fields, with no flop added, because its select through the read launch missed setup in ``run15`` (record of ``run16``).

The outline at the freeze came from ``run5``.
With the synthesis hook, which keeps 37 more registers, ``run7`` gave a slightly smaller outline, and that one is now fixed.
Both are 1.600:1 with the long side west to east.
Utilization at the floorplan is that of standard cells and macros over the core, as ``make check-floorplan`` measures it, and the later figures are from ``report_design_area``.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - utilization
   * - ``run5``, at the freeze
     - 2,687.52 x 1,689.66
     - 2,667.36 x 1,666.98
     - 47.92% at the floorplan, 54% after placement repair, 58% after the clock tree
   * - ``run7``, fixed since
     - 2,669.28 x 1,678.32
     - 2,649.12 x 1,655.64
     - 48.07% at the floorplan, 58% final

The floorplan script holds the fixed outline as figures, and the locked limits hold it as goals on die area and core aspect, which pass in the sign-off of ``run9``.
``make check-floorplan`` fails if the netlist fills the core more than one point from 48%.

Known weaknesses
----------------

* The tree stage's typical pass judges placement estimates. On ``run12`` the clock pins estimated over 0.08 ns read at most 1.13 times their estimate on the typical extraction, but a gate clock pin on a tap net estimated at 0.066 ns read 0.129 ns, 1.96 times its estimate (``u_cwbuf/g_entry[2].u_entry_cg/u_gate``), so a pin under the stage's 0.133 ns is not certain to stay under 150 ps, and only the sign-off judges the routed figure.
* The ``u_mgmt`` lane data registers and the frame units' answer registers are on the free clock. Each costs under 1 mW (``run9``), so none was gated (plan, Power). From release 1.2 the configuration registers of ``u_mgmt/u_regs`` are gated on their write enable and in reset, since both testbenches start with the reset low and give it no falling edge.
* The design is about three times the planned 34,000 cells, and close to the sign-off's size bar (plan, Size).
* P is 13 because the Forney section waits for the search decision, which costs about four cycles of latency (plan, Pipeline and latency).
* The scan chains hold up to 599 of their 600 flops (integration notes, Scan), so a few more flops need another chain and two more scan ports. The 16 core chains have room for 9,600 flops, and the RTL of 1.4 has 9,579 of them. A first version of its fixes added 253 flops and gave chains of 615, which CI's floorplan and scan-shift checks caught, so the fixes were rebuilt to add 6 (record of ``run15``).
* The conflict terms of the held management read cover a read in flight in either of the two return stages before the last, or launched in the commit cycle itself. In the management unit bench all 8,744 conflicts of the 64-octet frames of ``read_after_write_same_frame`` fall on the later stage. A read in slot 38 of a management frame of 55 to 59 octets is still in the earlier stage at the commit, and no test reaches a read launched in the commit cycle. The test ``short_read_after_write_same_frame`` sends such frames, 55 to 60 octets long, and its reads were in the earlier stage at 138 commits and in the later at 550 (the management suite, ``tests/unit/mgmt/run.sh``, at commit ``9892014``).
* The top-level testbench has no gap of two idle cycles after a short block 26 and no read that its own frame's commit overtakes. Those paths are tested only by the unit suites ``rx`` and ``mgmt``, and line coverage of the top-level bench leaves out the held management read.
* Verilator 5.046 fills only the first element of an array pattern built from function calls. In the management unit bench the tests ``bad_frames`` and ``parity`` set their three command slots in that form, so slots 1 and 2 of those frames do nothing and the two tests check less than they seem to. They pass, and they were left as they are.
* Two mutants survive the sign-off's mutant check, because its own proof gives no answer on them. Our formal checks (``make mutants-formal``) prove each mutated unit equivalent to the original (record *Mutant survivors: equivalence proofs*).
* The pad position of IEEE 802.3 Clause 76 and the CRC8 bit order are taken as the plan and the interface document state them. The clause text was not at hand to check them against.
* The resizer judges the nets it changes by estimates, so the routed ECO places buffers by rule from the extracted figures and runs three times (plan, Floorplan). On ``run11`` the second round still lost 0.164 ns from its estimate to its extraction, and the third round closed it. The plan derives the rounds' thresholds (Routed ECO thresholds), and from release 1.2 the scripts use the derived figures (0.17 ns for the clock-edge count, 2% for B's touch-up band). On ``run12`` the third round sized one small buffer with no insertion before it, and the following ``repair_design`` stopped with ``EST-0104``. From ``run13`` the rule itself reads the extraction again whenever it sized a buffer and inserted none, in every round of A and B.
* The tree stage builds the whole clock tree, and no routed ECO round changes a clock cell or net (on ``run11`` the clock cells of the final database equal those before the ECO). The level-by-level tree leaves the groups' means 3.64 to 3.96 ns apart at the slow corner on estimates, and the register clock pins of ``run11`` arrive over 0.92 ns at the slow corner, so the port registers lie within 0.423 ns (A) and 0.467 ns (B) of their mean against the 0.5 ns bar.
* The tree stage's port register report leaves the scan ports out, while the sign-off counts the scan ports' registers as well (370 port registers in ``func``, against the 338 that the tree stage counts). In ``run16`` and ``run17`` the furthest of them is the last flop of chain 0, ``u_cwbuf/g_slice[2].u_slice/read_data[11]``, 0.478 ns (A) and 0.443 ns (B) after the mean at the slow corner, within 0.022 ns of the 0.5 ns bar, where the tree stage printed +0.064 ns on placement estimates for the registers it counts (record of ``run17``).
* Removing rebuffer chains once the design is routed globally crashed the router in ``run7``, so after global routing they are only reported and stay in place (records of ``run7`` and ``run8``).
* The SRAM branch leads the register tree by more than the planned 1.0 ns at the slow corner, because the fast-corner lead must stay above 0.45 ns and the branch's delay falls more from slow to fast than the tree's. On ``run7`` the fast lead had ended at 0.437 ns, on ``run9`` it read 0.577 ns (A) and 0.576 ns (B), and on ``run11`` 0.611 ns (A) and 0.612 ns (B), with 1.656 and 1.653 ns at the slow corner.
* Revision B takes four ECO rounds where A takes three, the last one for what lies within 2% of a limit (plan, Revision B).
* The resizer counts antenna diodes as loads when it repairs fanout, while the sign-off leaves them out, so B's rounds split a few nets that needed no split (record of ``run7`` B). A's routed rounds do the same. In ``run16`` the third round split a net so with a ``sg13g2_buf_1`` judged on placement estimates, after its rule had sized the net's driver from the extraction, and that buffer drove about 600 um of routed wire and six diodes at 1.46 ns, over the 1.2 ns limit. From commit ``0131c6e`` A's rounds repair without ``sg13g2_buf_1``, and ``run17`` ended with no pin over the limit (worst 1.174 ns at the sign-off), but the rounds still split by a fanout that counts the diodes (records of ``run16`` and ``run17``).
* B's 0.8 ns transition limit stands in ``eco/dsrx_b.sdc``, because the locked limits fix 1.2 ns (plan, Revision B).
* In the RTL comparison, 42 of the 31,113 compare points (the solvers' ``b_delta`` registers among them) rest on 64 random runs of 20,000 cycles rather than a proof (``run17``).
* Up to ``run4`` the scan chains were ordered in columns across the whole die by a sort with its keys the wrong way round, which doubled the routed wire length and caused most of the overflow of ``run2`` to ``run4`` (record of ``run4``).
* The sign-off's DRC runs the kit's main rule set only. The extra rule sets ran for over 1.5 hours on ``run5``'s GDS without ending and have not been run since, and density was not checked.
* ``make check-views`` compares the Liberty views with the flat timing without the SDC's derate, at the slews and loads the models were written for (integration notes, Revisions and views).
* Side by side, the two sign-off runs of ``make signoff`` ran out of the machine's 47 GB on ``run8``, so both levels now run one after the other (record of ``run8``, Sign-off).
* The global-route stage runs ``repair_design`` on placement estimates, because on the global route's parasitics the router stopped on a buffer that repair had put below an SRAM row (``GRT-0183``, record of ``run11``). Slow edges of nets that the router takes round a macro are then left to ``repair_timing`` and the routed ECO. The router's failure is a fault of the tool's version here, which was not reported.
* The global-route stage's antenna repair puts diodes on clock nets (35 on ``run11``, five on ``clk_tap_3_net``). The sign-off counts them as capacitance and not as fanout, and so does ``make check-clock-tree``.
* GNU make asked again for a stage whose stamp had not changed, once an earlier stage had been rebuilt with the same result (``due to: unknown reasons``). A database newer than its stamp is now kept, which relies on the stamps changing only with their content. The cause inside make was not found.
* The stamps hold each input's path, so a ``make`` of the same build folder with ``BUILD`` given another way (an absolute path) rebuilds the floorplan stages and global placement (record of ``run11``).

CI time
-------

CI places without timing (``GPL_MODE=wirelength``), while ``make`` places with timing.
Each time below is a clean clone passing all eight steps of ``bash .ci/run``.

.. list-table::
   :header-rows: 1

   * - commit
     - threads
     - beside
     - time (s)
   * - ``7198150``, at landing
     - not recorded
     - not recorded
     - 1,430
   * - ``92421c6``
     - 3
     - ``run8``'s flow and release runs at 12 threads
     - 926
   * - ``79c595a``
     - 3
     - ``run8``'s flow and release runs at 12 threads
     - 831
   * - ``83cf005``
     - 3
     - ``run9`` at 12 threads
     - 801
   * - ``7c008c8``
     - 12 (default)
     - nothing
     - 649
   * - ``4c788ca``
     - 3
     - ``run10``'s routing at 12 threads
     - 912
   * - ``9543118``
     - 3
     - ``run11``'s synthesis and placement at 12 threads
     - 922
   * - ``168015d``, release 1.1
     - 3
     - ``run11``'s ``make release`` at 12 jobs
     - 846
   * - ``67b0bf8``
     - 3
     - ``run12``'s synthesis and placement at 12 threads
     - 854
   * - ``b76803a``
     - 3
     - ``run13``'s routing at 12 threads
     - 846
   * - ``477d587``
     - 3
     - ``run14``'s ``make release`` at 12 jobs
     - 981
   * - ``bb36ef0``
     - 3
     - ``run15``'s synthesis and placement at 12 threads
     - 1,029
   * - ``f941837``
     - 8
     - ``make unit``
     - 780
   * - ``be6a0e7``
     - 3
     - ``run16``'s routed ECO rounds at 12 threads
     - 1,144
   * - ``eafc353``
     - 3
     - ``run16``'s sign-off runs at 12 jobs
     - 1,197
   * - ``a556bf2``
     - 8
     - a probe of ``run16``'s third routed round at 6 threads
     - 889
   * - ``d5b03d1``
     - 8
     - nothing
     - 889
   * - ``8938587``
     - 3
     - ``run17``'s first revision B round at 12 threads
     - 1,038
   * - ``a57c3da``, release 1.4
     - 8
     - nothing
     - 735

Records
-------

.. toctree::

   run0
   run1
   run2
   run3
   run4
   run5
   run6
   run7
   run7_b
   run8
   run9
   run10
   run11
   run12
   run13
   run14
   run15
   run16
   run17
   mutants
