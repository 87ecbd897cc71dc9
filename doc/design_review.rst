motmot-dsrx design review
=========================

The plan was reviewed twice before design work by reviewers who had no part in it and were given only the requirements and the plan.
Each finding below was shown with a failing case, and the plan was fixed before the RTL was written.
The last column names the bench run (``+test=NAME``), assertion or run record that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A clock gate on ``rx_valid`` over the front end makes latency jitter by a cycle, and a syndrome unit clocked only on valid cycles falls 7 octets behind per codeword.
     - Valid bits move every cycle and only data registers are gated. The gearbox and syndrome accumulators run every cycle.
     - ``workload`` (constant ``latency_cycles`` over 48 codewords), assertion in ``dsrx_syndrome`` that syndromes are final within 2 cycles of the last word
   * - R2
     - serious
     - A 16-octet burst inside one buffer word cannot be corrected by a byte FIFO that pops one value a cycle.
     - The Forney section writes one error pattern per buffer word in the word's own bit layout, and a short queue sits before the correction.
     - ``burst`` (burst in one word, octet split across words, octet split across the dropped sync bit)
   * - R3
     - serious
     - With Omega taking 16 cycles, 16 errors in the first word leave too little time before that word is corrected.
     - Omega takes 8 cycles on the solver's 17 multipliers, and the latency table has a row for the first word's pattern.
     - latency table in the plan, ``burst`` (burst in word 0)
   * - R4
     - serious
     - SRAM input hold is up to 1.06 ns at the slow corner, so a 0.5 ns early SRAM clock branch misses hold.
     - The SRAM clock branch leads the register tree by about 1.0 ns at the slow corner and at least 0.45 ns at the fast corner, judged on the final database with its extraction; the tree stage aims at 0.50 ns on estimates.
     - post-CTS hold at the SRAM pins at slow and fast corners in ``runs/run3.rst`` (lead 1.360 / 0.470 ns, hold +0.133 / +0.047 ns after repair), ``runs/run4.rst`` (lead 1.253 / 0.493 ns, hold +0.065 / +0.056 ns) ``runs/run6.rst`` (lead 1.232 / 0.476 ns, hold +0.173 / +0.053 ns) and ``runs/run7.rst`` (lead 1.263 / 0.494 ns, hold +0.090 / +0.051 ns); sign-off hold of ``run6`` and ``run7`` met at every corner; on ``run7``'s final databases with the sign-off's extraction the lead reads 1.238 / 0.429 ns in revision A and 1.277 / 0.439 ns in revision B (``runs/run7_b.rst``), below the planned 0.45 ns at the fast corner, with SRAM hold still met; ``make sram-lead`` reads 1.221 / 0.437 ns on ``run7`` A and fails there, and ``run8`` has not reached its final database
   * - R5
     - serious
     - Counted from multipliers and XOR terms the units need about 45,000 cells, not 34,000.
     - The first synthesis counts each unit and sets P, and the planned size is corrected if needed.
     - first synthesis record in runs/ (``run0``), cell table in the plan
   * - R6
     - serious
     - The solver iteration built plainly is 7.72 ns against 7.27 ns.
     - One merged discrepancy tree, delta as the late operand of matrix-form update multipliers, no mux on the Lambda side.
     - placed timing at the slow corner in runs/ (no solver path among the failing endpoints of ``run2``, ``run3`` or ``run4``); the five worst setup paths of ``run6``'s sign-off report all end in the codeword buffer's output block; in ``run7``'s final database the worst setup path is the solver iteration (``g_solver[1].u_bm/window[260]`` to ``delta[7]``, +0.056 ns in the flow's report), and setup is met at sign-off (+0.059 ns)
   * - R7
     - serious
     - The bitmap macros do not fit in the east half of the north edge, inner-row gaps of 40 um failed global route, and the outline arithmetic gave 46.4%.
     - Bitmaps side by side from the north-east corner, inner-row gaps of 80 um, a fallback that moves an outer-row slice north, outline arithmetic corrected.
     - floorplan check in CI (passes on ``run2`` to ``run4``), global-route estimates in ``runs/run3.rst`` and ``runs/run4.rst`` (38,935 and 28,709 overflow, most of it over the inner row); with the scan chains in bands, global routing of ``run5``, ``run6`` and ``run7`` ended with no overflow
   * - R8
     - serious
     - After reset the bitmap holds unknown bits, so a multicast frame gets an unknown accept flag, and a reset during a write can move the SRAM address inside its hold window.
     - A clearing walk of all 512 words after a core reset, lookups during it answer "not a member", and the wrapper's address and data flops have no reset.
     - ``resets`` (multicast frame and write in the first frame after reset), four-state reset check
   * - R9
     - serious
     - A management write commits before the FCS is known, recomputing the FCS makes a bad request good, a runt frame meets a read slot on the bitmap port, and two bitmap writes overflow a one-entry buffer.
     - Writes are staged and committed at a good frame end, at most one bitmap write per frame, port priority lookup then read then write, reads of a written word return the old value, the received FCS is kept.
     - ``mgmt`` (bad FCS, truncated frame, runt then start, read after write, two writes)
   * - R10
     - serious
     - One line error in the uncoded first sync bit turns a clean data block into an error block.
     - Each data block's header is rebuilt on read from its second sync bit, or forced invalid when the codeword is not corrected.
     - ``syncbit``
   * - R11
     - moderate
     - Codewords end 26 to 29 cycles apart, so at P = 10 a load cycle between searches makes every other codeword overrun.
     - The spacing is stated as 26 to 29 cycles, and the next Lambda is staged so searches run back to back.
     - ``workload`` (every phase of the gearbox pattern)
   * - R12
     - moderate
     - A core reset stops the watchdog's toggle, and a reference reset could report loss of signal into the core.
     - The watchdog restarts as "signal present", loss of signal changes no core state, and the interface says that ``ref_los`` rises after a core reset.
     - ``resets`` (each domain reset alone in mid-traffic)
   * - R13
     - minor
     - A toggle that flips every valid word aliases against the 40 ns reference clock.
     - The toggle flips once every 16 valid words, and the timeout is several toggle periods.
     - ``los`` (aliasing reference phase)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - An MPCP load taken when the timestamp arrives sets different times for a frame whose timestamp is split from its first octet by parity blocks, and a frame with a bad FCS can still load.
     - The elapsed time is counted from octet 0, and the load happens at the frame end only with a good FCS and no error character.
     - ``mpcp`` (split and unsplit timestamp load the same time, bad FCS does not load)
   * - S2
     - serious
     - When a frame's FCS lies in the last data block of a codeword, the terminate block arrives after four parity blocks, too late to recompute the FCS of an answered management frame.
     - Each read slot carries four check octets that take the CRC difference, so the received FCS stays valid.
     - ``mgmt`` (read answer in a frame that ends after parity blocks)
   * - S3
     - serious
     - When parity blocks split the preamble, the LLID and the bitmap lookup arrive after the start character has left, so the MAC would sample the previous frame's LLID and accept flag.
     - LLID and accept are specified valid from the cycle that carries octet 0, with a strobe, and the frame stage holds the data long enough for the lookup.
     - ``llid`` (LLID split from the start character by parity blocks)
   * - S4
     - serious
     - A management write committed in the first frames after a core reset can be erased by the clearing walk.
     - Codeword lock is held off until the clearing walk has ended, so no frame reaches the filter during it.
     - ``resets`` (bitmap write in the first frame after reset)

