run15: release 1.4
==================

This run was to be the release run of 1.4, which mends three receive-path defects of release 1.3's RTL and keeps 1.3's flow.
Each defect showed at the ports of ``dsrx`` at P = 13 and P = 11, and each now has a unit test that fails on 1.3's RTL and passes on the RTL of commit ``bb36ef0``.
The run was stopped in revision A's second routed ECO round, at -1.113 ns of setup, so release 1.4 is not laid out or signed off, and release 1.3 stays the signed-off design.

The defects and their fixes
---------------------------

Descrambler history at codeword lock.
``dsrx_descram`` advanced its history only on delivered blocks, and a block is delivered only when codeword lock was up as its word entered the buffer.
The data blocks of the candidate's codewords never entered the history, so the first block delivered after every lock, from reset and after each loss, was descrambled with the history left from before.
The buffer now gives ``buf_history``, every data block of a framed codeword, delivered or not, and the descrambler takes its history from those blocks.

Blocks across an idle gap.
``dsrx_align`` cuts a word's upper block with the next word's first bits, which it takes from stage 2 or stage 1.
After two idle cycles or more, stage 1 still held the word itself, so at a bit offset above 0 the block ended in a copy of its own word's first bits.
When the cut-short block was a codeword's last (parity block 30 in the upper half of its 16th word), the codeword was decided with the copied bits, left decoded, and counted in ``CORRECTED`` although the line carried no error.
When it was block 26, the codeword was rightly not sent, but the copied bits entered the descrambler's history and block 0 of the next decoded codeword left wrong with no error mark.
The aligner now flags such a word (``aln_short``), and the syndrome gearbox marks a codeword not ok when its last block is cut short, so it is not sent.
When the next word reaches stage 2, the short word is still in stage 3 and the output flops are idle, so the aligner cuts the block again there from the line bits.
The sync unit keeps that mended block in place of parity block 28 when the next word holds blocks 27 and 28, and the buffer tags it for the descrambler's history only.

