Rosetown-TCAL interface
=======================

Rosetown-TCAL receives calorimeter tower slices on a 48-bit source-synchronous bus, finds the local maxima of each slice, calibrates their energy in ``NUM_LANES`` calibration lanes and sends the eight highest calibrated maxima of every slice on a 12-bit forwarded bus. This document gives what is seen at the pins and in the registers, in enough detail to verify the chip from. Bit 0 is the least significant bit everywhere, and "cycle" means a ``core_clk`` cycle unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 155 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``rx_clk``
     - in
     -
     - input bus clock, 77.5 MHz nominal, asynchronous to ``core_clk``
   * - ``rx_data[47:0]``
     - in
     - ``rx_clk``
     - input bus data, and the scan inputs on bits 7 to 0 in test mode
   * - ``rx_ctrl[2:0]``
     - in
     - ``rx_clk``
     - bit 0 word valid, bit 1 first word of a frame, bit 2 frame is a configuration packet
   * - ``tx_clk``
     - out
     -
     - forwarded output clock, ``core_clk`` divided by 2
   * - ``tx_data[11:0]``
     - out
     - ``tx_clk``
     - output bus data, and the scan outputs on bits 7 to 0 in test mode
   * - ``tx_ctrl[2:0]``
     - out
     - ``tx_clk``
     - bit 0 word valid, bit 1 first word of a frame, bit 2 frame is a readback
   * - ``test_mode``
     - in
     - static
     - 1 selects test mode (scan and reset bypass), 0 in operation
   * - ``scan_en``
     - in
     - ``core_clk``
     - 1 shifts the scan chains, 0 in operation
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``
     - in, in, in, out, in
     - ``tap_tck``
     - IEEE 1149.1 test access port, with ``tap_trst_n`` an asynchronous reset, active low

The core and I/O supply pads are listed in the specification's floorplan section.

Input bus
---------

``rx_data`` and ``rx_ctrl`` are sampled on the rising edge of ``rx_clk``. A word with ``rx_ctrl[0]`` low is ignored. A word with ``rx_ctrl[1]`` high opens a frame. ``rx_ctrl[2]`` of that first word says whether the frame is a slice (0) or a configuration packet (1), and ``rx_ctrl[2]`` is ignored on the other words. The bus carries at most one word per ``rx_clk`` cycle, and ``rx_clk`` must lie within 2% of half the ``core_clk`` frequency. The throughput and latency figures are stated at exactly half.

Slice frames
~~~~~~~~~~~~

A slice is an 8 x 12 patch of towers, 8 rows (phi, ``r`` = 0 to 7) of 12 columns (eta, ``c`` = 0 to 11), halo included. It is sent in exactly 32 words, row by row, four words a row. Word ``w`` holds the towers of row ``w / 4`` at columns ``3 (w mod 4) + k`` for ``k`` = 0, 1, 2, tower ``k`` in bits ``16k + 15`` to ``16k``. A tower is 16 bits: EM transverse energy in bits 8 to 0 (unsigned) and hadronic transverse energy in bits 15 to 9 (unsigned). Slices may follow each other with no gap, one every 32 ``rx_clk`` cycles.

A slice is complete when its 32nd word arrives. Only complete slices are processed. Words after the 32nd and before the next first word are ignored.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header word followed by data words.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - operation, 0 write or 1 read (other values are invalid)
   * - 43:40
     - target (table below)
   * - 39:36
     - number of data words less one for a write, 0 for a read
   * - 35:12
     - zero
   * - 11:0
     - address of the first data word

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Contents
     - Access
   * - 0 to ``NUM_LANES`` - 1
     - one calibration lane: coefficient SRAM and lane registers
     - read, write
   * - 12
     - list buffer, addresses 0 to 254
     - read
   * - 13
     - spy buffer, addresses 0 to 1023
     - read
   * - 14
     - chip registers
     - read, write
   * - 15
     - every calibration lane
     - write

