motmot-dsrx integration notes
=============================

``dsrx`` is a flat hard block of about 125,000 standard cells and 11 SRAM macros, with one core clock at 137.5 MHz and a 25 MHz reference clock.
The raw line from the SerDes gearbox enters on the west edge, the two MAC lanes leave on the east edge, and the reference domain and the test ports sit on the north edge.
This note gives what the chip needs to place, connect, time and test it.
What the ports do is specified in the interface document (*motmot-dsrx interface*), and the plan (*motmot-dsrx plan*) derives the outline, the grid and the clock tree.

Every measured figure below comes from ``run17``, the release run of 1.4, on its final databases (``build/run17/final.odb`` for revision A, ``build/run17/b/final.odb`` for revision B).
Release 1.4 mends three receive-path defects in the RTL and was laid out again from an empty build folder, so its netlist, placement, clock tree and figures are its own, and every table below was refreshed from ``run17``.
The tables marked *(figures script)* were printed by ``scripts/integration_figures.tcl``, whose use is given at the end, and each of them names the run in its title.
``make handoff BUILD=build/run17`` printed them, with the views, the view checks, the SRAM clock lead and the distances from the die edge, into ``build/run17/handoff``.
The scan chains come from the scan shift simulation that ``make signoff BUILD=build/run17`` ran on both final databases, and the port register spread and the IR drop from the sign-off of each revision.

Outline and placement
---------------------

.. list-table:: Outline, ``run17`` (figures script)
   :header-rows: 1

   * - box
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 2,669.28, 1,678.32
     - 2,669.28 x 1,678.32
   * - core
     - 10.08, 11.34
     - 2,659.20, 1,666.98
     - 2,649.12 x 1,655.64

The block is placed unrotated, with its long side west to east.
Its port budgets assume the gearbox next to the west pins and the MAC beyond a channel east of the east pins.
The outline is fixed, and revision B has the same outline, pins and abstract as A (the two LEF files are identical).

