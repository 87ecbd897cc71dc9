motmot-dsrx plan
================

The block is the downstream receive path of a 10G-EPON ONU in IHP SG13G2 at 137.5 MHz.
It finds the 66-bit blocks and the RS(255,223) codewords in the raw line, corrects each codeword, descrambles and decodes the blocks, filters frames by LLID, answers management frames in band, and keeps the MPCP time.
The ports and registers are specified in the interface document.

Line format
-----------

The line follows IEEE 802.3 Clause 76 (10GBASE-PR), read here as follows.

* A 66-bit block is sent sync bit 0 first, then sync bit 1, then payload bits 0 to 63, where payload bit 8k+i is bit i of octet k.
  A data block has sync bits 0,1 and a control block 1,0.
* Payload bits of the 27 data blocks of a codeword, control blocks included, are scrambled with the self-synchronising scrambler x^58+x^39+1 of Clause 49, in line order.
  Parity blocks are not scrambled and do not advance the descrambler.
* A codeword is 27 data blocks followed by 4 parity blocks, 31 blocks on the line.
* For the code, each data block drops sync bit 0 and keeps 65 bits (sync bit 1 first).
  The 27 blocks give 1,755 bits, and 29 zero pad bits follow them to make 1,784 bits, or 223 message octets.
  Message bit 8m+i is bit i of message octet m.
  The pad is not sent.
* RS(255,223) over GF(2^8) with p(x) = x^8+x^4+x^3+x^2+1, alpha = 0x02, and generator roots alpha^0 to alpha^31.
  Message octet m is the coefficient of x^(254-m).
  The code is systematic, and parity octet j (j = 0 to 31) is the coefficient of x^(31-j).
* Parity block j (j = 0 to 3) carries parity octets 8j to 8j+7 as its payload octets 0 to 7, with sync headers 00, 11, 11, 00.
* The pad covers bits 3 to 7 of message octet 219 and octets 220 to 222.
  A root of the error locator in octets 220 to 222 makes the codeword uncorrectable.
  In octet 219 only bits 0 to 2 are applied, and the decoded value of the pad bits is dropped.

``rx_data[0]`` is the first bit of a word on the line.
The gearbox gives a word in 25 of every 44 cycles on the pattern of a 75-to-132 bit accumulator.
Starting from 0, each cycle adds 75, and when the sum reaches 132 the cycle is valid and 132 is taken off.
Two idle cycles never follow each other.
A codeword is 15.5 words, so codewords end 26 to 29 cycles apart, 27.28 on average.

Pipeline and latency
--------------------

