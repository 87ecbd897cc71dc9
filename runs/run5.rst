run5: scan chains in bands, the first full pass
===============================================

This run took the RTL of ``run3`` and ``run4`` (the frozen RTL, see the README) with the floorplan of ``run4`` and the scan chains ordered in bands, from the floorplan to the final database, in ``build/run5`` (``make place``, ``make congestion``, ``make cts``, ``make route``, ``make final``).

Placement
---------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ns)
     - hold (ns)
     - cell area (um2, with macros)
   * - global placement and stitching (timing-driven)
     - -0.915 / -16.3
     - not judged
     -
   * - repair
     - -0.043 / -0.049
     - not judged
     - 2,406,501, 54%
   * - detailed placement
     - -0.029 / -0.029
     - -0.708 (ideal clocks, no repair)
     - 2,406,501, 54%

The one failing endpoint after detailed placement is in the frame units' FCS term path (``u_mgmt/u_fcs/term_q[21]``, -0.029 ns).
The floorplan check passes (``make check-floorplan PLACED=09_dpl``): 47.92% at the floorplan, 2,667.36 x 1,666.98 um of core at 1.600:1, 5,693 cells in the canyon, 17 chains of at most 596 flops.
That check first failed on this database, because the last flop of chain 6 also drives ``mac_data1[21]`` and the check took the first port it reached as the chain's end; it now takes the ``scan_out`` among them.

Congestion
----------

With the chains in bands, the estimate's wirelength fell from 16.66 m (``run4``) to 9.40 m, and its overflow from 28,709 to 10:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          762306        349958           45.91%             0 /  0 /  0
   Metal3          935934        526874           56.29%             1 /  0 /  3
   Metal4         1130231        105430            9.33%             0 /  1 /  2
   Metal5         1021356        201198           19.70%             1 /  0 /  5
   Total          3849827       1183460           30.74%             2 /  1 / 10

.. image:: congestion_run5.png
   :width: 900

The timing-driven placement also read better (-0.915 ns after stitching against -1.901 ns in ``run4``), since each flop's output no longer carried a scan net across the die.

Clock tree
----------

No rebuffer chain was left by repair.
The balancing took the 107 groups' mean late arrivals from 3.076 to 3.776 ns to 3.635 to 3.742 ns with 274 buffers, and two buffers ahead of the SRAM branch set the lead (``reports/cts_sram_branch.txt``):

::

   clock balance and lead buffers: 276
   register tree mean arrival: 3.706 ns late (slow), 1.718 ns early (fast)
   latest SRAM clock arrival: 2.467 ns late (slow), 1.233 ns early (fast)
   SRAM branch lead: 1.239 ns (slow), 0.485 ns (fast)

SRAM input hold after repair (review finding R4): worst slack +0.061 ns at the slow corner and +0.053 ns at the fast corner.