Clock tree review
-----------------

The level-by-level clock tree of release 1.1 (plan, Clock tree) was reviewed by a reviewer who had no part in it and was given only the requirements and the plan.
The review was held on the plan as committed with the tree stage, and the first run of the new tree, ``run10``, was already under way.
The first fixes to C1, C2 and C3 went into the tree stage after ``run10``, so ``run10`` shows each case without its fix, and ``run11`` with it.
What those fixes left open went into the stage after release 1.2 and is shown by ``run13`` and its probes of the tree stage on ``run12``'s placement.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The tree sizes a driver up only once, and only where the slow-corner edge at a clock pin exceeds 0.20 ns, while the sign-off's limit is 150 ps at the typical corner and the plan's own slow-to-typical ratio of 1.18 allows only 0.177 ns slow. A ``sg13g2_buf_2`` at its 60 fF ceiling gives 0.203 ns. No clock cell may change after the tree stage.
     - The stage sizes up for up to three rounds until every register and gate clock pin is at most 0.18 ns at the slow corner, which is 0.153 ns at the worst ratio of 1.18 and 0.138 ns at ``run9``'s ratio of 1.30. The case occurred on the routed database of a first attempt of ``run11``: 42 register clock pins over 150 ps at the typical corner, on leaves whose wire came out at 2.6 times their half perimeter, so leaves wider than 150 um are halved and sized for 2.5 times their half perimeter. From ``run13`` the stage also times the tree at the typical corner, in a session of its own, and sizes up each driver whose clock pins read over 0.133 ns there (150 ps over 1.13, the largest ratio of extracted to estimated typical slew seen on ``run12`` among pins estimated over 0.08 ns), for up to three rounds, and it stops with an error where such a driver cannot be sized.
     - ``run11`` sign-off: 109.6 ps at the slowest register clock pin at the typical corner (A), 111.3 ps (B). ``run13``: 0.128 ns at the slowest clock pin on estimates, nothing sized; its probes: with the slow-corner rounds left out, the typical pass read 0.146 ns, sized one driver up and then read 0.129 ns; with the target at 0.125 ns, the stage stops on ``clk_tree_1853``, already ``sg13g2_buf_16``
   * - C2
     - moderate
     - The SRAM lead is judged on mean arrivals without the 5% derate, and its 0.05 ns allowance above 0.45 ns at the fast corner is less than the 0.065 ns drop from estimate to extraction seen in ``run7``. With the derate on the non-common path, a bitmap input at the fast corner is left with +0.019 ns of hold slack (60 ps uncertainty), and -0.04 ns for a flop in a group that the trims left 0.15 ns early.
     - The fast lead is aimed at 0.55 ns on estimates (0.45 ns, the 0.065 ns drop seen in ``run7`` and 0.06 ns of trim tolerance, less rounding). From ``run13`` the lead loop also goes on until every path from a register to an SRAM input holds by 0.065 ns at both corners, with the derate and revision B's 60 ps of uncertainty, and it adds a cell before the SRAM root only while that slack is over 0.215 ns.
     - ``run11``: sign-off hold +0.024 ns (A) and +0.027 ns (B) at the fast corner; ``make sram-lead`` 0.611 ns (A) and 0.612 ns (B) fast lead, worst SRAM input hold slack 0.231 and 0.216 ns. ``run13``: derated SRAM input hold -0.465 ns before the first lead cell and 0.169 ns when the loop stops
   * - C3
     - moderate
     - A group of exactly 512 registers fits two levels of eight only if every leaf is full. Location clustering leaves some leaves at seven, so such a group needs a ninth tree buffer and breaks the fanout or the stage count. A gated group over 512 has no rule.
     - The ungated groups are cut at 448 registers. From ``run13`` a clock gate whose registers need more than 64 leaves is copied, with the same clock, enable and test enable, and its registers are split by place between the copies. The stage still stops with an error if a group needs more than two levels. No gate of this design needs a copy (the largest group, ``u_align``'s score registers, has 463 registers in 58 leaves).
     - ``run10`` and ``run11`` tree stages (largest group 463 registers, every group built in two levels). ``run13`` probe with the limit at 56 leaves: ``u_align/u_cg_score/u_gate`` copied, groups of 232 and 231 registers, largest fanout 8, ``make check-clock-tree`` passes on the stage's database
   * - C4
     - moderate
     - The plan does not say where a trim cell stands. A ``sg13g2_dlygate4sd3_1`` driving 538 um to a head in the far corner of its sixteenth gives a 0.78 ns edge at the slow corner.
     - Each trim is placed beside the pin it drives (6 um from a gate's clock pin, or as the first cell of an ungated head beside its second cell), so it drives a short wire and its input wire is driven by the tap buffer. The plan now says so.
     - ``run10`` tree stage: slowest clock edge 0.292 ns, inside the tree
   * - C5
     - minor
     - The plan says every register sits exactly 15 cells below the port, but the lead buffers in front of the register root and the trims add cells.
     - The plan now gives 15 cells of tree, plus the lead cells shared by all registers and at most two trims for a group.
     - plan, Clock tree
   * - C6
     - minor
     - The stated insertion delay and lead do not agree: a 2.6 ns branch and a 1.0 ns lead give 3.6 ns, not 4.5 ns. The fast-corner lead sets the lead cells, so the slow lead ends near 1.3 ns, and the SRAM nearest the root leads by about 3 ns, which the write side loses from its 5 ns.
     - The plan now says that the fast lead sets the lead cells and gives the slow lead that follows.
     - ``run10`` tree stage: lead 1.396 ns slow and 0.519 ns fast; write-side setup is in the sign-off's slack
   * - C7
     - minor
     - The expected clock power cites a section that the plan did not have.
     - The Power section with its estimate is in the plan.
     - plan, Power
