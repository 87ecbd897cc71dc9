run6: clock fanout, scan hold and the routed ECO
===============================================

This run took the frozen RTL and the placement of ``run5`` (the same netlist and the same placed database, -0.029 ns after detailed placement) through a changed clock-tree stage, global routing with SRAM antenna diodes, detailed routing and the new ECO stage on extracted wires, in ``build/run6`` at twelve threads.
It answers the misses of ``run5``'s sign-off: clock drivers over the fanout limit, the hold delay cell on a setup-critical net, and the transition and setup misses that only the extracted wires showed.

Clock tree
----------

The tree builder again left the roots of compact gated subtrees driving all their leaf buffers:

::

   10_cts: clock net clknet_0_u_chien\/omega_clk drives 32 loads, split into 4 groups
   10_cts: clock net clknet_0_g_solver\[0\].u_bm\/omega_clk drives 32 loads, split into 4 groups
   10_cts: 62 buffers split clock drivers to at most 8 loads
   10_cts: largest clock fanout 8 (clknet_0_u_align\/score_clk)

The split comes before the group balancing, which then took the 107 groups' mean late arrivals from 3.076 to 3.870 ns to 3.730 to 3.830 ns with 359 buffers.
The SRAM branch leads by 1.232 ns at the slow corner and 0.476 ns at the fast corner, and SRAM input hold is +0.173 ns (slow) and +0.053 ns (fast) after repair (``reports/cts_sram_branch.txt``, ``cts_sram_hold_*.txt``).

The first attempt of the stage ended at -2.170 ns.
Hold repair had put the same 0.68 ns delay cell as in ``run5`` on ``u_chien/pack_word[2]``, for the scan input of the next flop in its chain, and the setup pass after it strung 60 rebuffer cells in a row on the path to ``u_chien/out_full``:

::

   u_chien/pack_word[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)        4.151
   u_chien/hold30617/X (sg13g2_dlygate4sd3_1)          0.678    4.829
   u_chien/rebuffer31425/X (sg13g2_buf_1)              0.195    5.639
   ...
   u_chien/rebuffer31364/X (sg13g2_buf_1)              0.100   12.442
   u_chien/out_full$_DFF_PN0_/D                                12.686
   slack (VIOLATED)                                            -2.170

The hold path was the shift path into ``u_chien/pack[85]/SCD`` (+0.129 ns with the cell), whose capture clock is 0.34 ns later than the launch at the fast corner, while the same net feeds the search unit's output logic.
Two fixes followed.
Before each hold repair, every scan input with a hold miss whose net also has functional loads gets a buffer of its own (393 in this stage), so the delay cells go on that private net.
After each setup repair, rebuffer chains of four or more are removed.

.. list-table::
   :header-rows: 1

   * - step of the tree stage
     - first attempt
     - final
   * - setup repair
     - -0.060
     - -0.060
   * - hold repair (setup with ``scan_en`` still free)
     - -4.962
     - -0.059
   * - second setup repair, chains removed
     - -0.227 (55-cell chain removed)
     - -0.038
   * - after legalisation, WNS / TNS
     - -0.267 / -1.096
     - -0.069 / -0.207
   * - hold at the fast corner
     - -0.121
     - +0.044

The -4.962 ns of the first attempt is read with ``scan_en`` free, so it holds shift paths at the functional period, and is not a functional miss.

Global route
------------

1,038 antenna diodes went beside the SRAM pins and the gates that SRAM outputs drive before global routing, which ended with no overflow in 3 minutes 15 seconds and 10.22 m of wire.
With global-route parasitics the worst setup slack read -2.913 ns (-222.8 ns total) and hold -0.327 ns.
Repair fixed 74 slew and 4 capacitance misses, then setup to -0.303 ns; 221 scan inputs were isolated and hold repair added 39 buffers.
The stage ended at -0.141 ns worst and -1.365 ns total setup slack, +0.024 ns hold, and 58% utilization.

The remaining transition misses at this stage were on the ``scan_en`` tree, where antenna repair had added diodes after the electrical repair (up to 1.66 ns), and at SRAM clock pins: the tree had four leaf buffers for the twenty SRAM clock pins, each net running up to 1 mm along the macro rows, which gave 0.44 ns against the 0.38 ns of the fast corner's Liberty.
The ECO stage now gives each SRAM a clock leaf buffer of its own beside its pins, driven from the old leaf's input so that the branch keeps its depth.

Detailed routing
----------------

``flow/12_drt.tcl`` cleared the router's violations (41,774 after the first round, 13,754 after the second, 0 at the end) and left one antenna miss after its three repair rounds (``g_solver[0].u_bm/net8744``, cumulative ratio 242 on Metal4 against 200), which the ECO's route later cleared.
Wire 8.16 m, 854,262 vias, -0.141 ns setup and +0.024 ns hold on global-route parasitics.

Routed ECO
----------

Extracted and scaled to the slow extraction corner (x 1.12), the routed design read -1.746 ns worst and -87.659 ns total setup slack, -0.017 ns hold at the fast corner (x 0.88), 283 pins over the transition limit (up to 2.11 ns) and an SRAM output over its 64 fF.
That is close to ``run5``'s sign-off figure (-1.628 ns), where the global-route estimate had read -0.141 ns.

The stage was run three times on this database, by hand, since the stamp of the synthesis had changed in the meantime (a ``make`` would have synthesised again).