Setup repair on the tree brought the worst slack from -1.256 to -0.190 ns (three endpoints left, the worst the enable of the search unit's Forney clock gate).
Hold repair, with ``scan_en`` free so that the shift paths are repaired too, found 867 endpoints, the worst still on scan inputs (-0.501 ns at ``u_cwbuf/read_line[9]/SCD``), and inserted 867 buffers.
It put a 0.68 ns delay cell (``u_chien/hold30434``) on the output of ``u_chien/pack_word[2]``, which also feeds that clock gate's enable, and the stage ended at -0.733 ns worst and -54.4 ns total setup slack, with hold at +0.043 ns at the fast corner.
Clock-gate enables are timed against the gate's own clock pin, which is earlier than the group's registers by the depth of the subtree, so they are the first paths to fail.

Global route
------------

Global routing (``flow/11_grt.tcl``, Metal4 on 0.42 um tracks, adjustments 0.3 / 0.3 / 0.1 / 0.15) ended with no overflow, in 4 minutes, with 10.19 m of wire:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          762306        374313           49.10%             0 /  0 /  0
   Metal3          935934        553108           59.10%             0 /  0 /  0
   Metal4         1130231        120463           10.66%             0 /  0 /  0
   Metal5         1021356        223672           21.90%             0 /  0 /  0
   Total          3849827       1271556           33.03%             0 /  0 /  0

With global-route parasitics the worst setup slack read -2.146 ns (-434.5 ns total) and hold -0.298 ns.
Repair there fixed 73 slew and one capacitance misses (90 buffers), took setup from -1.693 ns at 856 endpoints to -0.499 ns worst and -2.887 ns total (74 buffers, 211 resized), and hold, with ``scan_en`` free, to -0.159 ns on a scan input (4 buffers; the rest could not be repaired within the margin).
Antenna repair inserted 167 diodes in two rounds and left no violation on the global route.
The worst setup paths after the stage run from the codeword sync's index registers into the syndrome gearbox (-0.499 ns), from the block decoder into the FCS terms (-0.347 ns), and into the clock-gate enable of a bitmap wrapper (-0.263 ns).

Detailed routing
----------------

``flow/12_drt.tcl`` at twelve threads (about 55 minutes in all) cleared the router's violations in eight rounds:

::

   41,055  13,167  11,530  223  6  2  2  0

The antenna check then found three nets; repair added diodes and the router cleared the 740 markers that the change left in four more rounds, and a second round of antenna repair (6 diodes) routed clean again, after which ``check_antennas`` found nothing.
The routed signal wire is 8.14 m (Metal2 2.41 m, Metal3 3.52 m, Metal4 0.82 m, Metal5 1.40 m, nothing on TopMetal1 or TopMetal2) with 849,465 vias.
At the fifth round the markers were still shorts and spacing faults on Metal2 inside the aligner's area (``drt_drc.rpt-5.rpt``).

Final database
--------------

``flow/13_final.tcl`` placed fill cells without decap, wrote ``final.odb``, the DEF, the netlist and the SDC, and extracted the wires with the kit's rules; the GDS is the flow's KLayout merge of that DEF with the cell and SRAM layouts.
Design area 2,553,306 um2 with the macros, 57% of the core.

.. image:: layout_final.png
   :width: 900

The flow's own timing on the extracted wires (one extraction corner, read at the slow and fast Liberty corners) gives -1.024 ns worst and -17.692 ns total setup slack at the slow corner over ten endpoints, and +0.001 ns hold at the fast corner in ``func``.
The worst paths are a codeword-buffer read word into the output block (``u_cwbuf/g_slice[8].u_slice/read_data[4]`` to ``u_cwbuf/buf_blk0[63]``, -1.024 ns), where an ``sg13g2_xnor2_1`` drives 0.118 pF of wire with a 1.53 ns slew and the capture flop's clock is 0.43 ns earlier than the launch, and the codeword sync's index into the syndrome gearbox (-0.665 ns).
148 pins break the 1.2 ns transition limit, up to 1.76 ns, most of them in the syndrome gearbox and the codeword buffer: wires that the global-route repair did not see as long.
These are the first items for the timing ECO.

Sign-off
--------

``make signoff BUILD=build/run5 THREADS=12`` started the whole ``signoff run`` on the final database and GDS, both modes at the slow, typical and fast corners.
These checks had reported when this record was written:

* pass: lock, size, design, bench, coverage, mutants, structure, crossings, equiv (with ``scan_en`` and ``test_mode`` at 0), gatesim (the synthesised and the final netlist, all twelve runs from three random starts and all ones), placement, grid, antenna, macros, parasitics, corners, power, constrained, exceptions and sdc.
* slack: setup -1.628 ns at the slow corner in ``func`` over 213 of 19,802 endpoints (72.4 ns in all), the worst the codeword-buffer read word into the output block; hold -0.009 ns at the fast corner on two scan inputs of the frame units, in ``func`` and ``shift``.
* electrical: 331 pins over the 1.2 ns transition at the slow corner (up to 1.965 ns), 5 SRAM outputs over their 64 fF load, and 23 clock-tree root buffers of gated trees driving 32 loads against the kit's fanout limit of 8.
* clocks: 4 register clock pins with 247.62 ps of clock slew at the typical corner against 150 ps.
* routing: passes (the router's checker afresh, opens, shorts, inside the die).
* rtl: 938 of 9,501 registers' next states differ from the RTL by the check's comparison, the first in ``u_chien.u_odd.term``, and 75 RTL registers have no partner in the netlist (synthesis merges equal registers, ``u_cwsync.seq[2]`` among them). The final netlist equals the synthesised one and passes all twelve bench runs, so the cause is not yet found; it stays open.
* lvs: passes (the GDS extracted with Magic against the database; the kit's SRAMs are black boxes).
* ir: passes; the VDD drop is 0.08% (0.93 mV worst at 150 mW of workload power), with the net fed over all its TopMetal1 block pins.
* drc had not reported when this record was last written (its extra rule sets ran on one core each for over 1.5 hours; those that had ended reported no error), and the record step, which writes ``runs/signoff.csv``, comes after it; both stand open in ``signoff/pending``.

The project's own checks on the final database, run beside the sign-off: the floorplan and scan check passes (``make check-floorplan PLACED=final``), and the scan shift simulation of the final netlist pushes its pattern through all 9,547 scan flops in their 17 chains and checks it at every scan output (``make scan-shift SCAN_DB=build/run5/final.odb``).
The scan shift first failed here, because its chain tracer followed only buffers and inverters, and hold repair had put delay cells on scan paths; it follows them now, and the broken-chain case still fails on this netlist.

The sign-off's setup figure is 0.6 ns worse than the flow's own report on the same extraction, since it scales the nominal extraction rules by 1.12 for its slow corner.
