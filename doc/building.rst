motmot-dsrx build
=================

The Makefile builds revision A from the RTL through ORFS synthesis and our own Tcl stages to a final database and GDS, and revision B as a script on that database.
Every product of a run goes into one build folder under ``build/``, which is never committed.
Each stage reruns only when the content of its inputs has changed.

Tools
-----

The flow needs these tools on the machine:

* ``signoff``, the project's sign-off command
* OpenROAD and OpenROAD-flow-scripts, found through ``$FLOW_HOME``
* Yosys with ``read_slang``, and SymbiYosys for the mutant proofs
* Verilator 5 and Icarus Verilog
* KLayout with its Python module, found through ``$PYTHON_EXE``
* the IHP SG13G2 PDK in ``$PDK_ROOT``

Variables
---------

``BUILD=build/<run>`` chooses the build folder (default ``build/flow``).
``THREADS`` sets the thread count, which is pinned at 12 because runs repeat exactly only at one count.
``GPL_MODE=wirelength`` places without timing, as CI does, while ``make`` places with timing by default.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make model-check``
     - reference model self-checks, and the case files against their generator
   * - ``make unit``
     - unit testbenches of every RTL unit, and the receive-path suite (``rx``) on the whole block at P = 13 and P = 11
   * - ``make ci-function``
     - ``signoff run signoff/dsrx.toml --only lock,design,bench,coverage,mutants``
   * - ``make synth``
     - ORFS synthesis, and the cell count by unit
   * - ``make gpl``, ``make place``
     - floorplan, macros, pins, taps, scan flops, power grid, global placement with scan stitching, repair and detailed placement
   * - ``make congestion``
     - global-route estimate of the placed design with the routing settings
   * - ``make cts``
     - clock trees with group balancing and the early SRAM branch, setup and hold repair
   * - ``make route``
     - SRAM antenna diodes, global routing (stops on overflow), repair, antenna repair, detailed routing
   * - ``make eco``
     - the three routed ECO rounds (below)
   * - ``make final``
     - fill, the final database, netlist, DEF, SPEF at both extraction corners and the GDS
   * - ``make views``
     - hand-off views: GDS, abstract LEF, Liberty at the slow, typical and fast corners (one session a corner), netlist, SPEF (nominal, slow, fast) and SDC
   * - ``make check-views``, ``make check-views-b``
     - our own comparison of each Liberty view with the flat timing of its final database at the same corner (5% or 20 ps), and of the LEF pins with the GDS pin shapes
   * - ``make handoff``
     - everything chip integration receives from one run (below), logs in ``$(BUILD)/handoff``
   * - ``make eco-b``
     - revision B, the hold and transition ECO on the final database (``eco/``) in four rounds, with its final database and GDS
   * - ``make views-b``
     - revision B's hand-off views
   * - ``make signoff``
     - the whole ``signoff run`` of revision A, then of revision B, then our own checks on both final databases
   * - ``make release``
     - after ``make signoff`` on the same build, ``signoff run --release`` of revision A, then of revision B
   * - ``make signoff-b``
     - revision B's part of ``make signoff``: ``signoff run signoff/dsrx_b.toml``, ``make check-eco``, the floorplan check and the scan shift on B's final database
   * - ``make sram-lead``
     - the SRAM clock branch's lead on a final database with its extraction, one corner a session, which fails under 0.45 ns at the fast corner
   * - ``make mutants-formal``
     - formal proofs that the two mutants the sign-off leaves alive are equivalent to the original
   * - ``make check-eco``
     - our own check of revision B against A: instances touched (at most 4%), hold buffer area (under 8% of the standard-cell area), macros and flops unmoved
   * - ``make check-floorplan``
     - our own check of the placed design against the floorplan and scan targets
   * - ``make check-clock-tree``
     - our own check of a final database's clock trees: at most 2,500 clock cells (gates and dummy loads aside), at most 8 loads a driver with antenna diodes left out as the sign-off leaves them, no register on a net that drives tree cells; it fails on the two bad inputs named in ``mk/ownchecks.mk`` (a register moved onto an upper net, and a ninth register on a full leaf, which read 9 loads on ``run11``'s final database)
   * - ``make power-breakdown``
     - workload power of a sign-off run (``SIGNOFF_OUT``, default ``build/signoff/full``) by unit and, inside the clock network, by kind of cell, with the tables in reStructuredText when ``POWER_RST`` names a file
   * - ``make early``
     - ``signoff run signoff/dsrx.toml --early`` on the placed database
   * - ``make picture``
     - the layout picture in ``runs/``
   * - ``make xcheck``
     - Icarus four-state simulation, in which no control output may be unknown after either reset
   * - ``make scan-shift``
     - shift simulation through every scan chain of the placed or final netlist

Each routed ECO round extracts the routed database at the slow and fast extraction corners, places buffers by rule from the extracted figures, repairs transition, load, setup and hold, and routes only the changed nets again.
Each round's final database is the next round's input, and the third round's is the final database.

``make handoff`` runs ``make views`` and ``make views-b``, both view checks, ``make sram-lead`` on both final databases and the figures of the integration notes at every corner.
``make handoff-a`` and ``make handoff-b`` do the same for one revision.

``scripts/congestion_map.py`` draws the congestion map of a global-route report over the macros.

Sign-off
--------

``make signoff`` runs the sign-off with ``--record``, which writes ``runs/signoff.csv``.
Its DRC runs the kit's main rule set, as at a release.
``make release`` runs a sign-off of its own because ``signoff`` refuses ``--record`` together with ``--release``, and a release compares its figures with the record and allows nothing open.
Both targets run the two revisions one after the other, because side by side they ran out of the machine's memory.
The design is flat, so flat timing across a hierarchy does not apply.

Continuous integration
----------------------

The test command is ``bash .ci/run``, which CI runs on every landing.
It runs the model self-check, the four-state reset check, the sign-off of sources, bench, coverage and mutants, the mutant proofs, the flow through a global placement without timing, the floorplan check, the scan shift and the early sign-off on the placed database.
The times of these runs are listed with the runs (CI time).