* The first stopped with EST-0104 (inconsistent parasitics state) in ``repair_design``: the parasitics had been estimated and the extraction read before the SRAM clock leaves were rebuilt.
* The second estimated the changed nets from the global route and stopped in ``repair_design`` with GRT-0183 (heap underflow during 3D maze routing) on a net that repair had just made.
* The third estimated them from the placement and ran through: 140 buffers and 108 resized cells for 258 slew, 8 fanout and 17 load misses, then setup to -0.156 ns and 20 hold buffers, with 409 cells new, resized or moved and 759 nets routed again (7,071 markers to 0 in five rounds, 10 antenna misses repaired in one more round).

The final stage's extraction then read -0.871 ns and -19.937 ns, +0.010 ns hold, and 55 transition misses (up to 2.07 ns), against -1.746 ns and 283 misses before the ECO.
The long wires of the worst path were left as they were:

::

   u_cwbuf/g_slice[8].u_slice/read_data[14]$_DFF_P_/Q   0.137 pF   slew 0.871   4.573
   ...
   u_cwbuf/_1306_/Y (sg13g2_xnor2_1)                    0.162 pF   slew 2.065  10.643
   u_cwbuf/buf_blk0[23]$_DFF_P_/D                                             10.717
   slack (VIOLATED)                                                           -0.871

A fourth run on a copy of the routed database (``build/run6b``) read the extraction alone, with no estimate, so that the repairs took the extracted wires as they stood and gave only changed nets global-route estimates.
Repair then ended at -0.693 ns before legalisation (against -0.156 ns with the placement estimate, so it saw more of the extracted misses), but after routing the final extraction read -1.256 ns, -28.470 ns in all, and 154 transition misses.
The flow keeps the placement estimate of the third run, which made the final database of this run.
Neither variant buffers the long routed wires that the extraction shows, so the next step is an ECO that buffers each net over the transition limit at its loads by position, from the extracted figures, rather than through the resizer's estimate.

Final database and GDS
----------------------

``flow/14_final.tcl`` placed fill cells, wrote the final database and extracted it at both corners; the GDS is the flow's KLayout merge of the final DEF with the cell and SRAM layouts.
Design area 2,567,429 um2 with the macros, 58% of the core, and 8.16 m of routed wire.
The ECO's new SRAM clock leaves first had the same name for buffer and net, which stopped the sign-off's netlist reader (gatesim, power and IR); the nets were renamed in the final database, and the stage now names them apart.

.. image:: layout_final.png
   :width: 900

Sign-off
--------

``signoff run signoff/dsrx.toml -D build=build/run6 -j 8 --record`` ran every check on the final database and GDS, both modes at the slow, typical and fast corners, in about an hour, and wrote ``runs/signoff.csv``:

::

   SIGNOFF FAIL dsrx (not signed off): 25 passed; failed: clocks; open: rtl, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - ``run5``
     - ``run6``
   * - setup, slow corner, func
     - -1.628 ns, 213 endpoints
     - -0.861 ns, 86 endpoints, 19.08 ns in all
   * - hold, fast corner
     - -0.009 ns on two scan inputs
     - met (+0.013 ns)
   * - transition over 1.2 ns, slow corner
     - 331 pins, up to 1.965 ns
     - 50 pins, up to 2.068 ns
   * - SRAM outputs over 64 fF
     - 5
     - 6, up to 71.55 fF
   * - clock drivers over 8 loads
     - 23
     - 0
   * - clock slew over 150 ps, typical
     - 4 pins, 247.62 ps
     - 4 pins, 276.71 ps
   * - DRC
     - not reported
     - 0 markers on the kit's main rules (extra rules and density not run)
   * - LVS, routing, antenna
     - pass
     - pass
   * - IR drop
     - 0.08%
     - 0.088% (VSS, 1.05 mV), 0.063% (VDD), at 151.6 mW

Every other check passes: lock, design, size, bench, coverage, mutants, structure, crossings, equiv, gatesim, placement, grid, macros, parasitics, corners, power, constrained, exceptions, sdc and goals.
The flow's own final report (-0.871 ns) is within 10 ps of the sign-off's, since both scale the nominal extraction by 1.12 and 0.88.
The RTL comparison still fails (936 registers), because this netlist was synthesised before the hook that keeps the RTL's registers; ``run7`` carries it.
The clock-slew pins hang on an upper tree net beside leaf buffers (``clknet_6_0__leaf_clk_core_regs``, driven by a ``sg13g2_buf_16``, with two registers and four leaf buffers over 757 x 299 um).

The project's own checks on the final database pass: the floorplan and scan check (47.92% at the floorplan, 17 chains of at most 596 flops, signals on Metal2 to Metal5, TopMetal2 empty) and the scan shift simulation through all 9,547 flops of the final netlist.
Both were run by their scripts directly, as the ECO and final stages were.

The hand-off views were written by ``flow/views.tcl``, one session a corner with only that corner's Liberty loaded: the abstract LEF, the netlist, the SDC, the SPEF (nominal, slow and fast), Liberty models at the slow and fast corners (``dsrx_slow``, 1.08 V and 125 C, and ``dsrx_fast``, 1.32 V and -40 C, whose first delay tables read 2.000 and 0.789 ns) and the GDS.
The models were not checked against the flat timing.

What failed or went unchecked:

* setup, transition, SRAM output load and clock slew, as above, stand in ``signoff/pending``;
* the DRC's extra rule sets and the density rules were not run;
* the routed ECO and the final stage of this run, its GDS and its views were run by hand from the scripts of the time, not by ``make``;
* the timing models were not compared with the flat timing.
