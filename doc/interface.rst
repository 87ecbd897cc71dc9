motmot-dsrx interface
=====================

The receiver takes the raw 10.3125 Gb/s downstream line of a 10G-EPON ONU from the SerDes gearbox and hands decoded frames to the MAC on two XGMII-style lanes.
This page gives what is seen at the ports and in the registers.
The line format is stated once, in the plan (section "Line format"), and is not repeated here.

Ports
-----

All ports are synchronous to ``clk_core`` except ``clk_ref``, ``rst_ref_n`` and ``ref_los``, which belong to the reference domain, and the two resets, which are asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - recovered line clock, 137.5 MHz (line rate / 75)
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a synchroniser
   * - ``clk_ref``
     - in
     - 1
     - 25 MHz reference clock, asynchronous to ``clk_core``
   * - ``rst_ref_n``
     - in
     - 1
     - reference-domain reset, active low
   * - ``rx_data``
     - in
     - 132
     - raw line bits from the gearbox, ``rx_data[0]`` first on the line
   * - ``rx_valid``
     - in
     - 1
     - ``rx_data`` holds a new word (25 of every 44 cycles)
   * - ``mac_data0``, ``mac_data1``
     - out
     - 64
     - decoded lane data, octet *k* in bits ``[8k+7:8k]``, lane 0 carries the earlier block
   * - ``mac_ctrl0``, ``mac_ctrl1``
     - out
     - 8
     - XGMII control flag for each octet of the lane
   * - ``mac_valid0``, ``mac_valid1``
     - out
     - 1
     - the lane carries a decoded data block
   * - ``mac_llid``
     - out
     - 15
     - LLID of the current frame
   * - ``mac_accept``
     - out
     - 1
     - the current frame passed the LLID filter
   * - ``mac_llid_valid``
     - out
     - 1
     - ``mac_llid`` and ``mac_accept`` were updated in this cycle
   * - ``mac_fec_status``
     - out
     - 5
     - FEC status, see below
   * - ``mac_mpcp_time``
     - out
     - 32
     - local MPCP time in time quanta of 16 ns
   * - ``ref_los``
     - out
     - 1
     - loss of signal, in the ``clk_ref`` domain
   * - ``test_mode``
     - in
     - 1
     - scan test mode, bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 17
     - scan chain inputs, chains 0 to 15 in ``clk_core``, chain 16 in ``clk_ref``
   * - ``scan_out``
     - out
     - 17
     - scan chain outputs

``test_mode`` and ``scan_en`` must be low in functional operation.
Before scan insertion ``scan_out`` is tied low.

Receive lanes
-------------

Every data block of a framed codeword leaves on one lane, in line order, with its lane valid high.
Parity blocks, idle cycles of the gearbox and everything before codeword lock leave with the lane valid low.
A data block's lane valid is high exactly when ``mac_fec_status[2]`` was high 6 cycles after the cycle in which ``rx_data`` carried the block's first bit.
A lane whose valid is low carries idle characters (data ``0x0707070707070707``, control ``0xFF``).

The lanes follow the XGMII conventions for a 64-bit interface.
A control octet has its ``mac_ctrl`` bit set and carries one of the characters below.

.. list-table::
   :header-rows: 1

   * - character
     - value
   * - idle /I/
     - 0x07
   * - start /S/
     - 0xFB
   * - terminate /T/
     - 0xFD
   * - error /E/
     - 0xFE
   * - sequence /O/
     - 0x9C

The 64B/66B decoder follows IEEE 802.3 Clause 49, except that it decodes only control code 0x00 and ordered-set code 0, as below.
Block types 0x1E, 0x78, 0x33, 0x66, 0x55, 0x4B, 0x2D, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF are decoded.
A block with an invalid sync header (00 or 11) or an unknown type leaves as eight error characters (data ``0xFEFEFEFEFEFEFEFE``, control ``0xFF``).
In every block type a 7-bit control code of 0x00 decodes to /I/ and any other code to /E/ in its own octet.
A block whose ordered-set code is not 0 leaves as eight error characters.

The pin-to-pin latency is measured for each data block from the cycle in which ``rx_data`` carries the block's first bit to the cycle in which its lane valid is high.
It is the same for every block, every bit offset, every error pattern and every run.
The plan gives its value.

Status
------

.. list-table::
   :header-rows: 1

   * - bit of ``mac_fec_status``
     - name
     - meaning
   * - 0
     - corrected
     - the valid lanes of this cycle belong to a decoded codeword in which at least one of the 255 octets, parity included, was in error
   * - 1
     - uncorrectable
     - the valid lanes of this cycle belong to a codeword that was not corrected (uncorrectable, or not decoded)
   * - 2
     - cw_lock
     - codeword lock
   * - 3
     - block_lock
     - block lock
   * - 4
     - los
     - loss of signal, ``ref_los`` synchronised into ``clk_core``

