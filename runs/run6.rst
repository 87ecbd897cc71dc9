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