A write packet carries 1 to 16 data words, written to consecutive addresses from the header's address. A read packet has no data word and returns one readback frame. A packet with an invalid operation, a target that the table doesn't give for its operation, or a lane target at or above ``NUM_LANES`` is dropped and counted. A write or read of an address that holds no register within a valid target is ignored, and a read of it returns zero. A data word beyond the header's count is ignored. A packet that is cut short by a new first word keeps the writes that it has done.

Rules of acceptance
~~~~~~~~~~~~~~~~~~~

A slice is *in flight* from its first word until its last pass has read the coefficient SRAMs (see the specification's pipeline section). A packet whose header arrives while a slice from the input bus is in flight, or while memory BIST is requested or runs, is dropped whole and counted in ``packets_dropped``. A packet with an invalid operation or target is counted there too. Each dropped packet counts once. A host that sends a packet 12 or more ``rx_clk`` cycles after the last word of a slice has it accepted. A packet sent directly behind a slice is dropped. Between those two points either outcome can occur, and ``packets_dropped`` tells which.

One read may be outstanding. A read packet that arrives while the readback frame of an earlier read has not ended is dropped and counted in ``reads_dropped``. A read that is dropped for any other reason counts in ``packets_dropped`` only. A read dropped for a slice in flight or for memory BIST counts there even while an earlier read is outstanding. A host that has had no readback frame 200 cycles after its read was sent can take the read as dropped and send it again. Header bits 35:12 are ignored, and so are the count and any data words of a read. Addresses wrap within 12 bits. A packet cut short by a new first word is not counted.

A first word ends any unfinished frame. An unfinished slice is then discarded and counted in ``slices_discarded``. It produces no list and is no longer in flight, and the new frame is handled normally. A slice whose first word arrives while memory BIST is requested or runs is discarded whole and counted in ``slices_discarded``. A memory BIST request also ends an unfinished frame, as a first word would.

Output bus
----------

``tx_clk`` is ``core_clk`` divided by 2. It runs while the core is out of reset and is held low in reset. ``tx_data`` and ``tx_ctrl`` change only on the ``core_clk`` edge at which ``tx_clk`` falls, so each word is stable for two cycles around a rising edge of ``tx_clk``, where the receiver samples it. Between frames ``tx_ctrl`` and ``tx_data`` are zero. The words of a frame follow each other with no gap. ``tx_ctrl[0]`` is high on every word of a frame, ``tx_ctrl[1]`` on its first word, and ``tx_ctrl[2]`` on every word of a readback frame.

List frames
~~~~~~~~~~~

Every complete slice produces one list frame of 16 words, the eight candidates of highest rank, best first. Candidate ``k`` (``k`` = 0 to 7) is sent in words ``2k`` (bits 23 to 12) and ``2k + 1`` (bits 11 to 0).

.. list-table:: Candidate
   :header-rows: 1

   * - Bits
     - Field
   * - 23
     - valid: the seed is a local maximum
   * - 22
     - isolated
   * - 21:16
     - seed index
   * - 15:12
     - list number modulo 16 (the first list after reset is 0)
   * - 11:0
     - calibrated transverse energy

A slice with fewer than eight local maxima fills the remaining candidates with valid, isolated, seed index and energy zero. These still carry the list number in bits 15:12. Lists are sent in the order of their slices. Frames never overlap. A list that becomes ready while a readback frame is sent waits for it to end.

Readback frames
~~~~~~~~~~~~~~~

A read returns a frame of 7 words. Word 0 holds the address of the read (bits 11 to 0), and words 1 to 6 hold the 72-bit zero-extended read data, most significant word first. A readback frame starts only when no list is waiting and no complete input-bus slice has yet to send its list, so lists keep their latency bound. A slice that is still arriving holds no readback frame, so slices that follow a read, back to back or cut short, do not delay its frame.

Timing figures
~~~~~~~~~~~~~~

*Latency* is counted from the ``rx_clk`` edge that samples the last word of a slice to the ``core_clk`` edge at which the first word of its list appears at the pins, in whole ``core_clk`` cycles rounded up. It is at most 32 cycles plus one for each pass beyond six, where a slice takes ``ceil(60 / NUM_LANES)`` passes. The chip sustains one slice every 64 cycles with back-to-back slices, so successive lists start at most 64 cycles apart.

Calibration
-----------

The 60 seeds of a slice are its inner towers, rows 1 to 6 and columns 1 to 10. Seed ``s = 10 (r - 1) + (c - 1)``. The transverse energy of a tower, ET, is EM plus hadronic. For each seed:

- The 3 x 3 sums over the seed and its eight neighbours: ``em3`` (EM), ``had3`` (hadronic) and ``et3 = em3 + had3``.
- ``core`` is the seed's ET plus the highest ET of its eight neighbours.
- The seed is a *local maximum* when its ET is greater than the ET of each of its four neighbours at (r - 1, c - 1), (r - 1, c), (r - 1, c + 1) and (r, c - 1), and not less than the ET of each of its four neighbours at (r, c + 1), (r + 1, c - 1), (r + 1, c) and (r + 1, c + 1).
- The energy bin is the number of the seven energy edges ``e`` with ``et3 >= e``, 0 to 7.
- The shape bin is the number of the three shape thresholds ``t`` with ``64 em3 >= t et3``, 0 to 3.
- The eta bin is the 3-bit value configured for the seed.
- The coefficient address is ``{eta bin, energy bin, shape bin}``, 8 bits. The coefficient word at that address of the lane's SRAM holds ``g_em`` (bits 47:36), ``g_had`` (35:24), ``g_core`` (23:12), all unsigned, and ``offset`` (11:0), signed two's complement.
- ``sum = floor((g_em em3 + g_had had3 + g_core core) / 256) + offset``, and the calibrated ET is ``sum`` clamped to 0 and 4095.
- The seed is *isolated* when ``et3 - core`` is at most the isolation threshold.

Seed ``s`` is calibrated by lane ``s mod NUM_LANES`` with that lane's registers and SRAM, in pass ``s div NUM_LANES``. A host that wants every seed treated alike writes the same values to every lane (target 15).

Candidates are ranked by valid bit, then calibrated ET, then lower seed index, so a local maximum whose energy clamps to 0 still ranks above a seed that is no maximum. Only local maxima are valid, and the others reach the list only as zero candidates.

Registers
---------

Every register resets to zero except where stated. Writes to read-only registers and bits are ignored. SRAM contents are not reset.

.. list-table:: Lane registers (targets 0 to ``NUM_LANES`` - 1, and 15 for writes)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
   * - 0x000 to 0x0FF
     - coefficient SRAM word
     - 47:0
     - read, write
   * - 0x100 + ``s``, ``s`` = 0 to 59
     - eta bin of seed ``s``
     - 2:0
     - read, write
   * - 0x140 to 0x146
     - energy edges 0 to 6
     - 12:0
     - read, write
   * - 0x148 to 0x14A
     - shape thresholds 0 to 2
     - 6:0
     - read, write
   * - 0x14C
     - isolation threshold
     - 12:0
     - read, write

.. list-table:: Chip registers (target 14)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
   * - 0x000
     - identity: 0x5254_4341 in bits 47:16, revision 1 in bits 15:8, ``NUM_LANES`` in bits 7:0
     - 47:0
     - read
   * - 0x001
     - spy control: requested state in bits 1:0, current state in bits 3:2
     - 3:0
     - read and write (bits 1:0), read (bits 3:2)
   * - 0x002
     - counters: ``packets_dropped`` (15:0), ``reads_dropped`` (31:16), ``slices_discarded`` (47:32), each stopping at 0xFFFF
     - 47:0
     - read
   * - 0x003
     - lists sent (31:0), wrapping
     - 31:0
     - read
   * - 0x004
     - status: a memory BIST has ended since ``rst_n``, so coefficients and spy buffer were cleared (0)
     - 0
     - read

List buffer
~~~~~~~~~~~

The list buffer keeps the last 85 lists. List ``n`` (counted from 0 after reset) is written at addresses ``3 (n mod 85)`` to ``3 (n mod 85) + 2`` as the 192-bit value of its eight 24-bit candidates, candidate 0 in the top bits, split into three 64-bit words, the most significant at the lowest address. A read of a word never written returns whatever the SRAM holds.

Spy buffer
~~~~~~~~~~

The spy buffer holds 32 slots of one slice each. Slot ``j`` word ``w`` is at address ``32 j + w``. Bits 47:0 are the input word and bits 63:48 the number of slices completed in record state since reset, modulo 65536, before the slice that the word belongs to.

.. list-table:: Spy states
   :header-rows: 1

   * - State
     - Value
     - Behaviour
   * - off
     - 0
     - nothing is recorded or played
   * - record
     - 1
     - every slice from the input bus is written into the next slot in turn, slot 0 first after reset or after the buffer is emptied. A discarded slice leaves its slot, with the words that it wrote, to be written again, and the slice that the slot held is no longer recorded.
   * - frozen
     - 2
     - the buffer is kept as it is
   * - playback
     - 3
     - the recorded slots are played into the tower grid, oldest first and in a loop, at most one slice every 64 cycles. Slices from the input bus are ignored (not counted), while packets are still accepted. The first word of a slice from the input bus still ends an unfinished packet.

A played slice is processed like a slice from the input bus and gives a list. In playback a slice from the input bus never counts as in flight. A played slice starts (its bank swap) only while no packet is in progress. A packet whose header arrives between a played slice's swap and the cycle in which that slice's last pass has read its coefficients, at most ``PASSES`` + 3 cycles, waits in the FIFO until then and is then handled. The 16-entry FIFO holds every word that arrives meanwhile, at every lane count. A word that meets a full FIFO is dropped, and the frame it belongs to ends as if cut off and is counted. A write to the spy control takes effect at once, except that leaving playback waits for the played slice that is being loaded. With no slot recorded, playback plays nothing. Entering record from another state empties the buffer, and a write of the current state changes nothing.

Test access port
----------------

The TAP has the IEEE 1149.1 state machine and a 4-bit instruction register, which captures 0b0001. There is no boundary register, so the standard's boundary-scan instructions are absent. ``tap_tdo`` changes on the falling edge of ``tap_tck`` and carries no defined value outside Shift-IR and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0001
     - IDCODE (after reset)
     - 32 bits, 0x17CA_1001
   * - 0b0100
     - MBIST_CONTROL
     - 1 bit, start, which captures its current value
   * - 0b0101
     - MBIST_STATUS
     - 20 bits, read only: done (0), running (1), any failure (2), failure of SRAM ``k`` (3 + ``k``)
   * - 0b1111 and every other code
     - BYPASS
     - 1 bit, captures 0

SRAM ``k`` is lane ``k``'s coefficient SRAM for ``k`` below ``NUM_LANES``, then spy SRAMs 0 to 3, then the list buffer SRAM.

Memory BIST
~~~~~~~~~~~

The MBIST_CONTROL start bit is latched on the falling edge of ``tap_tck`` in Update-DR, and its rising edge (0 to 1) requests a test. The request reaches the core within five ``core_clk`` cycles of that edge, so ``tap_tck`` may stop low in Update-DR. The request ends any unfinished frame. The test starts once no slice is in flight, no packet is in progress and no list or readback frame is waiting or being sent. It then runs March C- on every SRAM at once, at the ``core_clk`` rate, and ends within 3,000 cycles of its start. A further rising edge of the start bit while a test is requested or runs is ignored. While it is requested or runs, frames that start are dropped and counted as the rules of acceptance say, and playback pauses. When it ends every SRAM holds zeros, the spy buffer is empty, and the coefficients must be written again. The status keeps done and the failures until the next start or ``rst_n``. A start bit that is already 1 when the core leaves reset starts nothing.

MBIST_STATUS shows running from the request to the end of the test and done from then on. The failure bits are valid with done and read 0 without it. No capture reads running and done together, and none between them reads neither. The status passes a two-flop synchronizer on ``tap_tck``, so a change reaches the register at the second rising edge of ``tap_tck`` after it. A DR scan from Run-Test/Idle captures at its third rising edge and therefore shows every change made before the scan began, also one made while ``tap_tck`` was stopped, such as the clearing by ``rst_n``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What it leaves
   * - ``rst_n``
     - 8 ``rx_clk`` periods (103 ns)
     - the core and the receive side: FIFO, framing, grid, lanes' registers, sorter, output bus, counters, spy state and pointers, list number. A running memory BIST stops, with done clear.
     - SRAM contents and the TAP
   * - ``tap_trst_n``
     - 1 ``tap_tck`` period (100 ns)
     - the TAP, to Test-Logic-Reset with IDCODE, and the start bit to 0
     - everything else, and a running memory BIST finishes

``rst_n`` is asserted asynchronously in every domain. The core side leaves reset two ``core_clk`` edges after ``rst_n`` rises, and the receive side two ``rx_clk`` edges after that, so the FIFO never takes a word that its reader would miss. Because each release passes a synchronizer, it can take one edge more than that. A word sampled at the fifth rising edge of ``rx_clk`` after the third ``core_clk`` rising edge that follows the rise of ``rst_n``, or later, is accepted. A word sampled at or before the second ``rx_clk`` rising edge after the rise of ``rst_n`` is dropped. While ``rx_clk`` is stopped the receive side stays in reset and the core runs. In reset ``tx_ctrl`` and ``tx_data`` are zero and ``tx_clk`` is low, and a frame that ``rst_n`` cuts short simply stops. While ``tap_trst_n`` is low the TAP holds Test-Logic-Reset. The host releases it with ``tap_tms`` high, so the TAP stays in Test-Logic-Reset whichever ``tap_tck`` edge first sees the release, and the first ``tap_tck`` rising edge after it rises is taken normally. Test-Logic-Reset reached through ``tap_tms`` leaves the start bit as it is. In test mode the reset synchronizers are bypassed, and ``tx_data[11:8]``, ``tx_ctrl`` and ``tx_clk`` carry no defined value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - packet header during a slice in flight
     - packet dropped, ``packets_dropped`` counts it
   * - first word during an unfinished frame
     - old frame ends, and an unfinished slice is discarded and counted
   * - read while a read is outstanding
     - new read dropped, ``reads_dropped`` counts it
   * - a read whose frame waits, and a later packet that writes the same register
     - the read returns the value before the write, since packets are handled in order
   * - list ready during a readback frame
     - list waits for the frame's end
   * - readback ready while a list is waiting or due
     - readback waits, since lists go first
   * - pass, configuration and memory BIST on one SRAM port
     - passes first, then configuration. BIST starts only when both are idle and then keeps every port to its end.
   * - frame during memory BIST
     - dropped whole and counted
   * - packet during a played slice
     - held until the played slice has read its coefficients
   * - spy control write while a played slice loads
     - takes effect after that slice
   * - a write of playback while leaving playback waits for the played slice being loaded
     - the leave is cancelled, and playback goes on with the next slot
   * - list buffer write and a read of the list buffer
     - the write goes first and the read follows one cycle later, returning the new word if the addresses are equal
   * - ``rst_n`` during memory BIST
     - BIST stops, done clear, SRAM contents undefined
   * - ``tap_trst_n`` during memory BIST
     - BIST runs to its end, and the status is readable after the TAP leaves reset
   * - start bit already 1 when the core leaves reset
     - no test starts
   * - ``tap_trst_n`` while a memory BIST is requested but not running
     - the request stands, and the test runs when the chip is idle
   * - a read of the counters in the cycle of a drop
     - the order is free, and the read returns the count before or after the drop
   * - a spy buffer read and a record or playback access to the same SRAM
     - the record or playback access goes first, and the read follows