Read after write in one frame.
``dsrx_mgmt`` read the register file at the return stage, three cycles after a read's launch, while the frame's own staged writes commit two cycles after its last lane enters.
A read launched less than three cycles before that commit returned the frame's own new value, with check octets to match.
The return pipeline now carries a 4-bit register index, and when a frame's commit writes a register that one of its own reads in flight will read, the value from before the commit is held and that read returns it.
With three slots a frame, at most one register can be both read and written by one frame.
The bitmap path reads its macro in the launch cycle, and the staged bitmap write reaches the port only after the commit, behind any read, so it had no such race (3,000 placements of the test pass on 1.3's RTL).

The first version of the fixes (commit ``dc175c9``) carried the register values through the return pipeline and the mended block in 66-bit copies, 253 flops in all.
The 16 core scan chains hold at most 600 flops each, 9,600 in all, and 1.3 had 9,573, so CI on ``33496ab`` stitched chains of 614 and 615 flops::

    FAIL scan_chains: 17 chains for 17 scan_in ports, longest 615 flops (limit 600), 9837 flops chained
    scan-shift: chain 3 holds 615 flops, more than 600

A first start of this run on ``33496ab`` was stopped in its global placement when CI reported this, and the build folder was emptied.
Commit ``bb36ef0`` rebuilt both fixes with the block flops that were already there and the held value, 6 flops in all: 9,590 flops, 9,579 of them on ``clk_core``, in chains of 598 and 599.

Tests
-----

.. list-table:: Unit tests of the defects (``make unit``)
   :header-rows: 1

   * - test
     - on 1.3's RTL
     - on ``bb36ef0``
   * - ``rx``: first block after lock, from reset and after a loss, offsets 0 and 29, P = 13 and 11
     - fail, the first block after each lock wrong
     - pass
   * - ``rx``: two idle cycles, and a 150-cycle stop, after a codeword's last word, offsets 11, 33 and 51
     - fail, the codeword decoded with status 01 and ``CORRECTED`` = 1
     - pass
   * - ``rx``: two idle cycles after block 26, offsets 11, 33 and 51
     - fail, block 0 of the next codeword wrong
     - pass
   * - ``mgmt``: ``read_after_write_same_frame``, 91,404 placements
     - fail, 8,744 placements answered with the frame's own write
     - pass, 0 placements fail
   * - ``mgmt``: ``bitmap_read_after_write_same_frame``, 3,000 placements
     - pass
     - pass

The ``rx`` suite drives the whole block from lines that its generator builds with the reference model and checks every delivered block, its latency and ``mac_fec_status[1:0]``. On 1.3's RTL 22 of its 24 checks fail.
In the management test all 8,744 conflicts of ``bb36ef0`` fell on a read in the return stage before the last, and the held value answered each of them (a probe counter in a scratch copy of the RTL, not committed).
The top-level testbench passes on ``bb36ef0`` with 106 cycles of latency and 27.298 cycles a codeword, as on 1.3.
CI passed all eight steps on ``bb36ef0`` in 1,029 s at three threads beside this run, with line and branch coverage of 98.92% and 98.33% (99.0% and 98.8% in release 1.3) and the same two mutant survivors, which ``make mutants-formal`` proves equivalent again.

How the run went
----------------

One script in a clean clone of commit ``bb36ef0``, with its build folder empty at the start, at the 12 threads that the Makefile pins::

    make signoff BUILD=build/run15

It started at 18:02:39.
Synthesis gave 100,035 cells and 9,590 flops (1.3: 99,910 and 9,584).
The stages up to the routed database ran as in 1.3, with the figures below.

.. list-table:: Stage ends and worst setup slack at the slow corner (flow logs, ``build/run15``)
   :header-rows: 1

   * - stage
     - ended
     - worst setup slack (ns)
   * - synthesis to ``06_pdn``
     - 18:07:03
     -
   * - ``07_gpl``, timing-driven
     - 18:29:36
     -
   * - ``08_repair`` and ``09_dpl``
     - 18:31:27
     - -0.345 (ideal clocks)
   * - ``10_cts``
     - 18:39:43
     - -0.273
   * - ``11_grt``
     - 18:46:59
     - -2.318 on the global route before its repair, -0.766 after
   * - ``12_drt`` with extraction
     - 19:12:15
     - -0.353 (extracted, as the first round read it)
   * - first routed ECO round (``13_eco``, ``14_final``)
     - 19:27:27
     - -1.113 (extracted)

The tree stage built 2,188 tree cells with 127 groups, and the leaf fanout stayed at 8::

    10_cts: 127 groups, 102 trimmed (89 cells added), means 3.591 to 3.912 ns at the slow corner
    10_cts: register mean 4.691 / 1.783 ns, latest SRAM 3.111 / 1.190 ns, lead 1.579 / 0.593 ns (late slow / early fast), SRAM input hold 0.157 ns

The first routed round lost a nanosecond
-----------------------------------------

The first round's setup repair built three new chains of single buffers in ``u_mgmt``, and its estimate before legalisation read -0.147 ns::

    13_eco: chain u_mgmt/rebuffer33856 to u_mgmt/rebuffer33827, 30 cells
    13_eco: chain u_mgmt/u_frame/rebuffer33902 to u_mgmt/u_frame/rebuffer33867, 36 cells
    13_eco: repaired, before legalisation
    worst slack max -0.147
    13_eco: after the ECO, global-route wires for the changed nets
    worst slack max -1.234

The round's final database read -1.113 ns on ``u_dec66/lane_ctrl[0]`` to ``u_mgmt/read_pending[1]``, whose path runs through the 30 buffers of the first chain, 0.10 to 0.19 ns each, all placed within 20 um of each other.
After global routing the flow only reports such chains, since their removal crashed the router in ``run7``.
The second round's setup repair had run for over 25 minutes at -1.113 ns when the run was stopped at 20:23, because a release run could no longer end in this session.

We then ran the three routed rounds again on ``run15``'s routed database in a build folder of their own, with ``-skip_buffering`` on every setup repair of the rounds (commit ``11da540``) and the rounds' rule-placed buffers unchanged.
No new chain was built, and the rounds ended as below.

.. list-table:: Worst setup slack at the slow corner, extracted, after each round
   :header-rows: 1

   * - round
     - ``run15``
     - probe with ``11da540``'s rounds
   * - first (``14_final``)
     - -1.113
     - -0.287
   * - second (``16_final``)
     - not reached
     - -0.106
   * - third (``18_final``)
     - not reached
     - -0.122 (TNS -0.213, hold +0.030)

The probe's four remaining misses all end in ``u_mgmt/held_value`` and start at ``u_mgmt/op[1][7]``::

    -0.122 Startpoint: u_mgmt/op[1][7]$_DFFE_PP_ Endpoint: u_mgmt/held_value[1]$_DFF_P_
    -0.050 Startpoint: u_mgmt/op[1][7]$_DFFE_PP_ Endpoint: u_mgmt/held_value[10]$_DFF_P_

This is the new held value of a read that its own frame's commit overtakes.
Its register select waits for the read launch (slot order and the bitmap grant), then for the conflict terms, then for the 16-way register multiplexer.
The register that a frame both reads and writes is known from the frame's own slot fields well before its commit, so the select can be taken from those fields, or registered a cycle early, without the launch in its path.
That change to ``dsrx_mgmt`` is the next step, and then a new release run from an empty build folder.

Not checked
-----------

- Revision B, the final databases, the sign-off runs, ``make release`` and ``make handoff`` of ``bb36ef0``. None of them ran.
- The probe's rounds were not carried on to a final database and GDS, and they ran outside ``make`` on a copy of ``run15``'s build folder.
- The probe in the management test counted the held reads in a scratch copy of the RTL, and the counter is not in the repository.