Every stage runs on ``clk_core`` and moves a valid bit every cycle, so each stage has a fixed delay and the output valid pattern is the input pattern delayed.
Only data registers are gated, each on the valid of its own stage.
The syndrome gearbox and accumulators run every cycle, because a codeword brings 2,040 bits in 15.5 valid words, more than 128 bits a valid cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cycles
   * - ``dsrx_align``
     - input register, 132-bit window over all 66 offsets, header scoring, block lock
     - 4
   * - ``dsrx_cwsync``
     - parity-header hunt, framing tags, codeword lock
     - 1
   * - ``dsrx_cwbuf``
     - nine two-port slices, pattern queue, correction, header rebuild
     - 72 + c
   * - ``dsrx_descram``
     - descrambler over data blocks
     - 1
   * - ``dsrx_dec66``
     - 64B/66B decoder to two lanes
     - 1
   * - ``dsrx_llid``, ``dsrx_mgmt``, ``dsrx_mpcp``
     - LLID lookup, management answers, MPCP load, output flops
     - 7
   * - total
     - ``rx_data`` (a block's first bit) to ``mac_*``
     - 86 + c

Here c = ceil(255/P) is the length of the root search.
The syndromes, the two solvers and the search work beside the buffer and are not on the data path.
The buffer reads each word a fixed delay after the write, long enough that the codeword's decision and the word's error pattern are known by then in the worst case.

The worst case is a codeword whose 16 words arrive as fast as the gearbox allows.
Counted from the cycle in which its word 0 leaves the sync unit:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
     - P = 10
     - P = 11
     - P = 12
     - P = 13
   * - last word of the codeword, at most (15 words on the gearbox pattern)
     - 27
     - 27
     - 27
     - 27
     - 27
   * - syndromes final and solver start (2 after the last word)
     - 29
     - 29
     - 29
     - 29
     - 29
   * - Lambda ready (33 after start)
     - 62
     - 62
     - 62
     - 62
     - 62
   * - Omega ready (8 after Lambda)
     - 70
     - 70
     - 70
     - 70
     - 70
   * - decision (c + 3 after Lambda), at most
     - 65 + c
     - 91
     - 89
     - 87
     - 85
   * - Omega ready plus Forney time for the first word (first pattern one cycle after the decision)
     - 66 + c
     - 92
     - 90
     - 88
     - 86
   * - word 0 corrected (``CORRECT_DELAY``), no earlier than both rows above
     - 71 + c
     - 97
     - 95
     - 93
     - 91
   * - pin-to-pin latency
     - 86 + c
     - 112
     - 110
     - 108
     - 106

The five cycles between the decision and the correction of word 0 come from the pattern rate.
The search unit gives pattern k no later than 2 + 2k cycles after the decision, and the buffer's delay is set so that every word finds its pattern in the queue, which the last data word decides.
The Forney section waits for the decision, although Omega is ready earlier.
Running it right behind the search would bring the first pattern forward and save about four cycles, so that P = 11 would keep its spare cycles. That change is not made.

The limit is 110 cycles.
P = 10 misses it, P = 11 meets it with no spare cycle and P = 12 with two, so P is set to 13, which keeps four spare cycles for later RTL timing fixes.
The latency measured by the testbench is 106 cycles in every run (the ``bench_latency_cycles`` figure of the sign-off).

Decoder structure
-----------------

The solver is the inversionless Berlekamp-Massey algorithm of Reed, Shih and Truong, one iteration a cycle.
To keep the discrepancy off the update path, the next discrepancy is computed a cycle ahead, delta(r+1) = gamma P + delta(r) Q, and registered.
The worst path of the solver is then the Lambda register, one AND-XOR tree, the gamma P product and the delta register.
Omega takes 8 cycles on the same multipliers.
In Omega cycle c (0 to 7) the discrepancy tree gives Omega_(8+c), and the gamma multipliers, with their operand switched from gamma to the syndrome window, give Omega_c.
Pairing Omega_i with Omega_(15-i) on multipliers that each hold one Lambda coefficient does not work, because Lambda_0 would be needed twice in every cycle.

The search evaluates Lambda at P positions a cycle in octet order and keeps a root map.
The Forney section then runs at P positions a cycle from the stored root map and builds one 132-bit pattern per buffer word, splitting octets that cross a block, a word or the dropped sync bit.
Its inverters work in the composite field GF((2^4)^2), which is 130 cells against 449 for a table.

Size
----

The first synthesis at P = 11 counted 100,259 cells, and the synthesis at P = 13 counts the figures below (run ``run1``, ORFS synthesis with ``ABC_AREA``, slow corner).
The architecture estimated 48,000 cells from multipliers and XOR terms, and the customer's statement planned 34,000.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - cells
     - of which buffers and inverters
     - flops
   * - ``dsrx_align``
     - 2,000
     - 6,331
     - 843
     - 878
   * - ``dsrx_cwsync``
     - 700
     - 723
     - 102
     - 204
   * - ``dsrx_syndrome``
     - 10,000
     - 13,865
     - 1,920
     - 559
   * - ``dsrx_bm`` (two)
     - 15,400
     - 24,511
     - 3,592
     - 1,512
   * - ``dsrx_chien`` (P = 13)
     - 12,000 (P = 11)
     - 29,405
     - 3,738
     - 1,737
   * - ``dsrx_cwbuf``
     - 3,000
     - 2,475
     - 137
     - 1,400
   * - ``dsrx_descram``, ``dsrx_dec66``
     - 1,500
     - 3,122
     - 542
     - 343
   * - ``dsrx_llid``, ``dsrx_mgmt``, ``dsrx_mpcp``
     - 3,500
     - 20,440
     - 3,527
     - 2,866
   * - ``dsrx_los``, reset synchronisers, top
     - 300
     - 977
     - 93
     - 23
   * - total
     - 48,000
     - 101,849
     - 14,494
     - 9,522

The sign-off counts 93,958 logic cells (buffers and ties aside) against its bar of 1.5 times the planned 68,000 cells of the locked limits.
The largest departures are these.

* The aligner keeps two input words in a fixed-delay line so that its latency does not depend on the valid pattern, and scores 66 offsets with a counter each.
* Each solver computes the next discrepancy a cycle ahead, which adds three multipliers, and keeps 756 flops.
* The search at P = 13 evaluates Lambda, Omega and the odd part of Lambda at 13 positions a cycle, with 13 inverters and multipliers and two root maps.
* The frame units check the FCS at 16 octets a cycle at any lane alignment, keep a 7-stage lane pipeline (about 1,000 flops) for the read answers, and compute the CRC compensation of three slots.

The planned size of this block is therefore about 102,000 cells, and the outline below was sized from the frozen synthesis.
P is not chosen for size, because the latency leaves only P = 13 with spare cycles.
Nothing was padded or left out to reach a figure.

Unit interfaces
---------------

These are the signals between the units.
Times are in ``clk_core`` cycles, and every unit has a fixed latency, so the output valid pattern is the input pattern delayed.
A byte vector holds element j in bits ``[8j+7:8j]``.

Aligned words (``dsrx_align``)
  ``aln_valid``, ``aln_blk0[65:0]``, ``aln_blk1[65:0]``, ``aln_short``, ``aln_mend_valid``, ``aln_lock``.
  Bit 0 of a block is its sync bit 0, bit 1 its sync bit 1 and bits 65:2 its payload bits 0 to 63.
  ``aln_blk0`` is the earlier block.
  ``aln_valid`` is high exactly ``ALIGN_CYCLES`` (4) after the ``rx_valid`` cycle that carried the first bit of ``aln_blk0``.
  It follows ``rx_valid`` whether or not the aligner is locked, and ``aln_lock`` applies to the word it comes with.
  Four cycles are needed because the second block of a word ends in the next input word, which can arrive two cycles later.
  When the next word comes later than that and the offset is not 0, ``aln_short`` marks the word's second block as cut short.
  In the cycle before the next word, ``aln_blk1`` then carries that block cut again from the line bits, with ``aln_mend_valid`` high and ``aln_valid`` low.

Codeword framing (``dsrx_cwsync``)
  The aligned word, registered, with tags for each block: ``first`` (codeword block 0), ``parity`` (codeword blocks 27 to 30), ``index[4:0]`` (block in codeword) and ``framed`` (the block belongs to a codeword that the sync unit has framed, hunting or locked).
  ``cw_lock`` is the lock state, and ``cw_short`` is the aligner's flag, registered.
  When the word after a short block 26 holds blocks 27 and 28, the unit puts the mended block 26 in place of block 28 and sets ``cw_mend``.
  The sync unit takes back a decision for each framed codeword, good for zero or correctable syndromes.
  It takes ``cfg_cwsync[7:0]`` from the registers and ``walk_done`` from the LLID filter.

Syndromes (``dsrx_syndrome``)
  Gathers codeword octets, computes S_j = r(alpha^j) for j = 0 to 31, and sends each codeword to the solvers in turn as ``solver_start[1:0]``, ``syndrome[255:0]`` and ``solver_tag[3:0]`` (bit 0 is the codeword phase).
  ``solver_start`` comes 2 cycles after the codeword's last word, and ``syndrome`` is valid in that cycle only.
  A codeword whose solver is busy, whose valid pattern was broken (two idle cycles in a row among its words, a last block cut short by two idle cycles in a row after its last word, or a span other than 26 or 27 cycles from its first to its last word), or whose framing changed is not sent, and is reported on ``undecoded_valid`` with its tag.

Solver (``dsrx_bm``, two instances)
  In: ``start``, ``start_tag[3:0]``, ``syndrome[255:0]``, ``scan_en``.
  Out: ``busy``, then ``lambda_valid`` for one cycle exactly 33 cycles after ``start`` with ``lambda[135:0]`` (Lambda_0 to Lambda_16), ``degree[5:0]`` and ``tag[3:0]``, then ``omega_valid`` for one cycle exactly 41 cycles after ``start`` with ``omega[127:0]`` (Omega_0 to Omega_15).
  ``busy`` is high for the 40 cycles after ``start``, and ``start`` may come again in the cycle of ``omega_valid``.
  Lambda is known up to a nonzero factor, and Omega = S(x) Lambda(x) mod x^16 carries the same factor.
  The top ORs the two solvers' valids and selects their data by valid, since the two never finish in the same cycle.

Search (``dsrx_chien``, parameter ``P``)
  In: the solver outputs above, which it captures on their valids, and ``pattern_ready``.
  Out: ``decision_valid`` for one cycle exactly ceil(255/P) + 3 cycles after ``lambda_valid``, with ``uncorrectable``, ``corrected`` and ``decision_tag[3:0]``.
  Then the 14 patterns of the codeword's data-bearing words, in word order, as ``pattern_valid``, ``pattern[131:0]`` and ``pattern_last``, moved when ``pattern_ready`` is high.
  Patterns are given for every decided codeword, uncorrectable ones included.
  A pattern is in the aligned word layout (bit i of ``{blk1, blk0}``), and bit 0 of a block is never set.
  Message bit b = 8m+i of octet m lies in data block j = b / 65 at block bit (b mod 65) + 1, and block j lies in word (j + phase) / 2 of the codeword, lane (j + phase) mod 2.

Buffer (``dsrx_cwbuf``)
  Writes each word with its tags into nine ``dsrx_sram2p`` slices, reads it a fixed number of cycles later, XORs the pattern of a corrected word, and rebuilds each data block's sync bit 0 as the inverse of its sync bit 1.
  Every data block of a codeword that is not decoded (uncorrectable, or not taken by a solver) gets header 11.
  A mended block (``cw_mend``) is stored with its deliver tag set and its data tag clear.
  Out: ``buf_valid``, ``buf_blk0[65:0]``, ``buf_blk1[65:0]``, ``buf_data[1:0]`` (the block is a data block to deliver), ``buf_history[1:0]`` (the block is a data block of a framed codeword, delivered or not, or a mended block), ``buf_corrected``, ``buf_uncorrectable``, and the pulses ``event_corrected`` and ``event_uncorrectable``.
  The events pulse with the buffer output of a codeword's block 0 when that block is delivered, and a codeword that was not decoded counts as uncorrectable.

Descrambler and decoder (``dsrx_descram``, ``dsrx_dec66``)
  Each takes one cycle.
  The descrambler descrambles the payload of ``buf_data`` blocks and takes its history from the payload of ``buf_history`` blocks, so the first block delivered after codeword lock is descrambled with the candidate's blocks before it.
  The decoder gives the lane stream ``lane_valid[1:0]``, ``lane_data[127:0]`` (lane 1 in the upper half), ``lane_ctrl[15:0]``, ``lane_corrected`` and ``lane_uncorrectable``.
  ``lane_corrected`` and ``lane_uncorrectable`` are low in a cycle with no valid lane.

Frame units (``dsrx_llid``, ``dsrx_mgmt``, ``dsrx_mpcp``)
  Take the lane stream, look up the LLID, answer management frames and keep the MPCP time.
  ``dsrx_mgmt`` holds the registers and takes ``status_block_lock``, ``status_cw_lock``, ``status_los``, ``event_corrected`` and ``event_uncorrectable``.
  The last stage drives the ``mac_*`` lanes, ``mac_llid``, ``mac_accept``, ``mac_llid_valid``, bits 0 and 1 of ``mac_fec_status`` and ``mac_mpcp_time`` from flops.

Loss of signal (``dsrx_los``)
  Ports ``clk_core``, ``rst_core_n``, ``rx_valid``, ``clk_ref``, ``rst_ref_n``, ``ref_los`` and ``los_core`` (``ref_los`` synchronised into ``clk_core``).

Lock rules
----------

Block lock
  The aligner scores all 66 bit offsets at once over windows of 31 words (62 blocks, which always hold exactly 8 parity blocks).
  A block counts for an offset when its sync header is 01 or 10.
  Out of lock, at the end of a window the aligner locks to the lowest offset that scored at least 50.
  In lock, it loses lock at the end of a window in which the locked offset scored fewer than 40, and hunts again.
  A clean line therefore locks within two windows (62 valid words).
  Windows are counted in valid words from the core's reset release, and after a loss lock is judged again at the end of the next window.
  A block at offset 65, whose sync bits lie in two words, counts in the window of the word that holds its second sync bit.

Codeword sync
  Out of codeword lock the sync unit hunts for four consecutive blocks with sync headers 00, 11, 11, 00.
  The block after them becomes block 0 of a candidate codeword, and the candidate is framed every 31 blocks from there.
  While hunting, a framed codeword whose four parity headers are not exactly 00, 11, 11, 00, or whose decision is not good, drops the candidate and the hunt starts again.
  A candidate gains codeword lock after ``CWSYNC[3:0]`` good decisions in a row.
  Codeword lock, and ``mac_fec_status`` bit 2, rises at most 8 cycles after the decision of the candidate's ``CWSYNC[3:0]``-th good codeword.
  In lock, parity headers are not checked, and the unit loses lock after ``CWSYNC[7:4]`` bad decisions in a row, where a codeword that was not decoded also counts as bad.
  After losing codeword lock the unit hunts again.
  Block lock loss also drops codeword lock.
  When codeword lock falls, a codeword whose words had all entered the sync unit is still decoded, and one that was still arriving is not sent.
  After a core reset, codeword lock is held off until the bitmap clearing walk has ended.
  A data block leaves on a lane with its valid high when codeword lock was asserted as its word entered the buffer.

Clocks, resets and modes
------------------------

``clk_core`` is the recovered line clock at 137.5 MHz (7.2727 ns) and times everything but the watchdog.
``clk_ref`` is a 25 MHz reference, asynchronous to it, that drives only the loss-of-signal watchdog.
Two single-bit synchronisers cross between them, the traffic toggle into ``clk_ref`` and the loss of signal back into ``clk_core``, each bounded by one core period with ``set_max_delay``.

Each reset is asserted asynchronously and released through a two-stage synchroniser of its own domain, which ``test_mode`` bypasses so that scan controls the reset directly.
Wide data registers sit behind clock gates (``dsrx_cg``, around the kit's ``sg13g2_slgcp_1``) enabled by the valid of their stage, and the solvers and the search behind gates on their activity.
Every gate takes ``scan_en`` as its test enable.

The constraints have two modes.
In ``func`` both test inputs are held low, the core clock runs at 7.2727 ns and the reference clock at 40 ns, with 220 ps setup and 40 ps hold uncertainty and a 5% derate on cells and nets, early and late.
Inputs have 2.6 ns and outputs 3.6 ns outside the block, counted from the mean clock arrival at the registers, and the maximum transition is 1.2 ns.
In ``shift`` both clocks run at 25 MHz with ``scan_en`` high, and the scan ports have half the period outside the block.

Full scan uses separate chains for each clock domain, at most 600 flops a chain: chains 0 to 15 in ``clk_core`` and chain 16 in ``clk_ref``.
The flops are replaced by scan flops before the power grid is built, and the chains are stitched by location after global placement.
With about 9,500 core flops the sixteen core chains hold 594 or 595 flops each, and the reference chain 11, so about 80 more core flops would need a seventeenth core chain and two more scan ports.
The chains are ordered by location, and a synchroniser's first stage is always followed by its second stage, so no chain ends on a first stage.
``scan_en`` drives a tree of buffers with eight loads each.

The clock trees are built after placement by the flow's own tree stage, described under Clock tree below.
Once the tree is built the constraints are read again, so that the port budgets count from the registers' mean clock arrival.

Constraints
-----------

Each mode has an SDC of its own, ``flow/dsrx_func.sdc`` and ``flow/dsrx_shift.sdc``.
Revision B reads ``eco/dsrx_b.sdc`` after either one, which sets its hold uncertainty and transition limit and adds no exception.
Besides the clocks, port budgets and electrical settings, each mode holds six path exceptions, and the two modes hold three case analyses between them.
The sign-off of ``run9`` counts these 15 exceptions in both revisions, and 2,612 excepted endpoints, each counted once for every exception that covers it (16 in ``func`` and 2,596 in ``shift``).
The sign-off of ``run11`` counts 2,634.
We traced each exception on ``run11``'s final database with OpenSTA, one mode a session at the slow corner, collecting the distinct endpoints of the paths that each one covers.
The sign-off gives only the total, which our counts match.

.. list-table:: Endpoints covered by each exception, ``run11`` final database (each count holds for the max delay and again for its hold cut)
   :header-rows: 1

   * - mode
     - exception
     - endpoints
     - which
   * - ``func``
     - reset ports
     - 6
     - ``RESET_B`` of both stages of the two reset synchronisers, and the input of each test-mode bypass gate
   * - ``func``
     - ``clk_core`` to ``clk_ref``
     - 1
     - ``D`` of the first stage of the watchdog's toggle synchroniser (``u_los/u_sync_toggle``)
   * - ``func``
     - ``clk_ref`` to ``clk_core``
     - 1
     - ``D`` of the first stage of the loss-of-signal synchroniser (``u_los/u_sync_los``)
   * - ``shift``
     - reset ports
     - 1,298
     - with ``test_mode`` free, ``RESET_B`` of the 1,276 core flops with a reset and of the 11 reference flops, and 11 antenna diodes on the core reset tree
   * - ``shift``
     - ``clk_core`` to ``clk_ref``
     - 10
     - the toggle synchroniser's ``D``, and ``RESET_B`` of 9 reference flops in ``u_los`` reached from ``test_mode``
   * - ``shift``
     - ``clk_ref`` to ``clk_core``
     - 1
     - as in ``func``

That is 16 endpoints in ``func`` and 2,618 in ``shift``.
Of the 1,276 core flops with a reset, 639 are in ``u_mgmt``, 172 in ``u_cwbuf``, 148 in ``u_dec66`` and the rest spread over the other units.
No SRAM pin, clock gate or output port is covered in either mode.
The 22 endpoints over ``run9``'s figure are the inputs of 11 ``sg13g2_antennanp`` diodes on the core reset tree behind the bypass gate, which the antenna repair after detailed routing placed in ``run11`` (none stand there in ``11_grt``), each counted twice.
A diode has no output arc, so a path ends at its pin.
``run9``'s 2,596 in ``shift`` are twice 1,298, which is ``run11``'s 1,309 less the 11 diodes, but ``run9``'s database is gone, so its split was not traced.
Both figures stand in the record, so the record check fails if the endpoints that the exceptions cover grow by more than 2%.
On ``run12``'s final database the same tracing gives 16 endpoints in ``func`` and 2,608 in ``shift``: 5 antenna diodes on the core reset tree in place of 11, and the ``GATE`` pin of ``u_mgmt/u_regs/u_write_cg``, whose enable takes the core reset. In ``shift`` the bypass brings the reset port straight to that pin, so the port's bound of one shift period and its hold cut cover it as they cover the flops' ``RESET_B``, and in ``func`` it is reached from the reset synchroniser and timed as any register path.
There is no multicycle path, ``set_min_delay``, clock group or disabled arc.

.. list-table:: Timing exceptions, with the endpoints that the sign-off of ``run9`` finds for each
   :header-rows: 1

   * - exception
     - endpoints
     - reason
     - covered by
   * - ``func``: ``set_max_delay`` of one core period with ``-ignore_clock_latency`` from ``rst_core_n`` and ``rst_ref_n``
     - 6: ``RESET_B`` of ``meta`` and ``synced`` in ``u_core_rstsync`` and ``u_ref_rstsync`` (4), and the reset input of each synchroniser's bypass gate (2), where the case analysis of ``test_mode`` ends the path
     - The resets are asserted asynchronously and have no clock, so they get a bound in place of a port budget, short enough that an assertion reaches its synchroniser within a core cycle.
     - The sign-off's crossings check (reset scheme, 4 crossings).
       The wrapper unit test ``reset_synchroniser`` (``tests/unit/front/wrappers_tb.sv``).
       The top-level testbench asserts and releases each reset at a random point of the cycle and checks the cycle of release.
   * - ``func``: ``set_false_path -hold`` from the same ports
     - the same 6
     - The release is asynchronous to the clock.
       Only ``meta`` can go metastable, because ``synced`` loads the 0 that ``meta`` still holds, and ``synced`` takes the settled ``meta`` a cycle later.
     - As above.
   * - ``func``: ``set_max_delay`` of one core period with ``-ignore_clock_latency`` from ``clk_core`` to ``clk_ref``
     - 1: ``D`` of ``u_los/u_sync_toggle/meta``, from ``u_los/toggle``
     - The traffic toggle crosses into the watchdog through a two-stage synchroniser.
       It flips at most once in 28 core cycles (16 valid words), about five reference periods, so a bound of one core period keeps each level in place over several reference edges.
     - The sign-off's crossings check (synchroniser ``u_los.toggle``).
       ``tests/unit/front/los_tb.sv`` runs traffic at five reference periods from 36 to 44 ns (5 to 6 core cycles), in four phases each, and sees no loss of signal.
   * - ``func``: ``set_false_path -hold`` from ``clk_core`` to ``clk_ref``
     - the same 1
     - The clocks are asynchronous, so no pair of edges defines a hold check, and the synchroniser takes an early or a late change alike.
     - As above.
   * - ``func``: ``set_max_delay`` of one core period with ``-ignore_clock_latency`` from ``clk_ref`` to ``clk_core``
     - 1: ``D`` of ``u_los/u_sync_los/meta``, from ``u_los/ref_los``
     - Loss of signal is a level that the core only reports, through a two-stage synchroniser, and the bound keeps its wire within a core cycle.
     - The sign-off's crossings check (synchroniser ``u_los.ref_los``).
       ``los_tb`` checks that ``los_core`` follows each edge of ``ref_los`` within three core cycles.
   * - ``func``: ``set_false_path -hold`` from ``clk_ref`` to ``clk_core``
     - the same 1
     - As for the toggle.
     - As above.
   * - ``shift``: ``set_max_delay`` of one shift period (40 ns) with ``-ignore_clock_latency`` from ``rst_core_n`` and ``rst_ref_n``
     - 1,287: ``RESET_B`` of every flop with an asynchronous reset, 1,276 on ``rst_core_n`` (639 of them in ``u_mgmt``, 172 in ``u_cwbuf`` and 148 in ``u_dec66``) and 11 on ``rst_ref_n``.
       ``test_mode`` is free in ``shift``, and its bypass takes the reset pins straight to the flops.
     - As in ``func``, over the path that scan uses.
     - The top-level testbench also resets each domain with ``test_mode`` high and checks the cycle of release.
   * - ``shift``: ``set_false_path -hold`` from the same ports
     - the same 1,287
     - Both resets are held high through shift (integration notes, Scan), so they never change near a shift edge.
     - The scan shift simulation holds them high.
       No test releases a reset during shift, since the rule forbids it.
   * - ``shift``: ``set_max_delay`` of one shift period with ``-ignore_clock_latency`` from ``clk_core`` to ``clk_ref``
     - 10: the toggle synchroniser's ``D`` as in ``func``, and ``RESET_B`` of the nine reference flops of ``u_los`` (``quiet_cycles[4:0]``, ``toggle_seen``, ``ref_los``, ``u_sync_toggle/meta`` and ``u_sync_toggle/q``).
       ``shift`` times ``test_mode`` on ``clk_core``, and it reaches these pins through the reference synchroniser's bypass.
     - The toggle as in ``func``.
       ``test_mode`` is set before a test and held through it, so its path into the reference domain needs only a bound.
     - The toggle as in ``func``.
       The scan shift simulation holds ``test_mode`` high.
   * - ``shift``: ``set_false_path -hold`` from ``clk_core`` to ``clk_ref``
     - the same 10
     - As in ``func``, and ``test_mode`` does not change during shift.
     - As above.
   * - ``shift``: ``set_max_delay`` of one shift period with ``-ignore_clock_latency`` from ``clk_ref`` to ``clk_core``
     - 1, as in ``func``
     - As in ``func``.
     - As in ``func``.
   * - ``shift``: ``set_false_path -hold`` from ``clk_ref`` to ``clk_core``
     - the same 1
     - As in ``func``.
     - As in ``func``.
   * - ``func``: ``set_case_analysis 0`` on ``test_mode``
     - none counted.
       Both reset synchronisers stay in circuit, so every other ``RESET_B`` is timed from a ``synced`` flop (recovery and removal).
     - Functional operation holds ``test_mode`` low (interface document).
     - The equivalence check runs with ``test_mode`` and ``scan_en`` at 0.
       The sign-off's constrained check requires each to take the other value in some mode.
   * - ``func``: ``set_case_analysis 0`` on ``scan_en``
     - none counted.
       The scan enable tree (``SCE`` of every flop, the test enable of every clock gate) is constant, so the gates' enables are timed in their functional state.
       ``D`` and ``SCD`` are timed in both modes.
     - Functional operation holds ``scan_en`` low (interface document).
     - As above.
   * - ``shift``: ``set_case_analysis 1`` on ``scan_en``
     - none counted.
       The scan enable tree is constant and every clock gate is open.
     - Shift holds ``scan_en`` high.
     - The scan shift simulation through every chain.

Every path exception lies between the two clocks or starts at an unclocked reset port, and the bound from ``test_mode`` in ``shift`` is a crossing into ``clk_ref`` as well.
None lies inside one clock, so no false or multicycle path needs a proof.
The hold cuts on the resets rest on the synchroniser in ``func`` and on the rule that both resets stay high through shift, which the scan shift simulation keeps but does not check.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side west to east, sized so that standard cells and macros fill 48% of the core at the floorplan.
The frozen netlist (the synthesis of run7, at P = 13) gives 1,404,356 um2 of cells and the eleven macros 704,046 um2.
At 48% that is a core of 4,392,500 um2, and at 1.6:1 its height is 1,656.9 um, which rounds to 438 rows of 3.78 um (1,655.64 um), and its width 2,649.02 um, which rounds to 5,519 sites of 0.48 um (2,649.12 um).
The die adds 21 sites (10.08 um) west and east and three rows (11.34 um) south and north for pin access, so it is 2,669.28 x 1,678.32 um (4,479,926 um2).
These boxes were fixed at RTL freeze and stand as figures in the floorplan script.
The floorplan check reports what the current netlist fills of this fixed core and fails if that lies more than one point from 48%.
Room for the B stepping's hold and transition fixes comes from the global placement density of 0.55 over a core that the macros and cells fill to 48%.

The macros follow the data flow.

* The codeword buffer lies along the south edge as a canyon.
  Slices 0 to 4 lie against the south edge, mirrored so that their pins face north, with 20 um gaps (5 x 420 um + 4 x 20 um + 2 x 20 um = 2,220 um, which fits the core width).
  Slices 5 to 8 lie in an inner row about 100 um above, mirrored too, so that their pins face north into the core, with 80 um gaps that let the canyon's wires reach the core.
  The canyon holds the outer slices' write, capture and correction flops, and the inner slices' flops lie north of their row.
  With the inner row's pins facing south into the canyon (``run3``), the flops of both rows sat in the canyon and about 1,700 of their routes had to cross the inner row, which blocks Metal2 to Metal4; 32,530 of the congestion estimate's 37,183 overflow lay over it.
  It has no blockage, because a partial blockage there kept the global placer out of it altogether in ``run1``.
* The two bitmap macros lie side by side along the north edge from the north-east corner (2 x 784 um), pins facing south, with their address and DOUT capture flops under the pin edge.
* The aligner, codeword sync and syndrome unit fall in the west third, the solvers and the search in the middle, and the descrambler, decoder and frame units in the east third, by timing-driven placement from the pins.

``rx_*``, ``clk_core`` and ``rst_core_n`` are on the west edge around its middle, ``mac_*`` on the east edge below the bitmaps, and ``clk_ref``, ``rst_ref_n``, ``ref_los``, ``test_mode`` and the scan ports on the north edge west of the bitmaps.
If the core were narrower than the outer row, slice 4 would move to the north edge west of the bitmaps and the test pins to the north end of the west edge.

Signals use Metal1 to Metal5: the router takes Metal2 to Metal5, and Metal1 is used only inside the cells and for the rails.
The grid is Metal1 rails, Metal5 horizontal straps (1.8 um every 37.8 um) and TopMetal1 vertical straps (3.0 um every 50.4 um), with the block's power pins on TopMetal1.
A macro grid of Metal5 straps every 20 um crosses each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
TopMetal2 stays free for the chip.

The SRAM abstracts carry no antenna data, so the router's antenna check cannot see a long net into or out of a macro.
Every SRAM input driven by logic therefore gets an antenna diode beside its pin, and so does every gate that an SRAM output drives.

After detailed routing the wires are extracted with the kit's rules and scaled by 1.12 and 0.88 to the slow and fast extraction corners.
A scripted ECO then repairs transition, load, setup and hold on these wires, moves only the new and resized cells, and routes only their nets again.
The repairs ahead of routing see estimated wires only, and in ``run5`` the routed design broke the transition limit at 148 pins that they had not seen.
The estimates take per-layer wire figures fitted to ``run7``'s extraction (``flow/wire_rc.tcl``), scaled to the slow and fast corners as the extraction is, because the kit's figures gave Metal5 0.086 fF/um where this block's extraction reads 0.189.
On ``run7``'s routed database, the global-route estimate with the kit's figures read the 100 worst endpoints 0.459 ns better than the extraction on average, and with the fitted ones 0.085 ns worse.

The resizer judges a net by a Steiner tree of its pins, and nets that cross an SRAM row are routed round it: in ``run6`` a sample of 214 nets over 60 fF read a median of 1.13 times their estimate once extracted, and up to 3.6 times.
The ECO therefore places some buffers by rule from the extracted figures before the resizer runs:

* every net over the transition or load limit gets a ``sg13g2_buf_8`` beside its driver (a ``sg13g2_buf_4`` just outside the pin edge where an SRAM output drives it, halfway to the loads where a strong buffer drives it already; a small buffer is sized up instead);
* so does every driver whose edge is slower than 0.4 ns on a path within 0.1 ns of missing setup.

The ECO changes no clock net. It counts the register clock pins whose edge is slower than 0.17 ns at the slow corner (150 ps at the typical corner times 1.18, the smallest ratio of slow to typical clock-pin edges seen, as derived under Routed ECO thresholds).

The resizer then repairs transition and load with a 15% margin, setup and hold, only the new and resized cells are legalised, and only the nets on changed cells are routed again.
Its transition and load repair may not use ``sg13g2_buf_1``: it counts antenna diodes against the fanout limit, which the sign-off does not, and splits such nets on placement estimates, and in ``run16`` one of its ``sg13g2_buf_1`` drove a routed net at 1.46 ns against the 1.2 ns limit.
Those nets are repaired on placement estimates, so the ECO runs three times. Each later round takes the fill out of the round before's final database, reads its extraction, and repeats the rules and the repairs, and the final stage after it fills and extracts again. The third round was added when the second round of a start of ``run11``, at +0.103 ns on its estimates, came out at -0.061 ns on its extraction.

Power
-----

The sign-off measures the block's power on the gate-level workload (``test=workload``, 14,068 ns at the signed-off periods) with the typical corner's Liberty at 1.2 V and 25 C and the typical extraction.
On ``run9`` revision A draws 160.7 mW.
``make power-breakdown`` splits the sign-off's figure for each instance by unit and, inside the clock network, by kind of cell, and fails unless its sums give the sign-off's own clock figure within 0.5% and its total within 0.1%.
On ``run9`` both sums match to the last digit shown.

.. list-table:: Sign-off power figures, ``run9`` revision A, typical corner
   :header-rows: 1

   * - figure
     - mW
     - of total
   * - total
     - 160.657
     - 100.0%
   * - clock
     - 56.725
     - 35.3%
   * - sequential
     - 44.905
     - 28.0%
   * - combinational
     - 45.781
     - 28.5%
   * - macro
     - 13.246
     - 8.2%
   * - internal
     - 104.134
     - 64.8%
   * - switching
     - 56.494
     - 35.2%
   * - leakage
     - 0.028
     - 0.0%

The sign-off counts as clock every cell whose output carries a clock, so its clock figure covers the tree's buffers, the dummy loads, the balance chains and the clock gates.
Its sequential figure is the 9,584 scan flops alone, and macro is the eleven SRAMs.
A cell's switching power is that of the net it drives, so charging the register and SRAM clock pins counts as clock.
Each flop's own internal energy on a clock edge counts as sequential, however.
The Liberty gives about 21 fJ a cycle at a ``sg13g2_sdfrbpq_1`` clock pin with a 0.1 ns edge, which is about 28 mW of the sequential 44.9 mW (an estimate, since the energy depends on the flop's state).
Running the clock therefore costs about 85 mW, more than half of the block's power.

.. list-table:: Power by unit, ``run9`` revision A (counts and mW)
   :header-rows: 1

   * - unit
     - registers
     - mW
     - clock gates
     - mW
     - logic
     - mW
     - macros
     - mW
     - cells
     - mW
   * - ``u_cwbuf``
     - 1,400
     - 6.059
     - 32
     - 0.277
     - 4,766
     - 4.306
     - 9
     - 12.889
     - 6,207
     - 23.531
   * - ``u_mgmt``
     - 2,912
     - 13.274
     - 16
     - 0.100
     - 23,505
     - 7.215
     - 2
     - 0.357
     - 26,435
     - 20.947
   * - ``u_syndrome``
     - 559
     - 3.853
     - 3
     - 0.027
     - 16,415
     - 16.908
     - 0
     - 0.000
     - 16,977
     - 20.788
   * - ``u_chien``
     - 1,750
     - 5.485
     - 42
     - 0.129
     - 28,547
     - 11.108
     - 0
     - 0.000
     - 30,339
     - 16.723
   * - ``u_align``
     - 878
     - 5.039
     - 4
     - 0.039
     - 6,598
     - 2.353
     - 0
     - 0.000
     - 7,480
     - 7.431
   * - ``g_solver[0].u_bm``
     - 756
     - 3.572
     - 3
     - 0.016
     - 12,906
     - 3.614
     - 0
     - 0.000
     - 13,665
     - 7.201
   * - ``g_solver[1].u_bm``
     - 756
     - 3.619
     - 3
     - 0.015
     - 12,742
     - 3.506
     - 0
     - 0.000
     - 13,501
     - 7.139
   * - ``u_descram``
     - 195
     - 1.190
     - 1
     - 0.009
     - 1,595
     - 1.083
     - 0
     - 0.000
     - 1,791
     - 2.282
   * - ``u_dec66``
     - 148
     - 1.259
     - 1
     - 0.008
     - 1,471
     - 0.579
     - 0
     - 0.000
     - 1,620
     - 1.846
   * - ``u_cwsync``
     - 207
     - 1.459
     - 1
     - 0.010
     - 671
     - 0.159
     - 0
     - 0.000
     - 879
     - 1.628
   * - ``u_los``
     - 16
     - 0.062
     - 0
     - 0.000
     - 41
     - 0.009
     - 0
     - 0.000
     - 57
     - 0.071
   * - ``u_core_rstsync``
     - 2
     - 0.012
     - 0
     - 0.000
     - 6
     - 0.000
     - 0
     - 0.000
     - 8
     - 0.012
   * - ``u_ref_rstsync``
     - 2
     - 0.002
     - 0
     - 0.000
     - 5
     - 0.000
     - 0
     - 0.000
     - 7
     - 0.002
   * - top level
     - 3
     - 0.019
     - 0
     - 0.000
     - 503,517
     - 51.036
     - 0
     - 0.000
     - 503,520
     - 51.054
   * - total
     - 9,584
     - 44.905
     - 106
     - 0.630
     - 612,785
     - 101.876
     - 11
     - 13.246
     - 622,486
     - 160.657

``u_cwbuf`` leads because of its nine two-port SRAMs (12.9 mW), and ``u_syndrome`` spends 16.9 mW in its logic.
The top level's 51.1 mW is almost all clock network (48.4 mW), because the tree builder places its buffers and dummy loads in the top.
The remaining 2.6 mW at the top level is mostly repair and port buffers.
Its logic count includes 493,993 filler cells and 1,292 antenna diodes, which draw nothing.
Note that the columns go by cell, so clock buffers inside a unit (its balance chains, for example) count as logic there.

.. list-table:: Clock network power by kind, ``run9`` revision A
   :header-rows: 1

   * - kind
     - cells
     - by cell
     - internal mW
     - switching mW
     - total mW
   * - root and trunk
     - 178
     - 178 ``sg13g2_buf_16``
     - 3.602
     - 3.516
     - 7.119
   * - tree buffers
     - 1,561
     - 1,462 ``sg13g2_buf_16``, 99 ``sg13g2_buf_8``
     - 11.533
     - 7.039
     - 18.575
   * - leaf buffers
     - 735
     - 735 ``sg13g2_buf_16``
     - 11.337
     - 4.332
     - 15.670
   * - dummy loads
     - 882
     - 537 ``sg13g2_inv_1``, 113 ``sg13g2_inv_4``, 70 ``sg13g2_inv_2``, 69 ``sg13g2_buf_8``, 64 ``sg13g2_buf_16``, 22 ``sg13g2_inv_8``, 7 ``sg13g2_inv_16``
     - 1.840
     - 0.000
     - 1.841
   * - balance chains
     - 3,000
     - 3,000 ``sg13g2_buf_2``
     - 7.980
     - 4.186
     - 12.167
   * - clock gates
     - 106
     - 106 ``sg13g2_slgcp_1``
     - 0.501
     - 0.129
     - 0.630
   * - SRAM branch
     - 22
     - 22 ``sg13g2_buf_16``
     - 0.441
     - 0.266
     - 0.707
   * - reference clock tree
     - 3
     - 3 ``sg13g2_buf_16``
     - 0.011
     - 0.006
     - 0.017
   * - clock network
     - 6,487
     -
     - 37.246
     - 19.475
     - 56.725

The kinds follow the cells' names.
The root and trunk are ``clk_core_root``, the ``clk_trunk_`` repeaters, the builder's upper buffers on ``clk_core`` itself (``clkbuf_0_clk_core`` and ``clkbuf_<level>_<n>_0_clk_core``) and five ``sg13g2_buf_16`` named ``wire<n>`` that the builder's wire repair put on long upper nets.
Tree buffers are the builder's buffers on the gated nets below the clock gates, plus the flow's ``clk_fanout_`` and ``clk_leaf_`` buffers.
A builder buffer's name carries the net it drives, and that net name may hold a ``/`` (``clkbuf_leaf_12_u_cwbuf/g_slice[3].u_slice/write_clk``), so such a buffer belongs to the top level and not to ``u_cwbuf``.
Note that 986 of the 1,462 builder buffers among the tree buffers are named ``clkbuf_<level>_<n>__f_<net>``, and in ``run9``'s final netlist 914 of those drive register clock pins directly, like leaves.
Counting them, about 1,900 cells drive the 9,584 register clock pins, five a net on average, because the 106 gated subtrees are small.

Clock gating of the ungated registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 9,584 registers, 7,602 sit behind the 106 clock gates, 11 are on ``clk_ref`` and 1,971 are on ``clk_core`` without a gate, where they draw 13.0 mW on ``run9``.
We looked for a group of ungated registers that holds its value in most cycles of the workload and costs over 1 mW, since gating such a group from its stage's valid would save most of that.
The per-instance figures of ``run9`` and the workload's toggle counts at each register output were summed by RTL register.

.. list-table:: Ungated registers over 0.3 mW, ``run9``, typical corner
   :header-rows: 1

   * - register
     - bits
     - mW
     - output toggles a cycle, mean over bits
     - holds its value
   * - ``u_cwbuf`` ``read_line`` (valid delay line)
     - 88
     - 1.105
     - 0.836
     - no, it shifts every cycle
   * - ``u_mgmt/u_regs`` ``unicast``
     - 128
     - 0.762
     - 0
     - yes
   * - ``u_mgmt`` ``answer_value``
     - 96
     - 0.584
     - 0
     - yes
   * - ``u_mgmt`` ``mac_data1``, ``mac_data0``
     - 64 each
     - 0.543, 0.542
     - 0.30
     - partly
   * - ``u_mgmt`` ``old_now``
     - 96
     - 0.469
     - 0.006
     - mostly
   * - ``u_mgmt`` ``data``
     - 96
     - 0.456
     - 0.006
     - mostly

The only ungated register over 1 mW is the buffer's valid delay line, which changes in every cycle, so a gate would save nothing there.
No single register that holds its value costs over 1 mW.
The four configuration registers of ``u_mgmt/u_regs`` (``unicast``, ``mpcp_offset``, ``cfg_cwsync`` and ``mgmt_llid``, 183 bits) draw 1.09 mW together and never change in the workload, which carries no management frame.
They share one write enable, so from release 1.2 one gate (``u_mgmt/u_regs/u_write_cg``) clocks them only in a cycle in which any slot of a management frame writes a register, and in reset.
The registers keep their own address decode, so a write to another address clocks them and they keep their value.

Release 1.1 left this gate out, because a trial of it failed our unit testbench of ``u_mgmt`` in five of its nine runs, with the management LLID and the MPCP offset wrong after reset.
Both testbenches, ours and the sign-off's, start with the reset low at time zero, so the reset has no falling edge.
A register on the free clock takes its reset value at the first clock edge in reset, but a gated register, whose clock did not run in reset, never did (with the gate on the write enable alone, the sign-off's testbench failed 8 of its 16 runs in the same way).
The gate is therefore open in reset as well, and both testbenches pass unchanged.
By the sign-off's per-instance figures, the cells of ``u_mgmt/u_regs`` (its counters and read decode included) draw 0.383 mW in ``run12`` against 1.440 mW in ``run11``, and ``u_mgmt`` as a whole 17.49 against 18.66 mW.
In silicon the reset acts on the flops without a clock, so the reset term costs only the clock of these registers during reset.

Note also that the ``u_mgmt`` lane data registers (``mac_data0``, ``mac_data1``, ``data``) are on the free clock, while the specification gates wide data registers on their stage's valid.

Expected clock power
~~~~~~~~~~~~~~~~~~~~

To judge the 56.7 mW, we estimate what a plain fanout-8 tree over the same sinks should cost at the typical corner.
The clock makes two transitions a cycle, so each picofarad on the tree costs C V\ :sup:`2` f = 1 pF x (1.2 V)\ :sup:`2` x 137.5 MHz = 0.198 mW.
Every register is clocked in every cycle here, while the workload stops the gated subtrees part of the time, so the estimate is high rather than low.

The tree has 1,200 leaf buffers (9,584 registers in leaves of 8) and 180 buffers above them (150, 19, 3 and the root, with a few repeaters).
The leaves are ``sg13g2_buf_4`` (8 clock pins and the leaf wire, 43 fF), the 150 buffers that drive them ``sg13g2_buf_8`` (94 fF), and the 30 above those ``sg13g2_buf_16`` (nets of 1 to 3 mm).
Wire is counted at 0.1673 fF/um, the fitted clock wire figure of the flow's estimates.
A leaf net holds 8 sinks within about 60 um with its buffer at their centre.
Eight sinks spread evenly over a 60 um circle, with the buffer, span about 83 um in half perimeter, so with the usual factor of 1.4 for a nine-pin Steiner tree a leaf net has about 115 um of wire.
The upper levels span the core (2,649 by 1,656 um) with the same factor, so each of their nets is about 2.2 times the side of the square it serves (171 um for the 150 nets, 480 um for the 19, 1,209 um for the 3).
That comes to 57.5, 20.4 and 8.1 mm, plus about 2 mm from the root buffer at the port, or 88 mm in all.

.. list-table:: Values from the typical Liberty (1.2 V, 25 C)
   :header-rows: 1

   * - cell and pin
     - capacitance (fF)
     - internal energy a cycle, rise and fall (fJ)
   * - ``sg13g2_sdfrbpq_1`` ``CLK``
     - 2.938
     - 21 (in the sequential figure)
   * - ``sg13g2_slgcp_1`` ``CLK``
     - 4.979
     - 29.2 (14.6 on ``CLK``, 14.6 on ``GCLK`` at 20 fF)
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` ``A_CLK``, ``B_CLK``
     - 3.800
     - in the macro figure
   * - ``sg13g2_buf_2`` ``A``
     - 2.619
     - 19.3 at 20 fF
   * - ``sg13g2_buf_4`` ``A``
     - 3.702
     - 36.6 at 40 fF
   * - ``sg13g2_buf_8`` ``A``
     - 8.566
     - 74.5 at 100 fF
   * - ``sg13g2_buf_16`` ``A``
     - 17.050
     - 145.3 at 100 fF, 148.5 at 200 fF

The internal energies are read from the ``internal_power`` tables at a 0.1 ns input edge and the load given, which we chose as typical of the nets in the estimate.

.. list-table:: Estimated clock power of a fanout-8 tree, typical corner (estimate)
   :header-rows: 1

   * - part
     - basis
     - capacitance (pF)
     - internal (mW)
     - total (mW)
   * - register clock pins
     - 9,584 x 2.938 fF
     - 28.16
     - 0
     - 5.58
   * - leaf wires
     - 1,200 x 115 um x 0.1673 fF/um
     - 23.09
     - 0
     - 4.57
   * - leaf buffers
     - 1,200 ``sg13g2_buf_4``, input pins and 36.6 fJ a cycle each
     - 4.44
     - 6.04
     - 6.92
   * - upper levels
     - 88 mm of wire, 150 ``sg13g2_buf_8`` and 30 ``sg13g2_buf_16``
     - 16.52
     - 2.15
     - 5.42
   * - clock gates
     - 106 ``sg13g2_slgcp_1``, always enabled
     - 0.53
     - 0.43
     - 0.53
   * - SRAM pins
     - 20 x 3.800 fF
     - 0.08
     - 0
     - 0.02
   * - total
     -
     - 72.81
     - 8.61
     - 23.0

The estimate comes to 23.0 mW against the 56.7 mW that the sign-off measures on ``run9``.

.. list-table:: Estimate against ``run9``, typical corner (mW)
   :header-rows: 1

   * - part
     - estimate
     - ``run9``
   * - buffers, their wires and the clock pins they drive
     - 22.5
     - 42.1 (root and trunk, tree, leaf, SRAM branch, reference clock)
   * - of which the buffers' internal power
     - 8.2
     - 26.9
   * - clock gates
     - 0.5
     - 0.6
   * - balance chains
     - none
     - 12.2
   * - dummy loads
     - none
     - 1.8
   * - total
     - 23.0
     - 56.7

The difference has a few causes.
The balance chains (3,000 ``sg13g2_buf_2``) that even out the gated groups' arrivals take 12.2 mW, which a plain tree does not spend.
Every buffer of the tree builder is a ``sg13g2_buf_16``, as are the flow's root, trunk and SRAM buffers, and a ``sg13g2_buf_16`` spends about 145 fJ a cycle inside, four times as much as a ``sg13g2_buf_4``.
So the tree's 2,499 buffers (2,400 of them ``sg13g2_buf_16``) take 26.9 mW of internal power where the estimate's 1,380 take 8.2 mW.
About 1,900 cells drive register clock pins instead of 1,200, because the gated subtrees leave their leaves part empty.
The dummy loads add 1.8 mW.
Every figure of the estimated tree and of the estimate column is an estimate.
The ``run9`` figures are the sign-off's, and the capacitances and energies are read from the Liberty.

The level-by-level tree of ``run11`` draws 16.2 mW at sign-off, below the estimate, because the workload stops the gated groups part of the time and most of its leaves are ``sg13g2_buf_2``. Its breakdown by kind is in the record of ``run11``, and the block's workload power fell from 160.7 to 119.4 mW.

Clock tree
----------

We build the clock tree level by level rather than with the stock tree builder.
In release 1.0 the builder put every clock gate on a leaf of the ungated tree, ten buffer stages below the port, and then built each gate's registers two to four stages further down.
The gated groups arrived up to 1.46 ns after the ungated registers at the slow corner, and about 3,000 ``sg13g2_buf_2`` in chains at the groups' entries evened them out (``run8`` and ``run9``).
The builder also used ``sg13g2_buf_16`` for almost every buffer, so the tree drew 56.7 mW of the block's 160.7 mW (Power).

The new tree gives every register the same number of stages below the port, and sizes each cell for its load.

.. list-table:: Stages of ``clk_core`` from the port to a register
   :header-rows: 1

   * - stage
     - cells
     - loads
   * - root
     - ``clk_core_root``, a ``sg13g2_buf_16`` beside the port
     - the register root and the SRAM branch root
   * - register root and trunk
     - ``clk_core_register_root`` and ``clk_trunk_*``, ``sg13g2_buf_16``, at most 400 um apart
     - one, from the west edge to the middle of the core (3 repeaters)
   * - H-tree
     - ``clk_htree_*``, 31 buffers in 5 levels, each at the middle of its half, quarter and so on of the core
     - two each, and the 16 taps at the middle of each sixteenth of the core
   * - tap level
     - ``clk_tap_*``, one level of buffers below each tap
     - at most 8 group heads of that sixteenth
   * - group head
     - two cells: a clock gate and a buffer, or two buffers for an ungated group
     - at most 8 tree buffers
   * - tree and leaf
     - ``clk_tree_*`` and ``clk_leaf_*``, two levels of at most 8 loads
     - registers
   * - SRAM branch
     - ``clk_sram_root``, its trunk, two tree levels and one ``clk_sram_leaf_*`` beside each macro's clock pins
     - the 20 SRAM clock pins
   * - ``clk_ref``
     - ``clk_ref_root`` beside the port and two levels
     - the 11 watchdog registers

A group is the registers behind one clock gate (106 groups, 8 to 463 registers), or the ungated registers of one sixteenth of the core, cut into groups of at most 448 (1,971 registers in 18 groups on ``run9``'s placement).
Each group has two levels of at most eight loads below its head, so it holds at most 512 registers, and a group of up to 64 registers gets a level of one buffer to keep the count.
The leaves are cut by place and hold seven or eight registers, so a full 512 cannot be reached, and the ungated groups stop at 448, which leaves eight places for leaves of seven.
So every register of ``clk_core`` sits 15 cells of tree below the port, one of them a clock gate where the register is gated, plus the lead cells that all registers share and at most two trims for its group, and no register clock pin is on a net of the root, trunk, H-tree or tap level.
A clock gate whose registers would need more than 64 leaves is copied, with the same clock, enable and test enable, and its registers are split by place between the copies until each copy's group fits in 64 leaves.
No gate of this design needs a copy, since the largest gated group (``u_align``'s 463 score registers) fits in 58 leaves, so the copy is shown by a probe of the stage with the limit lowered to 56 leaves (``run13``).
The stage still stops with an error if a group needs more than two levels below its head.
The clock gate is too weak to drive the group's wires, so a buffer beside it does.
The gate and its buffer are moved to the middle of the group's first level, because the placer puts a gate near its enable logic, which can be a millimetre from its registers.
Only the gate's enable wire grows, and it is timed like any data path.

Each cell starts as the smallest buffer that drives its load within about 0.25 ns at the slow corner, that is up to 60 fF for ``sg13g2_buf_2``, 110 fF for ``sg13g2_buf_4``, 250 fF for ``sg13g2_buf_8`` and more for ``sg13g2_buf_16``.
The load is the pins and the wire at 0.1673 fF/um (the fitted clock wire figure), taken at 2.5 times the net's half perimeter for a leaf and 1.3 times for other nets, because the routed leaves of a first attempt of ``run11`` came out at up to 2.6 times their half perimeter and the upper nets at up to 1.5 times.
A leaf wider than 150 um is halved while its group has leaf places left, since its wire alone would slow the edge at its far registers.
On that attempt 42 register clock pins read over 150 ps at the typical corner, the worst 0.200 ns on a leaf of 353 um with 0.155 pF of wire.
It is sized up, for up to three rounds, where the edge at its loads is still slower than 0.18 ns at a register or gate clock pin, or 0.30 ns inside the tree.
The typical corner reads at least 1.18 times faster than the slow one (``run6``), so 0.18 ns keeps a clock pin under the sign-off's 150 ps at typical.
The stage then times the tree at the typical corner itself, in a session of its own with only the typical libraries (``flow/cts_typ_edges.tcl``), and sizes up one step each driver whose register or gate clock pins are slower than 0.133 ns, for up to three rounds.
The 0.133 ns is 150 ps over 1.13, the largest ratio of slew on the sign-off's typical extraction of ``run12``'s final database to the stage's estimate, among the 4,514 clock pins estimated over 0.08 ns.
A driver that is already the largest buffer, or is not a tree cell, stops the stage with an error.
On ``run12``'s placement the slowest clock pin reads 0.128 ns there and no driver is sized (``run13``).
The root, register root and trunk stay ``sg13g2_buf_16``, because each drives 400 um of wire.
A leaf with 8 registers within 60 um is about 50 fF, so most leaves are ``sg13g2_buf_2``.

The groups still differ in wire, mostly between a few registers next to their head and several hundred spread wide.
So after sizing, the flow measures each group's mean arrival at the slow corner on placement estimates and takes the latest mean of a group of at least 32 registers as the target.
A group earlier than that by more than 0.15 ns gets one trim cell ahead of its head, the cell among ``sg13g2_buf_2``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` whose delay comes nearest to what it lacks, and a second one only where one delay cell is not enough.
Two more rounds step each trim cell up or down where its group is still off by more than 0.15 ns.
A gate's trim stands 6 um from the gate's clock pin, so it drives a short wire while the tap buffer drives the long one.
For an ungated group the first cell of its head becomes the trim, so it costs no cell.

The SRAM branch must lead the register tree (Margins).
The flow puts the branch's repeaters on every load further than 400 um from its driver, because the macros lie along 2.6 mm of the south edge and in the north-east corner, and the branch only has to be early, not balanced.
Then it adds cells in front of the register root, a ``sg13g2_dlygate4sd3_1`` while the lead is short by more than 0.15 ns at the fast corner and a ``sg13g2_buf_4`` after that, until the branch leads by 1.0 ns at the slow corner and 0.55 ns at the fast corner, and until every path from a register to an SRAM input holds by 0.065 ns at both corners with the derate and revision B's 60 ps of uncertainty.
The mean lead alone leaves out a register in a group that the trims left early, and the derate on the part of the clock paths that is not shared.
A cell in front of the SRAM root, which shortens the lead, is added only while that hold slack stays above 0.215 ns.
On ``run12``'s placement the hold slack is 0.169 ns when the mean lead is met, so the mean lead decides (``run13``).
The 0.10 ns over the 0.45 ns of the specification covers the 0.065 ns drop from estimate to extraction seen in ``run7`` and the 0.06 ns at the fast corner by which a trimmed group may stay early.
The fast corner decides, so the slow lead ends near 1.4 ns (1.396 and 0.519 ns on ``run10``'s estimates, with the 0.50 ns target of that run), and the SRAM nearest the root leads by more than that, which the write side loses from its 5 ns of slack.

.. list-table:: Expected tree (placement estimates of the tree stage, ``run9``'s placement)
   :header-rows: 1

   * - figure
     - release 1.0 (``run9``)
     - this plan
   * - cells of both trees, clock gates aside
     - 5,499 (3,000 of them balance buffers)
     - about 2,200: about 2,100 tree cells, about 100 trims and 3 lead cells
   * - largest cell
     - ``sg13g2_buf_16`` at nearly every leaf
     - ``sg13g2_buf_2`` at most leaves, ``sg13g2_buf_16`` on the root, trunk and upper H-tree
   * - stages from the port to a register
     - 12 to 17
     - 15
   * - register mean arrival, slow / fast corner
     - 3.775 / 1.546 ns (after balancing)
     - about 4.5 / 1.7 ns, set by the SRAM lead rather than by the tree's depth
   * - clock power, typical corner
     - 56.7 mW (sign-off)
     - about 20 to 25 mW (Power, Expected clock power)

The insertion delay is about the same as before, because the SRAM branch itself is about 3.1 ns deep at the slow corner and must lead by 0.50 ns at the fast corner, which is about 1.4 ns at the slow one.
The typical corner lies between the two, at about 2.7 ns.
Each run's record gives the tree stage's figures and the final database's figures from the sign-off.
On ``run11``, the release run of 1.1, the final database has 2,197 clock cells (96 trims and 3 lead cells among them), the registers' mean insertion delay is 4.113, 2.551 and 1.659 ns at the slow, typical and fast corners without derate, the SRAM branch leads by 1.656 ns (slow) and 0.611 ns (fast), and the sign-off reads 16.2 mW of clock power and 109.6 ps at the slowest register clock pin at the typical corner.
The register clock pins arrive over 0.92 ns at the slow corner, more than the groups' trimmed means suggest, so the port registers lie up to 0.423 ns (A) and 0.467 ns (B) from their mean.

Margins
-------

The SRAM clock-to-output is about 5.1 ns of the 7.27 ns period at the slow corner, so every macro input comes straight from a flop and ``DOUT`` goes straight into a flop.
The read path then has about 1.8 ns of slack before wires with ideal clocks.
SRAM input hold is up to 0.98 ns on the address and 1.06 ns on the bitmap data and mask at the slow corner, so the macros' clock pins must hang on a branch about 1.0 ns ahead of the register tree (at least 0.45 ns at the fast corner, judged on the final database with its extraction).
An early macro clock moves the launch of the read path earlier, so the read path gains the lead, while the address and write side, which the macro captures, loses it from its 5 ns of slack.
The flow builds the branch from its own root buffer and delays the register tree's root, one buffer at a time, until the branch leads by at least 1.0 ns late at the slow corner and 0.50 ns early at the fast corner on placement estimates.
The 0.05 ns above the 0.45 ns covers the drop from estimate to extraction, which was 0.065 ns in ``run7`` with the kit's wire figures.
``scripts/sram_lead.tcl`` measures the lead on the final database, one corner a session, and the record of each run gives both.

Routed ECO thresholds
---------------------

Besides the limits themselves, the routed ECO and revision B's rounds act on four figures: slow edges over 0.4 ns, paths within 0.1 ns of missing setup, register clock edges over 0.17 ns, and revision B's touch-up within 2% of a limit.
Each must cover the gap between what the flow reads when it acts and what the sign-off reads on the final layout.
That gap has two parts.

The first is the drop from a round's own estimate to the extraction after it, since a round repairs the nets it changes on placement estimates.
The run records and the logs of ``run9`` give these figures for the worst setup slack (slow corner, ``func``) and the worst transition.

.. list-table:: Estimate before legalisation against the extraction after each round (ns)
   :header-rows: 1

   * - round
     - setup, estimate
     - setup, extracted
     - transition, estimate
     - transition, extracted
   * - ``run7`` A, first
     - +0.053
     - -0.031
     - not recorded
     - 1.32 (26 pins over 1.2)
   * - ``run7`` A, second
     - +0.056
     - +0.056
     - not recorded
     - under 1.2
   * - ``run9`` A, first
     - +0.033
     - -0.164
     - 1.18
     - 1.28 (``scan_en`` tree)
   * - ``run9`` A, second
     - +0.110
     - +0.104
     - 1.19 (``scan_en`` tree)
     - 1.169 (sign-off)
   * - ``run9`` B, round 1
     - +0.189
     - +0.130
     - 0.79
     - 1.14
   * - ``run9`` B, round 2
     - +0.162
     - +0.161
     - 0.79
     - 0.95
   * - ``run9`` B, round 3
     - +0.161
     - +0.161
     - 0.79
     - 0.79
   * - ``run9`` B, round 4 (touch-up)
     - +0.161
     - +0.161
     - 0.76
     - 0.740 at most (sign-off)

The drop is large in a first round, whose new nets are routed longer than their estimate, and close to nothing in the rounds after it.
The worst path after ``run9``'s first round runs through ``fanout36104``, a ``sg13g2_buf_2`` that the round's own repair inserted, which drives 0.178 pF at a 0.572 ns edge once routed.
In ``run7``'s revision B the first three rounds read 1.71, 1.17 and 0.7996 ns once extracted, against the 0.8 ns limit that each had repaired to with a 15% margin.

The second part is the sign-off's own extraction.
It uses the flow's rules on the same layout and scales capacitance by the same 1.12, so in ``run9`` it gives every net of A's final database exactly the flow's capacitance (99,112 nets over 1 fF compared).
It leaves the resistance at nominal where the flow scales it by 1.12 as well, so it reads edges and delays a little faster (the slowest register clock pin of ``run9`` reads 0.130 ns in the flow and 0.123 ns in the sign-off).
Its setup slack was 0.001 ns (A) and 0.006 ns (B) above the flow's final figure in ``run9``, and 0.003 ns above in both revisions of ``run7``.
In ``run7`` and ``run9`` the sign-off read no worse than the flow's final extraction.

Paths within 0.1 ns of missing (``eco_slow_path_drivers`` in ``flow/13_eco.tcl`` and ``flow/eco_round.tcl``)
  On the extraction at the start of each round of A, the rule takes up to 1,000 endpoints in each path group whose setup slack is under 0.1 ns, one path each, and buffers every driver on them whose edge is slower than 0.4 ns (by the rules under Floorplan).
  It must reach every path that the resizer will try to repair, because the resizer cannot repair a long routed wire, so the window is at least the resizer's setup margin of 0.05 ns.
  A path above that margin stays positive as long as the round costs it less than its slack, and a closing round has cost at most 0.006 ns from its estimate to its extraction (``run9``, none in ``run7``).
  That gives 0.056 ns, which rounds up to the 0.1 ns of the scripts.
  A first round loses more (0.197 ns in ``run9``), but on nets that it creates itself and that no window on the starting extraction can see, so the ECO runs later rounds for them. A second round can also lose more than 0.056 ns where it changes many nets (0.164 ns on a start of ``run11``, from +0.103 to -0.061 ns), which the third round takes up.

Edges over 0.4 ns (the same procedure)
  A slow edge costs delay in the gate that receives it.
  By the kit's slow-corner tables, ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and ``sg13g2_o21ai_1`` at 23 fF and ``sg13g2_buf_2`` at 47 fF switch 0.11 to 0.14 ns later behind a 0.4 ns edge than behind a 0.1 ns one, which is the edge of a ``sg13g2_buf_8`` into 0.1 pF.
  One edge over 0.4 ns therefore costs a path about the whole 0.1 ns window, and the threshold follows from the window.
  The edge is read on the extraction, so no estimate error enters it.
  In ``run9`` the rule's buffers alone took the worst setup slack from -0.222 to +0.064 ns in the first round (115 drivers) and from -0.164 to +0.110 ns in the second (30 drivers).

Register clock edges over 0.17 ns (``eco_report_register_clocks``, same scripts)
  At the start of each round of A the flow counts the register clock pins whose edge is slower than 0.17 ns at the slow corner and names the worst.
  The count changes nothing, because the tree stage hangs every register on a leaf and the ECO holds the clock.
  Up to ``run7`` the rule also gave such registers a leaf of their own (nine in ``run7``).
  It watches the sign-off's limit of 150 ps at the typical corner, which the routed rounds do not time (the tree stage times it on placement estimates).
  To flag every pin that may break that limit, the threshold must be 150 ps times the smallest ratio of slow to typical clock-pin edges.
  That ratio was 1.18 at the slowest pins of ``run6`` (326 against 277 ps) and 1.30 to 1.65 over all 9,604 register clock pins in the sign-off of ``run9``, and the flow reads slow edges a little slower than the sign-off does (above).
  150 ps times 1.18 is 177 ps, which rounds down to 0.17 ns.
  Up to release 1.1 the scripts counted at 0.16 ns, which would need a ratio of 1.07 that no run has shown, and from release 1.2 they count at 0.17 ns.
  In ``run9`` no pin was over either figure (worst 0.130 ns).

Touch-up within 2% of a limit (``eco/b_touch_up.tcl``)
  Revision B's last round buffers the drivers of nets over 0.784 ns (98% of 0.8 ns) and of SRAM outputs over 62.7 fF (98% of the macros' 64 fF), reading the SRAM nets exactly from the net report, and then repairs transition to 0.784 ns with no further margin.
  Its margin must cover what the sign-off can read above the last round's extraction, and the estimate error on the few nets that the touch-up changes.
  Neither has been measured above zero.
  The sign-off reads the same capacitance and faster edges (above), and in ``run7`` its worst transition in B was 0.747 ns where the flow read 0.75 ns.
  Round 3 of ``run9`` read 0.79 ns on estimates and once extracted, and round 4 read 0.76 ns on estimates and at most 0.740 ns in the sign-off.
  What remains is the resolution of the flow's violator report, which left out a miss of 0.44 fF (64.44 fF at ``B_DOUT[10]`` in ``run7``) and prints transitions to 0.01 ns.
  1 fF is 1.6% of 64 fF and 0.01 ns is 1.3% of 0.8 ns, so the derived margin is 2% (0.784 ns and 62.7 fF).
  Up to release 1.1 the scripts used 5%, which no measured difference supports, and from release 1.2 they use 2% (0.784 ns and 62.7 fF).
  At 5% the touch-up changed 2 cells in ``run9`` and 9 in ``run7``, so the change saves little.


Revision B
----------

The B stepping raises the hold uncertainty to 60 ps and lowers the transition limit to 0.8 ns on every net, for the customer's low-temperature qualification.
It is a script on revision A's routed final database, and A's outline, pins, macros, flops and clock tree stay as they are.
Its constraints are A's, with ``eco/dsrx_b.sdc`` read after them in each mode.

Under those constraints A's final database is close on hold and far off on transition.
In ``run7`` the first ECO round read +0.016 ns setup, -0.048 ns hold and 3,263 pins over 0.8 ns at the slow corner on the flow's extraction.
Most of those nets were repaired against 1.2 ns with a 15% margin, so they sit between 0.8 and 1.02 ns.

Each ECO round (``eco/b_eco.tcl``) does the following on the routed database and its extraction:

* keeps every flop size away from the resizer and holds the clock nets and the buffers that drive them, so that no flop or tree cell is resized, moved or removed (the clock gates have no other size);
* gives every net over the transition or load limit a buffer beside its driver by the rules of the routed ECO (Floorplan), except that small buffers are left to the resizer to size up;
* repairs transition and load with a 15% margin, with the test inputs left free so that the scan enable tree is repaired too, then setup, hold with a 30 ps margin over the 60 ps uncertainty (scan paths included), and setup again;
* legalises only the new and resized cells and routes only their nets again.

The nets that a round changes are repaired on placement estimates, so the ECO runs three such rounds, each on the extraction of the one before.
A fourth round (``eco/b_touch_up.tcl``) then buffers the drivers of nets within 2% of the transition limit and the SRAM outputs within 2% of their load limit, since the sign-off extracts the layout again and can read a few picoseconds or a fraction of a femtofarad more than the flow.
``eco/b_final.tcl`` fills and extracts after each round.
In ``run7`` the rounds changed 1,965, 169, 21 and 9 cells, and the pins over a limit fell from 3,263 to 60 and 19, and after the third round to one SRAM output 0.4 fF over its load limit, which the flow's violator report had left out.

The ECO may touch at most 4% of the instances, and its hold buffers must take less than 8% of the standard-cell area.
``make check-eco`` measures both against A's final database, and also fails if any macro or flop moved, changed size or went away.
The sign-off of revision B (``signoff/dsrx_b.toml``) has the same limits with a 60 ps hold uncertainty on every clock, and freezes A's logic, clock tree, ports, pins and outline.
The locked limits fix the transition limit at 1.2 ns, so the 0.8 ns limit stands in B's SDC, which the sign-off's electrical check reads.
Its equivalence check compares B's final netlist with the synthesised netlist, as A's does.