Bits 0 and 1 are low in a cycle with no valid lane.
Two valid lanes in one cycle always belong to one codeword, because four parity blocks separate codewords.
Bits 2 to 4 follow the block's state without the pipeline delay.

An uncorrectable codeword, or one that the decoder could not take, leaves with its 27 data blocks marked invalid, so each of them decodes to eight error characters.
The first sync bit of a data block is not covered by the code.
On read the header of every data block of a decoded codeword is rebuilt from its second bit, so a line error in the first sync bit alone does not damage the block.

Frames and the LLID filter
--------------------------

A frame begins with a start character in lane octet 0 (block type 0x78) or octet 4 (block type 0x33).
The seven octets that follow /S/ are the 10G-EPON preamble: 0x55, 0xD5, 0x55, 0x55, LLID[15:8], LLID[7:0] and CRC8.
CRC8 uses x^8+x^2+x+1 with an initial value of 0, over the five octets from 0xD5 to LLID[7:0], each octet taken least significant bit first, and the remainder is sent highest power first, so the coefficient of x^7 is in octet bit 0.
For example, LLID 0x7FFE gives CRC8 0x1A.
The destination address starts in the octet that follows CRC8.
Octets of a frame are numbered from 0 at the first destination-address octet.

``mac_llid`` and ``mac_accept`` change, and ``mac_llid_valid`` is high for one cycle, in the cycle whose lanes carry octet 0 of the frame.
The MAC samples them there and not with the start character, because the LLID can arrive several cycles after /S/ when parity blocks split the preamble.
They hold their value until the next frame.
Both reset to 0.
When control characters cut the preamble, the pulse still comes where octet 0 would be, with ``mac_llid`` from the octets as they came and ``mac_accept`` low.

A frame is accepted when all of the following hold:

* octet 2 of the preamble is 0xD5 and CRC8 is good,
* LLID[15] (the mode bit) is 0,
* LLID[14:0] is the broadcast LLID 0x7FFE, equals the ``MGMT_LLID`` register, equals a valid entry of the unicast table, or has its bit set in the multicast bitmap.

``mac_llid`` carries LLID[14:0] whether or not the frame is accepted.
Frames are passed to the MAC unchanged apart from management answers, accepted or not.

Management frames
-----------------

An accepted frame whose LLID equals ``MGMT_LLID`` and whose EtherType (octets 12 and 13) is 0x88B5 is a management frame.
It carries three command slots of 12 octets at octets 14, 26 and 38.

.. list-table::
   :header-rows: 1

   * - slot octet
     - field
     - meaning
   * - 0
     - op
     - 0x01 read, 0x02 write, any other value does nothing
   * - 1
     - reserved
     - passed unchanged
   * - 2, 3
     - address
     - register address, octet 2 most significant
   * - 4 to 7
     - data
     - write data, or the read answer, octet 4 most significant
   * - 8 to 11
     - check
     - for a read, the CRC compensation, otherwise passed unchanged

A read is answered in the slot itself.
The data octets are replaced by the register value, and the check octets are XORed with the remainder, modulo the CRC-32 polynomial, of the 4-octet data difference times x^32.
The frame's CRC-32 over the changed octets is then the same as before, so the answered frame leaves with its received FCS, which is good exactly when the request's FCS was good.
A read is answered only when its whole slot lies before the FCS, that is when the slot's last octet is at least five octets before the end of the frame (FCS included).
Otherwise the slot passes unchanged.
A write is staged only under the same rule.
A read in a frame that is later cut short is still answered when its slot and the four octets after it have arrived as data octets.

Writes are staged and committed when the frame ends, only if the FCS is good and the frame held no error character and ended with a terminate character.
A frame cut short by a new start character, an error block or loss of codeword lock commits nothing.
A loss of codeword lock cuts a frame only where its lanes end, so a frame whose blocks all entered the buffer in lock ends normally.
A frame also ends, cut short, when no valid lane arrives for 6 cycles.
Two writes to one register in one frame leave the value of the later slot.
A read of an address that the same frame writes returns the old value.
At most one bitmap write is staged per frame, and a second bitmap write in the same frame is ignored, so the first one stays.

The bitmap macro port has three users in this priority: the LLID lookup of a frame, a management read, and the staged bitmap write.
A staged bitmap write is committed before the first read slot of the next frame.
The lookup of a frame that starts right behind a frame with a bitmap write may see the old or the new word, and that order is free.
A committed register write is seen by the lookup of the next frame.