The block expects no keep-out outside its die box.
Its cells and Metal1 rails stay at least 9.84 um inside the die edge (the well of the row ends) and its TopMetal1 straps 10.71 um, and only the pins and signal wires on Metal2 to Metal5 enter that margin (``scripts/gds_margins.py`` on ``run17``'s GDS of A and of B).
Away from the pins, A's wires come to within 0.375 um of the edge on Metal2, 0.335 um on Metal3, 0.920 um on Metal4 and 4.520 um on Metal5.
B's come as close on Metal2 to Metal4, and to 1.160 um on Metal5, at the south edge.
The closest are a Metal2 and a Metal3 shape at the west edge, inside the pins' 0.72 um depth, and a Metal4 shape at the east edge.
The chip's own wires on Metal2 to Metal5 must therefore keep each layer's spacing from the die edge, as they do from the abstract's obstruction.
The abstract obstructs Metal1 to TopMetal1 over the whole die box, so the chip routes only TopMetal2 over the block.
The chip must leave the three pin windows below free for its own fan-out on the pin layers.

Pins
----

Signal pins sit on the die edge, 0.72 um deep and 0.2 um wide.
The LEF gives the rectangle of each pin, and the table gives the windows.
Positions are the lower edge of a pin along its edge (y on the west and east edges, x on the north edge).

.. list-table:: Signal pins, ``run17`` (figures script)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - window (um)
     - closest pitch (um)
     - ports, in order along the edge
   * - west
     - Metal3
     - 135
     - 831.50 to 998.66
     - 0.84
     - ``rx_data`` (831.50 to 941.54), ``rx_valid`` (942.38), ``rst_core_n`` (943.22), ``clk_core`` (998.66)
   * - east
     - Metal3
     - 200
     - 712.22 to 879.38
     - 0.84
     - ``mac_accept``, ``mac_ctrl0``, ``mac_ctrl1``, ``mac_data0``, ``mac_data1``, ``mac_fec_status``, ``mac_llid``, ``mac_llid_valid``, ``mac_mpcp_time``, ``mac_valid0``, ``mac_valid1``
   * - north
     - Metal4
     - 39
     - 993.50 to 1,029.98
     - 0.96
     - ``scan_in[16:0]`` (993.50 to 1,008.86), ``clk_ref`` (1,009.82), then ``scan_out[16:0]`` (1,010.78 to 1,029.98) with ``test_mode`` (1,013.66), ``scan_en`` (1,016.54), ``ref_los`` (1,017.50) and ``rst_ref_n`` (1,019.42) among them
   * - south
     - none
     - 0
     -
     -
     -

The supply pins are the TopMetal1 straps (Power).

Clocks
------

``clk_core`` times everything but the loss-of-signal watchdog, which runs on ``clk_ref``.
Each clock enters at one pin and is buffered inside the block, so the chip delivers it to the pin only.
Inside, ``clk_core`` runs through the flow's own tree, built level by level, in which every register sits the same number of stages below the pin (the plan, section Clock tree).
The SRAM clock pins hang on a branch of their own that leads the register tree (the plan, section Margins), so the macros see the clock about 1.69 ns (slow corner) and 0.63 ns (fast corner) before the registers' mean.
``make sram-lead`` on ``run17`` measured the lead with the derate, against the latest SRAM clock pin, at 1.687 and 0.627 ns in A and 1.690 and 0.627 ns in B.
The worst SRAM input hold slack is 0.606 ns at the slow corner and 0.246 ns at the fast one in A, and 0.602 and 0.231 ns in B.

Insertion delay is the arrival at the sinks' clock pins from the clock pin, with the routed wires extracted at each corner and without the SDC's 5% derate, which the chip applies itself.
The extraction is the flow's: nominal at the typical corner, scaled by 1.12 at the slow corner and by 0.88 at the fast one.

.. list-table:: Insertion delay in ns, revision A, ``run17`` (figures script)
   :header-rows: 1

   * - sinks
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``, 9,579 register clock pins, mean
     - 4.157
     - 2.582
     - 1.678
   * - ``clk_core``, register clock pins, range
     - 3.870 to 4.643
     - 2.402 to 2.893
     - 1.558 to 1.893
   * - ``clk_core``, 20 SRAM clock pins, range
     - 1.822 to 2.551
     - 1.143 to 1.580
     - 0.745 to 1.018
   * - ``clk_ref``, 11 register clock pins, mean (range)
     - 0.685 (0.661 to 0.704)
     - 0.423 (0.408 to 0.435)
     - 0.267 (0.258 to 0.275)

.. list-table:: Insertion delay in ns, revision B, ``run17`` (figures script)
   :header-rows: 1

   * - sinks
     - slow
     - typical
     - fast
   * - ``clk_core``, 9,579 register clock pins, mean
     - 4.128
     - 2.564
     - 1.666
   * - ``clk_core``, register clock pins, range
     - 3.848 to 4.601
     - 2.388 to 2.879
     - 1.549 to 1.890
   * - ``clk_core``, 20 SRAM clock pins, range
     - 1.803 to 2.519
     - 1.129 to 1.561
     - 0.735 to 1.006
   * - ``clk_ref``, 11 register clock pins, mean (range)
     - 0.685 (0.661 to 0.704)
     - 0.423 (0.408 to 0.435)
     - 0.268 (0.258 to 0.275)

B keeps A's clock tree, and every insertion delay is a little earlier in B than in A: the register mean by 0.029 ns and the latest register by 0.042 ns (4.601 ns in B against 4.643 ns in A), and the SRAM clock pins by 0.019 to 0.032 ns, at the slow corner.
B's slow extraction gives the nets next to the root less capacitance than A's: ``clk_core_register_root_net`` 52.7 fF against 69.0 fF, ``clk_sram_root_net`` 58.7 fF against 72.7 fF, and ``clk_htree_0_net`` and ``clk_htree_1_net`` 14.3 and 20.6 fF less.
B changes no clock cell. Whether the change lies in those nets' own wires or in the signal wires beside them that B's rounds routed again was not traced, and only the slow corner's extraction was compared.

The Liberty views give each clock pin's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, taken over rise and fall.
For ``clk_core`` they read 1.72 to 4.55 ns at the slow corner, 1.08 to 2.83 ns at the typical one and 0.70 to 1.85 ns at the fast one in A, and 1.70 to 4.51, 1.07 to 2.82 and 0.69 to 1.85 ns in B.
The minimum is the SRAM branch's.

The figures above assume the SDC's driver, an ``sg13g2_buf_2`` at each input pin, and a stronger driver shortens them slightly.
In both revisions each clock pin drives one ``sg13g2_buf_16`` beside it, ``clk_core_root`` about 25 um from the ``clk_core`` pin (21 um east and 4 um north) and ``clk_ref_root`` about 18 um from the ``clk_ref`` pin (5 um east and 13 um south).
These are Manhattan distances from the pin to the buffer's input, on coordinates that the figures script prints to the micrometre.
Each clock pin is therefore a small load, and the edge it needs from the chip is that of a short net.

.. list-table:: Clock pins as loads, ``run17`` A and B (figures script and Liberty views)
   :header-rows: 1

   * - pin
     - net at the pin, slow (pF)
     - Liberty pin capacitance, slow, typical and fast (pF)
     - edge at the pin and at the first buffer with ``sg13g2_buf_2``, slow (ns)
   * - ``clk_core``
     - 0.0389 to 0.0395 (0.0033 of wire)
     - 0.0395, 0.0402, 0.0412
     - 0.116, 0.137
   * - ``clk_ref``
     - 0.0377 to 0.0383 (0.0021 of wire)
     - 0.0383, 0.0392, 0.0403
     - 0.113, 0.134

The net figures include the SDC's 20 fF at each input pin, and so does the Liberty views' pin capacitance, since the views are written with the SDC's loads in place (``flow/views.tcl``): each input pin of the models reads 20 fF more than the block presents, which errs on the side of the chip's driver.
Both clocks were closed with 220 ps of setup uncertainty and 40 ps (A) or 60 ps (B) of hold uncertainty, which must cover the jitter that the chip delivers at the pins.

The two clocks are asynchronous, and the block assumes no relation of frequency or phase between them.
Exactly two single-bit signals cross, each through a two-stage synchroniser: the traffic toggle into ``clk_ref`` and the loss of signal back into ``clk_core``.
Each crossing is bounded by one core period with ``set_max_delay -ignore_clock_latency`` and has no hold check, and the chip's constraints must keep the two clocks apart (no ``set_clock_groups`` and no false path between them) so that the bound stays in force.
The SDC view carries these exceptions.

Resets
------

``rst_core_n`` and ``rst_ref_n`` are active low, asserted asynchronously and released in their own domain through a two-stage synchroniser, so the chip can release them at any time and in either order.
Each clock must run for its reset to be released.
Inside the block a reset pin reaches its synchroniser within one core period (``set_max_delay``), with no hold check.
The interface document (section Resets) gives the cycle-exact release and what a reset of one domain alone does.

After ``rst_core_n`` is released, the core comes out of reset on the second rising edge of ``clk_core``.
The LLID filter then clears all 512 bitmap words, one word of each bitmap macro a cycle, in 256 cycles, while ``STATUS[3]`` reads 1.
Codeword lock, and with it every lane valid, is held off until this walk has ended, so no frame reaches the filter or the MAC before then.
``rx_valid`` is ignored in reset, and the gearbox may run on throughout.
On a clean line, block lock takes up to 62 valid words (about 109 cycles) and codeword lock needs ``CWSYNC[3:0]`` good codewords (2 after reset) and the walk's end.
A data block leaves on a lane 106 cycles after its first bit arrived, and only if codeword lock was up when its word entered the buffer (5 cycles after arrival).
The first frame the MAC can accept therefore starts on the lanes no earlier than about 360 cycles (2.6 us) after the release.
This bound is worked out from the interface figures and was not measured.

Port budgets
------------

The block was closed to the budgets below (``flow/dsrx_func.sdc``, ``flow/dsrx_shift.sdc``).
Input and output delays count from the mean clock arrival at the block's registers, not from the clock pin.
The SDC gives that point as the clock pin of a register whose arrival lies near the mean (``-reference_pin``).
The chip should therefore clock the gearbox's launching flops and the MAC's capturing flops at about the block's mean insertion delay (table above).
The sign-off of ``run17`` kept every ``clk_core`` port register within 0.478 ns (A) and 0.443 ns (B) of that mean at the slow corner, where the spread is largest, in ``func`` and in ``shift`` alike.
In both the furthest is the last flop of chain 0, ``u_cwbuf/g_slice[2].u_slice/read_data[11]``, which drives ``scan_out[0]`` and is clocked after the mean. The sign-off counts the scan ports among the port registers in ``func``, and the spread of the ``mac_*`` and ``rx_*`` registers alone was not measured on the final databases.
The sign-off allows 0.5 ns in ``func`` and 1.2 ns in ``shift``.

.. list-table:: Port budgets
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input delay, min and max (ns)
     - output delay, min and max (ns)
     - driver, load
   * - ``func``
     - ``rx_data``, ``rx_valid``
     - ``clk_core``
     - 0.0, 2.6
     -
     - ``sg13g2_buf_2``, 10 fF
   * - ``func``
     - ``mac_*``
     - ``clk_core``
     -
     - 0.0, 3.6
     - 20 fF
   * - ``func``
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 0.0, 2.6
     - 0.0, 3.6
     - ``sg13g2_buf_2``, 20 fF
   * - ``func``
     - ``scan_in[16]``, ``ref_los``, ``scan_out[16]``
     - ``clk_ref``
     - 0.0, 2.6
     - 0.0, 3.6
     - ``sg13g2_buf_2``, 20 fF
   * - ``func``
     - ``rst_core_n``, ``rst_ref_n``
     - none
     - at most 7.2727 inside the block, no hold check
     -
     - ``sg13g2_buf_2``, 20 fF
   * - ``shift``
     - every port of each domain but the resets
     - its own, 40 ns
     - 0.0, 20.0
     - 0.0, 20.0
     - ``sg13g2_buf_2``, 20 fF
   * - ``shift``
     - ``rst_core_n``, ``rst_ref_n``
     - none
     - at most 40.0 inside the block, no hold check
     -
     - ``sg13g2_buf_2``, 20 fF

The driving cell applies to every input, the clocks included.
``test_mode`` and ``scan_en`` must be low in functional operation, and ``func`` holds them at 0.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
Its pins are the vertical TopMetal1 straps of its own grid, and TopMetal2 is left empty for the chip.
The chip must run horizontal TopMetal2 straps across the block and connect them with TopVia2 to every ``VDD`` and ``VSS`` strap of the table.

.. list-table:: Supply pins on TopMetal1, ``run17`` A and B (figures script)
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - pitch (um)
     - x of the first and last strap's west edge (um)
     - y span (um)
   * - ``VDD``
     - 52
     - 3.0
     - 50.4
     - 46.38, 2,616.78
     - 11.12 to 1,667.20
   * - ``VSS``
     - 53
     - 3.0
     - 50.4
     - 21.18, 2,641.98
     - 10.71 to 1,667.61

The specification allows a static IR drop of 3% per rail over the chip and the block together.
The sign-off of ``run17`` fed the block over every TopMetal1 pin at 1.2 V and the workload's power, and read the drops below, which leave the rest of the 3% to the chip's grid.

.. list-table:: Static IR drop, ``run17`` sign-off
   :header-rows: 1

   * - revision, power
     - ``VDD`` drop
     - ``VSS`` drop
     - left to the chip's grid
   * - A, 117.5 mW
     - 1.085 mV (0.0904%)
     - 0.836 mV (0.0697%)
     - 2.9096% on ``VDD`` (34.9 mV at 1.2 V), 2.9303% on ``VSS``
   * - B, 118.4 mW
     - 1.062 mV (0.0885%)
     - 0.804 mV (0.0670%)
     - 2.9115% on ``VDD``, 2.9330% on ``VSS``

Because the sign-off fed each strap along its whole length, the drop along TopMetal1 between the chip's TopMetal2 straps comes out of the chip's share.
By hand, with the workload current spread evenly over the 52 ``VDD`` straps and TopMetal1 at 0.021 ohm a square, it is about 0.04 mV for TopMetal2 straps 200 um apart and 0.16 mV at 400 um (A's 117.5 mW).

Scan
----

Every one of the 9,590 flops is a scan flop, on 17 chains ordered by placement, one domain to a chain.
Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``, and a chain may hold at most 600 flops.

.. list-table:: Scan chains, ``run17`` final netlists of A and B (scan shift simulation)
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 15 (1, 4, 8, 11 and 14 hold 598)
     - ``clk_core``
     - 598 or 599
   * - 16
     - ``clk_ref``
     - 11

Both clocks shift at 25 MHz (40 ns) with ``scan_en`` high, and the scan ports have half the period outside the block (Port budgets).
``scan_en`` also opens every clock gate.
``test_mode`` high bypasses both reset synchronisers, so that the reset pins reach the flops directly, and both resets must then be held high during shift.
The scan shift simulation shifts through every chain of ``run17``'s final netlists with both clocks at 25 MHz in phase, ``test_mode`` and ``scan_en`` high and the resets high.
No test patterns were generated, and the fault coverage is not known.

SRAM test pins
--------------

The macros' BIST inputs are not brought out.
Every ``A_BIST_*`` and ``B_BIST_*`` input of the 11 macros (1,092 pins) is tied low by ``sg13g2_tielo`` cells, and every ``A_DLY`` and ``B_DLY`` (20 pins) is tied high by ``sg13g2_tiehi`` (figures script, ``run17`` A and B).
The two-port slices' unused functional inputs (port A's read enable, port B's write enable, data and mask) are tied low as well.
The chip therefore cannot run the macros' BIST, and the arrays can be exercised only through the function: the bitmap by management reads and writes, and the codeword buffer by traffic.
The macros are not on the scan chains, while the flops around them are.

Fill and density
----------------

The block holds filler cells (``sg13g2_fill_1``, ``sg13g2_fill_2``) in every free site, but no decap cells, because the kit's decap cells break rule M1.b beside routed Metal1.
It holds no metal fill, and its GDS is the plain merge of the routed layout with the cell and SRAM layouts.
The sign-off's DRC ran the kit's main rule set only, so density was not checked on the block.
Metal fill and the density rules are left to the chip, over the block's area too.

Revisions and views
-------------------

Revision A ships as signed off.
Revision B is the hold and transition ECO on A's final database, with macros, flops, pins and outline unchanged.

.. list-table:: Revisions, ``run17``
   :header-rows: 1

   * - item
     - A
     - B
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - transition limit
     - 1.2 ns
     - 0.8 ns (``eco/dsrx_b.sdc``, read after each mode's SDC)
   * - ``clk_core`` pin
     - drives the root buffer ``clk_core_root`` (``sg13g2_buf_16``) about 25 um from the pin
     - the same; B changes no clock cell
   * - sign-off setup, hold (worst)
     - +0.064 ns, +0.019 ns
     - +0.067 ns, +0.022 ns
   * - instances
     - 124,396 placed
     - 1,356 added, 374 resized or moved, none removed (1.39% of A's, ``make check-eco``)
   * - workload power
     - 117.5 mW
     - 118.4 mW
   * - views
     - ``make views BUILD=build/run17``, in ``build/run17/views``
     - ``make views-b BUILD=build/run17``, in ``build/run17/b/views``

Both view sets hold the same files, written from that revision's final database and extraction, each corner in a session of its own.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - view
   * - ``dsrx.gds``
     - layout, with the SRAM layouts merged in
   * - ``dsrx.lef``
     - abstract: pins, supply straps and the obstruction of Metal1 to TopMetal1 (the same in A and B)
   * - ``dsrx_slow.lib``, ``dsrx_typ.lib``, ``dsrx_fast.lib``
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
   * - ``dsrx.v``
     - final netlist
   * - ``dsrx.spef``, ``dsrx_slow.spef``, ``dsrx_fast.spef``
     - extraction, nominal and scaled by 1.12 and 0.88
   * - ``dsrx.sdc``
     - functional constraints (for B with B's own read after them)

The SDC view holds the ``func`` mode only, and its port delays refer to an internal register's clock pin, which exists in the netlist view but not in the timing model.
With the timing model, the chip uses the budgets of the table above and the shift constraints of ``flow/dsrx_shift.sdc``.
``make check-views`` and ``make check-views-b`` (run by ``make handoff`` on ``run17``) compared each timing model with the flat timing of its final database at the same corner, both without the SDC's derate.
They compared 736 figures at each of the slow, typical and fast corners in each revision (input setup and hold against each clock, clock to output at the maximum and minimum), and none was beyond the limit.
The check prints its figures in ns to three places. The largest difference it printed is 2 ps, at the maximum clock to output of ``mac_mpcp_time[29]`` at the slow corner in B, and 1 ps in A.
They did not compare the supply pins, the clock pins (the reference of every other figure), the resets (bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty arc cannot express) and ``scan_en`` and ``test_mode`` (held by case analysis in ``func``).
The models carry no on-chip variation, and the chip applies its own derate on top of them.
The share that the SDC's 5% derate adds in the flat timing is largest at ``rx_valid`` for input setup (+0.337 ns in A and +0.335 ns in B at the slow corner, +0.132 ns at the fast one), at ``scan_in[1]`` for input hold (+0.291 ns in A and +0.287 ns in B slow, +0.118 and +0.117 ns fast) and at ``scan_out[0]`` for clock to output (up to +/-0.305 ns slow, +/-0.122 ns fast).
The comparison is made at the slews and loads the models were written for, so it does not test them elsewhere.
In each revision the LEF's 376 pins, with 479 rectangles, match the GDS's 479 pin shapes (``check-lef-pins``).

Updating the figures
--------------------

``scripts/integration_figures.tcl`` reads a final database with the SDC and the extraction of one corner, and prints the outline, the pins by edge and layer, the supply straps, the tied macro pins, the insertion delays and the clock pins' nets.
Each corner runs in a session of its own, for example for revision B at the slow corner:

::

   FIGURES_CORNER=slow FIGURES_DB=build/run17/b/final.odb FIGURES_SPEF=build/run17/b/4_final \
       FIGURES_SDC="flow/dsrx_func.sdc eco/dsrx_b.sdc" \
       openroad -no_init -exit -threads 2 scripts/integration_figures.tcl

``FIGURES_CORNER`` is ``slow``, ``typ`` or ``fast``, and for revision A the database is ``build/run17/final.odb``, the extraction ``build/run17/results/final`` and the SDC ``flow/dsrx_func.sdc``.
The keep-out distances, the IR drop and the scan chains come from the GDS, the sign-off and the scan shift simulation instead.
