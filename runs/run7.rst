run7: the synthesis hook, rule-placed ECO buffers and two ECO rounds, all by make
=================================================================================

This run took the frozen RTL through every stage by ``make final BUILD=build/run7`` (the first ``make`` run through the routed ECO and the final stage end to end), in ``build/run7``: at twelve threads through the first ECO round and its final stage, at ten for the second round, and at twelve when the second round ran again; the two sign-off runs were ``make signoff`` at eight and fourteen.
When the Makefile's prerequisites of the first ECO round gained ``flow/eco_fixes.tcl`` (already sourced by that round, whose scripts did not change), the stamps of ``13_eco`` and ``14_final`` were written again by their own ``make`` rules and the databases touched, so that ``make`` would not run the round again for a changed list alone.
It answers ``run6``'s sign-off misses: the RTL comparison (the netlist is synthesised with the hook that keeps the RTL's registers), the long routed wires that the ECO left unbuffered, and the register clock pins on upper tree nets.

Synthesis and placement
-----------------------

With the synthesis hook (``flow/synth_registers.tcl``), synthesis gave 99,987 cells and 9,584 flops (``build/run7/unit_cells.txt``), 1,404,289 um2 of cell area without the macros.
Placement repair ended at +0.058 ns and detailed placement at +0.038 ns with ideal clocks, 55% utilization.

Clock tree
----------

62 buffers split the clock drivers to at most 8 loads; group balancing took the 107 groups' mean late arrivals from 3.354 to 4.278 ns to 4.142 to 4.250 ns in three rounds (515 buffers).
The SRAM branch leads the register tree by 1.263 ns at the slow corner and 0.494 ns at the fast corner (``reports/cts_sram_branch.txt``), and SRAM input hold is +0.090 ns (slow) and +0.051 ns (fast) after repair (``reports/cts_sram_hold_*.txt``).
The stage ended at -0.071 ns worst and -0.155 ns total setup slack and +0.044 ns hold, 58% utilization.

Global route
------------

The first two attempts of this stage crashed inside the router (``GlobalRouter::removeNet``) when the rebuffer chains left by setup repair were removed, once inside the incremental route and once after it; after global routing the chains are now only reported (one chain of four cells stayed in place).
The stage then ended with no overflow and 9.98 m of wire.
With global-route parasitics setup read -1.902 ns (-153.1 ns in all) and hold -0.230 ns; repair ended at -0.505 ns worst and -1.061 ns total, and hold at -0.081 ns after antenna repair (149 jumpers, 1,038 SRAM antenna diodes placed before routing).

Detailed routing
----------------

The router went from 40,047 violations after its first round to 0, and antenna repair then left none: 7.97 m of wire and 835,327 vias.

Routed ECO, first round
-----------------------

``flow/13_eco.tcl`` gave the 13 SRAM clock nets a leaf buffer per SRAM and read the extraction of the routed database (scaled by 1.12 and 0.88): -0.632 ns worst and -18.636 ns total setup slack, -0.032 ns hold.
The rules of ``flow/eco_fixes.tcl`` came next:

::

   13_eco: 9 register clock leaf buffers for clock pins over 0.16 ns
   13_eco: 62 drivers over a limit, 390 slow drivers on 207 paths within 0.1 ns
   13_eco: 440 drivers: 337 buffers inserted, 103 buffers sized up
   13_eco: routed, extracted, buffered by rule
   worst slack max -0.061

The resizer's repairs then read +0.053 ns setup and +0.030 ns hold before legalisation.
653 cells were new, resized or moved, and 854 nets were routed again (8,883 markers to 0).

The first round's final database, extracted at both corners by ``flow/14_final.tcl``, read -0.031 ns on one endpoint, +0.031 ns hold, and 26 pins over the transition limit (up to 1.32 ns), most of them on the ``scan_en`` tree.
The worst path goes from ``u_cwsync/cw_index0[1]`` into the syndrome unit's gearbox, with an ``sg13g2_o21ai_1`` driving 61 fF at a 0.96 ns edge, and its launch clock 0.53 ns later than its capture clock.
Against ``run6``'s final database (-0.871 ns, 55 transition misses) the rules took most of the gap.

Routed ECO, second round
------------------------

``flow/15_eco.tcl`` took the fill out of the first round's final database, read its extraction (``flow/extract_db.tcl``, in a session of its own) and ran the same rules and repairs:

::

   15_eco: routed, extracted
   worst slack max -0.031
   15_eco: 0 register clock leaf buffers for clock pins over 0.16 ns
   15_eco: 6 drivers over a limit, 24 slow drivers on 14 paths within 0.1 ns
   15_eco: 30 drivers: 18 buffers inserted, 12 buffers sized up
   15_eco: repaired, before legalisation
   worst slack max 0.056
   worst slack min 0.031
   15_eco: 44 cells new, resized or moved, 0 removed, 66 nets unrouted for rerouting

The router took the 286 markers of its first round to 0, and no antenna miss was left.

Final database and GDS
----------------------

``flow/16_final.tcl`` placed the fill again, wrote the final database, netlist, DEF and SDC, and extracted it at both corners.
Its own report (``build/run7/reports/final_*.txt``, the slow corner's extraction scaled by 1.12 and the fast one's by 0.88):

::

   worst slack max 0.056     (g_solver[1].u_bm/window[260] to g_solver[1].u_bm/delta[7], the solver iteration)
   tns max 0.000
   worst slack min 0.031
   Design area 2560714 um^2 58% utilization.

and no pin over the transition, load or fanout limit.
Wire 7.98 m and 839,879 vias.
The GDS is the flow's KLayout merge of the final DEF with the cell and SRAM layouts.

.. image:: layout_final.png
   :width: 900

A sign-off run on the first round's final database (``build/signoff/run7r1``, ``-j 4``, stopped after its timing checks once the second round's database was ready) showed what that round left: -0.012 ns of setup at the slow corner in ``func`` and 22 pins over the transition limit, while the RTL comparison passed (7 of 8 items, the eighth being the pending row it no longer needed) and register clock slew was at most 101 ps at the typical corner.

Sign-off
--------

``make signoff BUILD=build/run7 THREADS=8`` ran ``signoff run signoff/dsrx.toml -D build=build/run7 -j 8 --record`` on the final database and GDS, both modes at the slow, typical and fast corners, in 50 minutes (DRC the longest, 3,016 s), and wrote ``runs/signoff.csv``:

::

   SIGNOFF FAIL dsrx (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.54444 ns (at most 0.5), u_los/valid_words[1]$_DFFE_PN0P_/CLK at 4.637, mean 4.093; 3 of 370 port registers over

The pending list was empty for this run, since the flow's own reports had shown no miss; the port skew is not among the figures the flow reports, and it now stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - ``run6``
     - ``run7``
   * - setup, slow corner, func
     - -0.861 ns, 86 endpoints
     - met, +0.059 ns
   * - hold (worst over modes and corners)
     - met, +0.013 ns
     - met, +0.029 ns (fast corner)
   * - transition, load and fanout
     - 50 pins over 1.2 ns, 6 SRAM outputs over 64 fF
     - met
   * - clock slew, typical
     - 4 pins over 150 ps, up to 276.71 ps
     - met, 100.65 ps
   * - port registers within 0.5 ns of the mean clock arrival
     - met
     - 3 of 370 over, up to 0.548 ns (slow corner)
   * - RTL comparison
     - 936 registers differ
     - met (44 of 31,095 compare points rest on 20,000 random cycles, not on a proof)
   * - DRC (the kit's main rules), LVS, routing, antenna
     - pass
     - pass (extra rule sets and density not run)
   * - IR drop, power
     - 0.088%, 151.6 mW
     - 0.153% (1.835 mV), 151.8 mW

Every other check passes as well: lock, design, size, bench, coverage, mutants, structure, crossings, equiv, gatesim, placement, grid, parasitics, corners, macros, constrained, exceptions, sdc and goals.
The sign-off's setup slack (+0.059 ns) is within 3 ps of the flow's own final report (+0.056 ns).

The three late registers take ``rx_valid``.
Their leaf buffer, ``clkbuf_leaf_13_clk_core_regs``, sits at the far end of a branch that a ``sg13g2_buf_16`` (``wire30125``) drives over 0.36 pF, and its delay from that driver is 0.45 ns, against 0.11 to 0.19 ns for the other tree buffers of the path; the leaves around it near the west edge (11 to 16) all arrive 0.65 to 0.85 ns after the mean on placement estimates.
A script that moves them to a new leaf fed from an earlier clock net was first tried on this database before legalisation: no clock net of the register tree with a free load arrives 0.2 to 0.6 ns ahead of the mean within 800 um of them, and the nearest earlier nets with a free load (the balance chains above ``u_align/u_cg_in``, 3.28 to 3.51 ns) brought them to 3.55 to 3.80 ns, early by as much as they had been late, so the script adds a chain of ``sg13g2_buf_2`` sized by the remaining gap (next section).

The project's own checks were run by their scripts on the final database, since ``make signoff`` was stopped after the sign-off run (its sub-make would have rebuilt the second ECO round from a script then being edited): the floorplan and scan check passes (48.07% at the floorplan, core 2,649.12 x 1,655.64 um at 1.600:1, 17 chains of at most 599 flops, all 9,584 flops chained, signals on Metal2 to Metal5, TopMetal2 empty), the scan shift simulation passes through all 9,584 flops of the final netlist, and the four-state reset simulation passes.

The hand-off views were written by ``make views BUILD=build/run7``, one session a corner: abstract LEF, netlist, SDC, SPEF (nominal, slow and fast), Liberty at the slow and fast corners and the GDS; they were not compared with the flat timing.

What failed or went unchecked in this sign-off run:

* the port skew of three registers, as above (answered in the next section);
* the DRC's extra rule sets and the density rules were not run;
* 44 compare points of the RTL comparison rest on random simulation;
* the round-2 log of ``flow/15_eco.tcl`` was overwritten when ``make signoff``'s sub-make started the stage again, so its figures above are those printed during the run and copied here then;
* the timing models were not compared with the flat timing.

Second round again, with the port-register clocks
-------------------------------------------------

``flow/15_eco.tcl`` now first calls ``eco_port_register_clocks`` (``flow/eco_clock.tcl``), and ``make final BUILD=build/run7 THREADS=12`` ran the second round and the final stage again from the same first-round database:

::

   15_eco: 339 port registers, mean clock arrival 4.209 ns, 4 more than 0.35 ns behind it
   15_eco: clk_port_leaf_0 fed from u_align/u_cg_in/clk_balance_4530216 (3.275 ns, 201 um away) through 7 chain buffers: registers at 4.239 ns
   15_eco: routed, extracted
   worst slack max -0.031
   worst slack min -0.458
   15_eco: 30 drivers: 18 buffers inserted, 12 buffers sized up
   15_eco: repaired, before legalisation
   worst slack max 0.056
   worst slack min 0.031
   15_eco: 56 cells new, resized or moved, 0 removed, 69 nets unrouted for rerouting

The four registers (``u_los/valid_words[0]`` to ``[2]`` and ``u_align/valid_stage[1]``) share the new leaf; the -0.458 ns of hold came from the paths they launch into their neighbours, still on the late leaves, and hold repair closed it.
The router took 645 markers to 0 and left no antenna miss.
The final stage's report reads +0.056 ns setup (the solver iteration again), +0.031 ns hold and no pin over the transition, load or fanout limit; 7.98 m of wire and 839,968 vias.
On placement estimates, the port registers' clock arrivals now run from 4.388 to 4.597 ns (the four moved ones at 4.577 ns), against 4.23 to 4.91 ns before; the chain's input wire loads the balance chain of ``u_align/u_cg_in``, which delays that gate's registers by about 0.16 ns.
The layout picture above is of this final database.

Final sign-off
--------------

``make signoff BUILD=build/run7 THREADS=14``, with an empty pending list, ran the whole sign-off on this final database and GDS in 50 minutes, recorded ``runs/signoff.csv``, and then ran the project's own checks:

::

   SIGNOFF PASS dsrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   port_skew/func/slow_1p08V_125C/clk_core: 0.26196 ns (at most 0.5), u_los/valid_words[3]$_DFFE_PN0P_/CLK at 4.363, mean 4.101; 0 of 370 port registers over

Setup +0.059 ns and hold +0.028 ns (fast corner) over both modes and three corners, no transition, load or fanout miss, clock slew at most 100.67 ps at the typical corner, IR drop 0.153% (1.835 mV) at 151.9 mW, DRC 0 on the kit's main rules, LVS, routing and antenna pass.
Port registers stay within 0.262 ns of their mean clock arrival in ``func`` at every corner, and within 0.546 ns in ``shift`` (1.2 ns allowed at 25 MHz).
The floorplan and scan check, the scan shift simulation through all 9,584 flops of the final netlist and the four-state reset simulation pass as well (``build/run7/make_signoff2.log``).
``make views BUILD=build/run7`` then wrote the hand-off views of this final database again, one session a corner (abstract LEF, netlist, SDC, SPEF at three extraction corners, Liberty at the slow and fast corners, GDS).

Left out by this run, as by the first: the DRC's extra rule sets and density; 44 compare points of the RTL comparison rest on random simulation; the timing models were not compared with the flat timing.