After a core reset the block clears all 512 bitmap words, both macros in parallel in 256 cycles, before it can reach codeword lock, so no frame reaches the filter while the bitmap is being cleared.
A lookup during the clearing walk answers "not a member".

Registers
---------

Registers are 32 bits wide.
Unused bits read 0, and reads of unused addresses return 0.
Writes to read-only or unused addresses are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x44535258
     - block identifier
   * - 0x0001
     - ``CWSYNC``
     - RW
     - 0x00000042
     - [3:0] good codewords to lock (0 acts as 1), [7:4] bad codewords in a row to lose lock (0 acts as 1)
   * - 0x0002
     - ``MGMT_LLID``
     - RW
     - 0x00007FFD
     - [14:0] management LLID
   * - 0x0003
     - ``MPCP_OFFSET``
     - RW
     - 0x00000000
     - [31:0] offset in time quanta added to each MPCP load
   * - 0x0004
     - ``STATUS``
     - RO
     - 
     - [0] block lock, [1] codeword lock, [2] loss of signal, [3] bitmap clearing walk active
   * - 0x0005
     - ``CORRECTED``
     - RO
     - 0
     - codewords with at least one corrected octet, saturating
   * - 0x0006
     - ``UNCORRECTABLE``
     - RO
     - 0
     - codewords not corrected while in codeword lock, saturating
   * - 0x0010 to 0x0017
     - ``UNICAST0`` to ``UNICAST7``
     - RW
     - 0
     - [15] valid, [14:0] LLID
   * - 0x1000 to 0x13FF
     - ``BITMAP``
     - RW
     - 0 after the clearing walk
     - bitmap word LLID[14:6] at address 0x1000 + 2 x LLID[14:6] + LLID[5], bit LLID[4:0]

A bitmap address selects one half of a 64-bit macro word, so a bitmap write changes only those 32 bits.

MPCP time
---------

``mac_mpcp_time`` counts time quanta of 16 ns.
The core clock gives exactly 5 quanta in 11 cycles, so the counter keeps a phase that advances by 5 each cycle modulo 11 and the time steps by one when the phase wraps.
Both reset to 0.

An accepted frame with EtherType 0x8808 is an MPCPDU, whose timestamp is octets 16 to 19, most significant first.
In the cycle in which ``mac_llid_valid`` is high for the frame, the block starts an elapsed-time count with its own phase, from 0.
When the frame ends with a good FCS, no error character and a terminate character, time and phase are loaded with timestamp + ``MPCP_OFFSET`` + elapsed time, and the elapsed phase.
The loaded time shows on ``mac_mpcp_time`` in the cycle whose lanes carry the frame's terminate, and an MPCPDU must be at least 24 octets long, FCS included.
After a load the time reads timestamp + ``MPCP_OFFSET``, with phase 0, in the cycle whose lanes carry octet 0, and runs on from there.
The loaded time therefore refers to octet 0 of the frame whatever lies between octet 0 and the timestamp, parity blocks included.

Loss of signal
--------------

The core domain flips a toggle at the 16th valid word of ``rx_valid`` after the core leaves reset and at every 16th after it (at least 28 cycles, 204 ns), and a core reset clears the toggle and its count.
The reference domain raises ``ref_los`` when the toggle has not changed for 32 cycles of ``clk_ref`` (1.28 us), and lowers it at the next change.
Counted from the toggle itself, through the synchroniser, ``ref_los`` rises 34 to 36 ``clk_ref`` cycles after the last toggle and falls 2 to 4 cycles after the next one.
Loss of signal is reported on ``ref_los`` and in ``mac_fec_status`` and changes no core state.

Resets
------

Each reset is asserted asynchronously and released in its own domain through a two-stage synchroniser, which ``test_mode`` bypasses.
The core leaves reset at the second rising edge of ``clk_core`` after ``rst_core_n`` rises, or at the first with ``test_mode`` high, and ``mac_mpcp_time`` first reads 1 after the fifth rising edge after the release (the third with ``test_mode`` high).
After a reference reset on a stopped line, ``ref_los`` rises at the 34th rising edge of ``clk_ref`` after the release (the 32nd with ``test_mode`` high), or three edges later when the toggle last stood at 1.

A core reset alone drops block lock, codeword lock and every codeword in flight, returns every register to its reset value, and starts the bitmap clearing walk.
The lanes stay idle with their valids low until new data has passed the full latency.
The toggle stops during a core reset, so ``ref_los`` rises 32 reference cycles later and falls when traffic resumes.
``rx_valid`` is ignored while the core is in reset.

A reference reset alone clears only the watchdog, which restarts as "signal present" with ``ref_los`` low.
The core domain runs on, and its loss-of-signal status follows ``ref_los`` through the synchroniser.
