Rosetown-TCAL specification
===========================

Rosetown-TCAL is the tau energy calibrator and sorter of the Level-1 calorimeter trigger, a chip in IHP SG13G2 that runs its core at 155 MHz. A slice of 96 towers arrives every 64 core cycles on a 48-bit source-synchronous bus and passes through an asynchronous FIFO into a double-buffered tower grid. ``NUM_LANES`` calibration lanes take the 60 seeds of the slice in ``PASSES = ceil(60 / NUM_LANES)`` passes of one cycle each. Each lane forms the 3 x 3 sums around its seed, tests for a local maximum, reads four coefficients from its own 256 x 48 SRAM and calibrates the energy with three multiplies and an offset. A sorter keeps the eight highest calibrated maxima of the slice, which leave on a 12-bit forwarded bus. Configuration packets on the input bus write the coefficients, bins and thresholds when no slices flow and are answered on the output bus. Four 256 x 64 SRAMs record or play back the last 32 input slices, one more keeps the last 85 lists, and memory BIST and a test access port complete the chip. The pins, the registers and their behaviour are specified in *Rosetown-TCAL interface*, which this document does not repeat.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - chip with its pad ring, the sign-off level
     - ``rosetown``
   * - core
     - ``rosetown_core``
   * - sizing parameter
     - ``NUM_LANES``, 4 to 12, default 8
   * - passes per slice
     - ``PASSES = ceil(60 / NUM_LANES)``
   * - timing modes
     - ``func``, ``shift``, ``bist``

The chip is signed off as one flat level. At about 105,000 cells it is well within what one sign-off level can hold at 130 nm (150,000 cells), so no block is hardened.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name and port)
     - Source
     - Frequency
     - Period
     - Clocks
   * - ``core_clk``
     - pad, south
     - 155 MHz
     - 6.451 ns
     - all logic except the receive side and the TAP
   * - ``rx_clk``
     - pad, south, forwarded with the input bus
     - 77.5 MHz, within 2%
     - 12.649 ns, the shortest allowed
     - capture register and FIFO write side
   * - ``tap_tck``
     - pad, south
     - 10 MHz
     - 100 ns
     - TAP
   * - ``tx_clk``
     - ``core_clk`` divided by 2, output pad
     - 77.5 MHz
     - 12.903 ns
     - reference of the output bus

``rx_clk`` and ``tap_tck`` are asynchronous to ``core_clk`` and to each other. Every clock has a setup uncertainty of 0.2 ns and a hold uncertainty of 0.05 ns, and cells and nets carry 5% derates early and late. Timing holds at the slow corner (1.08 V, 125 C) and at the fast corner.

``tx_clk`` is made by the register ``tx_clock_divider`` in ``tx_formatter`` and driven to its pad by the clock buffer ``u_tx_clock_buffer``. The generated clock is defined at that buffer. The output word registers load only on the ``core_clk`` edge at which ``tx_clk`` falls, so each word is centred on a rising edge of ``tx_clk`` at the pins. Without an exception the timer checks hold against the edge at which ``tx_clk`` rises, which fails by about 0.45 ns with the derates and a 5 pF load. The paths to ``tx_data`` and ``tx_ctrl`` therefore carry a hold multicycle, and the testbench asserts the load timing in every run.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - Static settings
     - Timed
   * - ``func``
     - 155 MHz
     - ``test_mode`` = 0, ``scan_en`` = 0
     - functional paths and the crossings below
   * - ``shift``
     - 25 MHz (40 ns)
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift, with the ``rx_clk`` flops on ``core_clk`` through the test clock mux
   * - ``bist``
     - 155 MHz
     - ``test_mode`` = 0, ``scan_en`` = 0
     - functional paths with the BIST bus, the collars and the SRAMs' BIST pins at speed

Every mode defines all four clocks.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``rx_clk``
     - ``core_clk``
     - FIFO write pointer (Gray code)
   * - ``core_clk``
     - ``rx_clk``
     - FIFO read pointer (Gray code), core-side reset into the receive synchronizer
   * - ``tap_tck``
     - ``core_clk``
     - MBIST start
   * - ``core_clk``
     - ``tap_tck``
     - MBIST status
   * - ``rst_n``
     - ``core_clk``
     - chip reset, in ``func`` and ``bist`` only

Every crossing except the MBIST failure bits ends in a two-flop synchronizer. The crossing paths carry a maximum delay of one core period (6.451 ns) without clock latency and no hold check. The bound keeps a Gray pointer's bits within one capture edge of each other and keeps the synchronizer delay that the pipeline counts. No crossing is a blanket false path or a clock group. The TAP launches the MBIST start bit on the falling edge of ``tap_tck``. It synchronizes ``busy`` and ``done`` of ``mbist`` as one pair. ``mbist`` sets ``done`` a cycle before it clears ``busy`` and clears ``done`` a cycle after it sets ``busy``, so the pair changes one bit at a time, and the crossing bound keeps the bits arriving in that order. The TAP reads done from the pair and running from ``busy`` with ``done`` clear, so from a start to the end of a test every capture shows running or done, never neither. The failure bits are loaded while the synchronized ``done`` is clear, so their last load is at the edge where it rises, after ``mbist`` set them, and they stay still until the next start.

.. list-table:: Port timing
   :header-rows: 1

   * - Interface
     - Ports
     - Budget
     - Against
   * - input bus
     - ``rx_data[47:0]``, ``rx_ctrl[2:0]``
     - 5.8 ns max, 1.0 ns min
     - rising ``rx_clk`` at its pin
   * - output bus
     - ``tx_data[11:0]``, ``tx_ctrl[2:0]``
     - 5.2 ns max, 0.0 ns min
     - ``tx_clk`` at its pin
   * - scan
     - ``rx_data[7:0]``, ``tx_data[7:0]``, ``scan_en``, ``test_mode``
     - 16 ns
     - ``core_clk`` in ``shift``
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 40 ns
     - ``tap_tck``
   * - reset
     - ``rst_n``
     - asynchronous
     - synchronized on entry

Every input is driven by an ``sg13g2_buf_4`` and every output is loaded with 5 pF. The output pads' own Liberty limit is below that load, so their pad pins are listed as board-loaded pins.

Data flow and units
-------------------

The receive side captures each word on ``rx_clk`` and writes it, with its three control bits, into a 16-entry FIFO. ``slice_ctrl`` reads the FIFO on ``core_clk`` and frames the words. Slice words are written into the fill bank of ``tower_grid``, and a complete slice swaps the banks. The passes follow in consecutive cycles. In pass ``p`` lane ``n`` receives from its window mux the 3 x 3 window of seed ``s = p * NUM_LANES + n``, which with ten lanes is a row select. The lanes' results go to the sorter, which merges each pass into a running top eight and hands the list to ``tx_formatter``. Packet words go to ``cfg_decoder``, which drives a broadcast configuration bus to every lane, writes the chip registers and serves one read at a time. In record ``slice_ctrl`` copies the input slices into ``spy_buffer``, and in playback ``spy_buffer`` feeds stored slices to ``slice_ctrl`` in place of the input bus. ``tx_formatter`` writes each list that it sends into ``list_buffer``. ``mbist`` tests every SRAM through a collar beside it and is started and read through ``tap``.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``rx_capture``
     - ``rx_clk``
     - capture register at the pins
   * - ``rx_fifo``
     - ``rx_clk`` and ``core_clk``
     - asynchronous FIFO of 16 words of 51 bits (48 data bits, first word, packet flag and a mark for words lost before this one), entries clocked only when written, Gray pointers, two-flop synchronizers
   * - ``slice_ctrl``
     - ``core_clk``
     - framing, grid writes and bank swap, pass sequencing, in-flight tracking and packet acceptance, clock-gate enables, SRAM grants to passes, configuration and BIST, record and playback
   * - ``tower_grid``
     - ``core_clk``
     - two banks of 96 towers of 16 bits, one window mux for each lane
   * - ``cfg_decoder``
     - ``core_clk``
     - header decoding, configuration bus, chip registers and counters, one outstanding read, readback data
   * - ``calib_lane``
     - ``core_clk``
     - window register, 3 x 3 sums, local maximum, bins, coefficient SRAM, three multiplies and offset, clamp, isolation, lane registers
   * - ``sorter``
     - ``core_clk``
     - three-stage sort of each pass's results and a one-cycle rank merge into the running top eight
   * - ``tx_formatter``
     - ``core_clk``
     - ``tx_clk`` divider, output word registers, list and readback frames and their order, list number, list buffer writes
   * - ``spy_buffer``
     - ``core_clk``
     - four 256 x 64 SRAMs, record of the last 32 input slices, playback
   * - ``list_buffer``
     - ``core_clk``
     - one 256 x 64 SRAM holding the last 85 lists
   * - ``mbist``
     - ``core_clk``
     - March C- sequencer, BIST bus, start synchronizer and edge detector, status
   * - ``tap``
     - ``tap_tck``
     - IEEE 1149.1 controller with a 4-bit instruction register, IDCODE, BYPASS, MBIST control and status

SRAMs, clock gates, clock muxes and synchronizers are instantiated only inside the wrappers below. All flip-flops have an asynchronous active-low reset, and the design holds no latch.

.. list-table:: Wrappers
   :header-rows: 1

   * - Module
     - Contains
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``clock_mux``
     - ``sg13g2_mux2_1``, the test clock mux on ``rx_clk`` (instance ``u_rx_clock_mux``)
   * - ``clock_buffer``
     - ``sg13g2_buf_4``, after the ``tx_clk`` divider
   * - ``synchronizer``
     - two flops, width and reset value as parameters
   * - ``reset_synchronizer``
     - two flops, bypassed in ``test_mode``
   * - ``sram_256x48``, ``sram_256x64``
     - one SRAM macro, both clock pins on one net
   * - ``mbist_collar``
     - BIST bus register and read compare beside each SRAM

Unit boundaries
~~~~~~~~~~~~~~~

All signals between units are on ``core_clk`` and active high. Outputs that cross the die leave a register and are registered again at the receiving end.

.. list-table:: Slice path
   :header-rows: 1

   * - From, to
     - Signals
     - Timing
   * - ``slice_ctrl`` to ``tower_grid``
     - ``write_enable``, ``write_index[4:0]``, ``write_data[47:0]``
     - registered, one word into the fill bank (row ``index[4:2]``, quarter ``index[1:0]``, tower ``k`` in bits ``16k + 15`` to ``16k``)
   * - ``slice_ctrl`` to ``tower_grid``
     - ``swap``
     - one-cycle pulse, at least one cycle after the last write of a complete slice
   * - ``tower_grid`` to lanes
     - ``windows[NUM_LANES*144-1:0]``
     - lane ``n`` at ``[144n +: 144]``, tower (``dr``, ``dc``) at ``[16k +: 16]`` with ``k = 3 (dr + 1) + (dc + 1)``, combinational from the compute bank and ``pass_index``
   * - ``slice_ctrl`` to lanes
     - ``pass_valid``, ``pass_last``, ``pass_index[3:0]``
     - one cycle a pass, passes in consecutive cycles from the cycle after ``swap``
   * - ``slice_ctrl`` to lanes
     - ``lane_wake``
     - high from the cycle before the first pass until 7 cycles after the last pass
   * - lanes to ``sorter``
     - ``result[19:0]`` = {valid, isolated, seed[5:0], et[11:0]}, ``result_valid``, ``result_last``
     - 6 cycles after the pass (``LANE_DEPTH``), all zero for seeds 60 and above
   * - ``slice_ctrl`` to ``sorter``
     - ``wake``
     - high from the cycle before the first result until 5 cycles after the last
   * - ``sorter`` to ``tx_formatter``
     - ``list[159:0]``, ``list_valid``
     - 4 cycles after the last result (``SORT_DEPTH``), rank ``k`` at ``[159-20k -: 20]``, empty places zero

.. list-table:: Configuration path
   :header-rows: 1

   * - From, to
     - Signals
     - Timing
   * - ``cfg_decoder`` to lanes
     - ``config_select[NUM_LANES-1:0]``, ``config_address[8:0]``, ``config_data[47:0]``
     - registered, the select from the packet's header on until the last strobe of its access, the address and data with the wake of a read and in the strobe cycle of a write
   * - ``cfg_decoder`` to lanes
     - ``config_wake``, ``config_write``, ``config_read``
     - wake in the cycle before each strobe and in a read's strobe cycle, strobes one cycle long, a write strobe in every cycle at most, a read selects one lane
   * - lanes to ``cfg_decoder``
     - ``config_read_data[47:0]``, ``config_read_valid``
     - exactly 4 cycles after the read strobe (``CONFIG_READ_DEPTH``), zero outside the valid cycle so that the lanes can be ORed
   * - ``cfg_decoder`` to ``spy_buffer``, ``list_buffer``
     - ``read_request``, ``read_address``, ``read_data[63:0]``, ``read_valid``
     - data at most 8 cycles after the request
   * - ``cfg_decoder`` to ``spy_buffer``
     - ``state_request[1:0]``, ``state[1:0]``
     - requested state out from the cycle of the spy control write's data word, current state back

.. list-table:: Spy, list and test paths
   :header-rows: 1

   * - From, to
     - Signals
     - Timing
   * - ``slice_ctrl`` to ``spy_buffer``
     - ``record_valid``, ``record_index[4:0]``, ``record_word[47:0]``, ``record_end``, ``record_abort``
     - input-bus slices only, end and abort as one-cycle pulses
   * - ``spy_buffer`` to ``slice_ctrl``
     - ``play_valid``, ``play_index[4:0]``, ``play_word[47:0]``
     - one word every 2 cycles, slices at least 64 cycles apart, started only while ``play_allow`` is high
   * - ``tx_formatter`` to ``list_buffer``
     - ``list_write``, ``list_data[191:0]``
     - three 64-bit words over three cycles at ``3 (n mod 85)``
   * - ``mbist`` and ``slice_ctrl``
     - ``request``, ``grant``
     - grant is a level, raised once the chip is idle and held while the test runs
   * - ``mbist`` to collars
     - ``bist_bus[14:0]``
     - registered in ``mbist`` and again in each collar
   * - collars to ``mbist``
     - ``fails[NUM_LANES+4:0]``
     - bit ``k`` for SRAM ``k`` (lanes, then spy 0 to 3, then list)
   * - ``tap`` and ``mbist``
     - ``start``, ``status[19:0]``
     - start on ``tap_tck``, synchronized in ``mbist``, status held still while no test runs

Pipeline and latency
--------------------

A pass presented in cycle ``t`` moves through the lane in six registered stages and its result is valid in cycle ``t + 6``.

.. list-table:: Lane stages
   :header-rows: 1

   * - Registered at the end of cycle
     - Stage
   * - ``t``
     - window and pass fields (the window register at the lane end, since the windows cross the die)
   * - ``t + 1``
     - 3 x 3 sums, core ET, local-maximum test
   * - ``t + 2``
     - energy, shape and eta bins into the SRAM address pins, where the SRAM samples them
   * - ``t + 3``
     - SRAM read into the read-data register at the pins
   * - ``t + 4``
     - three 12 x 13 products and the offset reduced to carry-save form
   * - ``t + 5``
     - final add, divide by 256, offset, clamp to 0 and 4095, isolation flag, into the result register

The SRAM read stage is fixed. Its clock-to-output is 5.26 ns at the slow corner at minimum load and about 5.6 ns with the derate and the real load (estimate from the SRAM's Liberty model). With the 0.2 ns uncertainty and the register's setup that leaves about 0.3 ns of the 6.451 ns period for the wire (estimate), so the read-data register stands within about 50 um of the pins and no stage is added between it and the multiplier. The multiply stage is the worst logic stage. Its partial products are arranged so that the coefficient bits, which come from the read-data register, arrive last. The address setup of the SRAM is negative (-0.74 ns to -0.20 ns at the slow corner), so the bins may reach the address pins late in their cycle.

The sorter sorts each pass's ``NUM_LANES`` results in three stages and merges the best eight into the running top eight in one more cycle by rank, so a list is valid 4 cycles after the result of the last pass. The running top eight is cleared after each list.

A slice is in flight from its first word until the edge at which the SRAMs sample the address of its last pass, at the end of the second cycle after that pass is presented. A packet header that ``slice_ctrl`` reads in the third cycle after the last pass, or later, finds no slice in flight. The lane reads the isolation threshold in its last stage, two cycles after that. A write reaches a lane register at the end of the third cycle after its header is read at the earliest (data word, configuration bus register, strobe), so the last pass still sees the old threshold. A shorter configuration path would break this.

Latency is counted as *Rosetown-TCAL interface*, Timing figures, defines it. Each step below is counted at its worst phase.

.. list-table:: Latency
   :header-rows: 1

   * - Step
     - ``NUM_LANES`` = 10
     - ``NUM_LANES`` = 8
   * - capture register, FIFO write on the next ``rx_clk`` edge
     - 2
     - 2
   * - write pointer through the two-flop synchronizer, worst phase (the first capturing edge resolves to the old value)
     - 3
     - 3
   * - FIFO read onto the grid write bus, grid write
     - 2
     - 2
   * - bank swap
     - 1
     - 1
   * - passes 1 to ``PASSES`` - 1, one a cycle
     - 5
     - 7
   * - lane, from the cycle of the last pass to its result
     - 6
     - 6
   * - sorter, three sort stages and the rank merge
     - 4
     - 4
   * - output word register on the ``tx_clk`` phase, and the pad
     - 2
     - 2
   * - total
     - 25
     - 27
   * - bound, 32 plus one for each pass beyond six
     - 32
     - 34
   * - margin
     - 7
     - 7

The total is ``19 + PASSES`` for every lane count. That leaves 7 cycles of margin from 4 to 10 lanes and 8 at 12 lanes. The first word of a list is loaded straight from the sorter's list register, and a list does not wait for a readback frame (see Configuration, spy and readback). With ``rx_clk`` at exactly half of ``core_clk`` the worst case is approached but not reached, so rounding up gives ``19 + PASSES``. A slower ``rx_clk`` adds a fraction of a cycle, which the margin covers.

The input bus sets the throughput. A slice takes 32 ``rx_clk`` cycles, which is 64 core cycles, while its passes take at most 15 cycles and the other bank fills meanwhile. ``slice_ctrl`` reads a word in every cycle in which one is available, twice the write rate, so the FIFO holds at most three words in normal flow, also with ``rx_clk`` 2% fast.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - lane coefficients
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``NUM_LANES``
     - 596.48 x 118.78
     - 0.0708 each
   * - spy and playback
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 x 118.78
     - 0.0932 each
   * - output lists
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
     - 0.0932

Sizes are those of the kit's LEF. The macros total 1.174 mm2 at ten lanes and 1.033 mm2 at eight. All signal pins lie on one long edge (the south edge in R0), and the supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 shapes.

Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` share one gated clock net, because its Liberty model times the read data only from ``A_CLK``. ``A_DLY`` is tied high, the setting that the datasheet recommends. The byte masks are tied to all ones. The functional port set is driven by the owning unit and the ``A_BIST_*`` set by the collar. The datasheet forbids any access in the cycle before and the cycle after ``A_BIST_EN`` changes, and the BIST sequencer keeps four idle cycles on each side. SRAM hold at the fast corner is met with delay cells.

.. list-table:: Port order on each SRAM
   :header-rows: 1

   * - SRAM
     - First
     - Second
     - Third
   * - lane coefficients
     - pass read
     - configuration read or write
     - BIST
   * - spy
     - record write or playback read
     - configuration read
     - BIST
   * - list
     - list write
     - configuration read
     - BIST

A configuration access on a lane SRAM never meets a pass, because packets are accepted only when no slice is in flight. The lane holds an assertion on this. A configuration read of a spy or list SRAM that meets a record, playback or list write waits, and its data still arrives within 8 cycles. BIST takes the ports only when all other users are idle, and then keeps all SRAMs until the test ends.

Configuration, spy and readback
-------------------------------

The bits of packets, registers and frames are given in *Rosetown-TCAL interface*. The reasons for its rules are given here.

Packets are accepted only while no input slice is in flight. The lanes' bin registers and the SRAM port are shared between configuration and passes, and a slice must be calibrated with one consistent set of coefficients. In flight ends when the last pass has read its coefficients, because the slice needs nothing from the configuration after that point and the SRAM port is free. Ending it earlier would let a write change the slice's result. Ending it later would only widen the window in which packets are dropped.

A packet header follows the slice's last word through the same capture register, FIFO and synchronizer, so it reaches ``slice_ctrl`` two core cycles later for every ``rx_clk`` cycle between them, less at most one cycle for the synchronizer's phase. In flight ends ``PASSES + 5`` cycles after ``slice_ctrl`` reads the slice's last word (grid write, swap, the first pass in the third cycle, the further passes, and two cycles to the SRAM's address edge). That is 20 cycles at four lanes, the worst case. Twelve ``rx_clk`` cycles at the fastest allowed ``rx_clk``, 2% above half of ``core_clk``, are 23.5 core cycles, or 22.5 after the synchronizer's phase. A packet sent 12 or more ``rx_clk`` cycles after a slice's last word is therefore accepted at every lane count, with two cycles to spare. At ten lanes a header 7 ``rx_clk`` cycles behind the slice is already accepted, and a header directly behind a slice is dropped at every lane count.

A read packet is one word, two core cycles on the input bus, while its readback frame takes 14 cycles on the output bus. Only one read is therefore outstanding, from its header until its frame ends, and a further read is dropped and counted. A readback frame starts only when no list is waiting and no complete input-bus slice has yet to send its list, that is while no such slice waits for its swap or is in the pipeline up to its list (``slice_pending``). A slice that is still arriving holds no readback frame. A frame that starts before ``slice_ctrl`` has read a slice's last word ends 14 cycles later, while that slice's list is ready no earlier than ``PASSES + 12`` cycles after the word is read, 17 at twelve lanes, so a readback cannot delay a list and lists keep their latency bound. A played slice's list can wait up to 14 cycles behind a readback frame, since the latency bound applies only to slices from the input bus.

When no slice follows a read, its frame has ended at most about 65 cycles after the header was sent: about 7 cycles to reach ``slice_ctrl``, up to 41 cycles for the list of the slice before it (9 cycles to its first word after in flight ends, then 32 for the frame), and 14 for the readback. Slices that follow the read do not lengthen this. The read data is ready within about 20 cycles of the header being sent, and the list of the slice before the read has ended by about the 48th cycle. The first slice behind the read is complete only 32 ``rx_clk`` cycles after the header, 62.7 core cycles at the fastest allowed ``rx_clk``, so it can't hold the frame, and an unfinished slice holds none. The frame of a read therefore ends within about 65 cycles whatever follows it, at every lane count and allowed ``rx_clk``. Readbacks never have to find a gap between back-to-back slices, where one list ends only about 2 cycles before the next slice is complete at four lanes with ``rx_clk`` 2% fast, because a read is accepted only while no slice is in flight. A read with no answer after 200 cycles has therefore been dropped, and the host can repeat it.

In playback a slice from the input bus is ignored and never in flight, so a host can always reach the spy control to leave playback. A played slice starts loading only while no packet is in progress, and it swaps only when no packet is in progress. A packet whose header arrives after a played slice has swapped is held in the FIFO until that slice's last pass has read its coefficients, which takes at most ``PASSES + 3`` cycles.

``slice_ctrl`` reads packet words at one a cycle, as it reads slice words, and the configuration bus takes a write in every cycle. The decoder selects the lanes at the write header, wakes the selected lanes in the cycle of each data word and strobes the write in the next cycle, while its bus register holds the word. A lane read loads the select and address in the cycle after its header, which also wakes the lane, and strobes in the cycle after that. A header that comes directly behind a header starting a lane read therefore waits one cycle at the head of the FIFO, since it would reload the select before the read's strobe. No other word reloads a bus register that an earlier access still needs: a data word loads the address and data for its own strobe in the cycle of the previous write's strobe, and a header after a write's last data word reloads the select in the cycle after that word's strobe. The wait costs one cycle behind a read that starts, and a further read can start only after its readback frame has ended, so the drain rate below holds. Words arrive at most once every 1.96 core cycles, with ``rx_clk`` 2% fast, so packet words drain at about twice the fastest rate at which they arrive and the FIFO holds at most three words in normal flow at every allowed ``rx_clk``. In playback a loading slice's words take the word register every second cycle and go first, so packet words leave the FIFO once every two cycles while a slice loads, which at the fast limit leaves at most about one word more in the FIFO over the 64 cycles of a load. A played slice swaps, and the next one starts loading, only between packets, which a word stream leaves only when the FIFO is empty. A held header therefore finds at most the three words of normal flow in the FIFO, and at most 10 more arrive in the 18 cycles of the longest hold (four lanes), well within the 16 entries at every lane count and allowed ``rx_clk``. The backlog then drains at the difference of the two rates, in about 20 cycles.

A spy control write reaches the spy buffer in the cycle in which the decoder takes its data word, and the spy state changes at the end of that cycle. A slice's first word waits at the head of the FIFO while a packet word is in the decoder, so a slice directly behind the write is handled in the new state. Leaving playback waits until the played slice being loaded has sent its 32nd word, so no half-loaded slice is swapped in. Playback pauses while BIST is requested or running.

The spy buffer holds 32 slots of 32 words. Word ``w`` of slot ``j`` is stored in spy SRAM ``w mod 4`` at address ``8 j + w / 4`` as {slices recorded [15:0], word [47:0]}, so a slice recorded or played at one word every 2 cycles touches each SRAM once every 8 cycles. A discarded slice is aborted and its slot written again by the next slice. The list buffer holds 85 lists of three 64-bit words, 255 of the 256 SRAM words.

Resets
------

``rst_n`` enters through a ``reset_synchronizer`` on ``core_clk``. Its output resets the core side and feeds a second ``reset_synchronizer`` on the receive clock, after the test clock mux. Assertion is asynchronous everywhere, and the receive side is released two ``rx_clk`` edges after the core side. The order keeps the FIFO from taking words while its reader is still in reset, which the core would not read. ``tap_trst_n`` resets the TAP alone.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Released
   * - core (``core_clk``, including ``tx_clk``)
     - ``rst_n`` through a synchronizer on ``core_clk``
     - second ``core_clk`` edge after ``rst_n`` rises
   * - receive side (``rx_clk``)
     - the core-side reset through a synchronizer on ``rx_clk``
     - second ``rx_clk`` edge after the core side is released
   * - TAP (``tap_tck``)
     - ``tap_trst_n``, asynchronous
     - when ``tap_trst_n`` rises

Because the flops reset asynchronously, no clock has to run during a reset. The minimum lengths in *Rosetown-TCAL interface*, Resets, only have to cover the reset tree's insertion delay and the flops' minimum reset pulse at the slow corner, which they do many times over. With ``rx_clk`` stopped the receive side stays in reset, and the core runs and sees an empty FIFO. A configuration write or BIST access cut by ``rst_n`` can leave its SRAM word undefined, and every other SRAM word is kept.

The start synchronizer in ``mbist`` and the flop of its edge detector reset to 1. A start bit that stands at 1 while the core leaves reset is therefore no rising edge and starts nothing, which keeps a core reset alone from restarting a test and erasing new coefficients. ``tap_trst_n`` alone returns the start bit to 0, a falling edge that the core ignores, so a running test finishes. In ``test_mode`` both reset synchronizers are bypassed, so that scan shift does not reset the chains through their last stages.

Test
----

.. list-table:: Scan
   :header-rows: 1

   * - Item
     - Rule
   * - flops scanned
     - every ``core_clk`` and ``rx_clk`` flop, the ``rx_clk`` flops shifting on ``core_clk`` through the test clock mux
   * - flops not scanned
     - the TAP, including its two falling-edge registers (``tap_tdo`` and the MBIST start bit), which take ``tap_tck`` through an inverter
   * - chains
     - eight, balanced within one flop
   * - scan in, scan out
     - chain ``k`` in on ``rx_data[k]`` and out on ``tx_data[k]``
   * - shift
     - ``core_clk`` at 25 MHz with ``test_mode`` and ``scan_en`` at 1
   * - insertion
     - scan flops swapped in after the floorplan, chains stitched after global placement by clock domain, then by gated branch, then by location
   * - chain ends
     - never on a synchronizer's first stage
   * - clock gates
     - ``sg13g2_slgcp_1`` with the test enable from ``scan_en``

In test mode ``rosetown_core`` takes the scan inputs from the ``rx_data[7:0]`` pads and drives ``tx_data[7:0]`` from the chain ends. The scan order takes the receive registers first, then the core's; within each domain it keeps the registers of one gated branch (those behind one clock gate, or behind no gate) together, in bands 40 um high that alternate their direction, and takes the branches one after another from the receive corner, each time the nearest by the centre of its registers. The eight chains are then cut from that order, balanced within one flop. A link between two branches is timed across two clock trees in mode shift and needed hold cells for their skew; a link inside one branch shares the gate and most of its tree. The order by location alone left 6,063 links between branches, this order 104 (scan stitching log of the release build). Stitching by place within a branch keeps the chains short in a floorplan whose Metal5 is already crowded. A synchronizer's first stage captures an asynchronous value, and at the end of a chain that value would reach the scan-out pad with no stage to settle in.

Memory BIST runs March C- on every SRAM at once at the ``core_clk`` rate: up or down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up or down (r0). At one access a cycle that is 10 accesses for each of 256 addresses, 2,560 cycles, and about 2,600 with the idle cycles around the mode change and the last compares. The TAP latches the start bit on the falling edge of ``tap_tck`` in Update-DR, as IEEE 1149.1 has it for a register's parallel output. Its rising edge passes the start synchronizer and the edge detector, sets ``busy`` at the third ``core_clk`` edge after it and raises ``request`` at the fourth, or one edge later where the first stage resolves late. ``slice_ctrl`` grants the SRAMs once no frame is open, no slice is in flight, no packet is in progress and nothing waits for the output bus. From the request until the end of the test, a frame whose first word arrives is dropped whole and counted, and playback pauses. Each collar's registered mode is ORed into the enable of the clock gate of its SRAM and read-data register, so the clock runs through the test. The collar compares the owner's read-data register two cycles after it issued the read, and its failure flag is sticky until the mode rises again. At the end all SRAMs hold zeros, the spy buffer is empty, and the coefficients must be written again.

.. list-table:: BIST bus
   :header-rows: 1

   * - Bits
     - Field
   * - 14
     - mode, drives ``A_BIST_EN``
   * - 13
     - access
   * - 12
     - write
   * - 11
     - read
   * - 10
     - data, the background bit written to every bit
   * - 9
     - check, compare this read
   * - 8
     - expected bit
   * - 7:0
     - address

Clock gating and idle power
---------------------------

Between fills the clocks run and no slice arrives, and standard-cell power must then fall to 15% of the peak workload's. The units that are idle between fills sit behind clock gates. Their enables are computed one cycle ahead in ``slice_ctrl`` and registered again beside each gate, so the cross-die enable paths run from register to register.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gated logic
     - Open while
   * - each lane's pipeline, SRAM and read-data register
     - ``lane_wake``, a configuration access to the lane, or its collar is active
   * - configuration registers, in the lanes and in ``cfg_decoder``
     - a configuration write to them
   * - ``tower_grid``, by bank and row
     - that row is written
   * - ``sorter``
     - ``wake``
   * - FIFO entries
     - that entry is written
   * - spy and list SRAMs with their read registers
     - the SRAM is accessed or its collar is active
   * - BIST collars of the spy and list SRAMs
     - the BIST bus's mode bit or the collar's own mode register is set
   * - spy buffer control (state, record and playback pointers, port and read pipelines)
     - any of these registers would change: a state request, a recorded word, a playback, a read, an access, a BIST end, or a pipeline register that differs from what it loads next

In idle only the capture register, the FIFO pointers and synchronizers, ``slice_ctrl``, the enable registers beside the gates, the gate cells' own clock pins, the BIST sequencer, the ``tx_clk`` divider and output registers, the TAP and the ungated clock nets toggle. The spy control gate's enable is combinational, not registered, so that a BIST end or a request seen in a cycle opens the gate for that cycle's edge.

The ungated part of the clock network, from each clock pad to the gates and to the ungated registers, runs at full rate in idle, so it is laid out by rule and kept short (Clock structure). The tree builder works behind the gates alone, so it pads no shallow branch ahead of a gate to the latency of the deepest one, which in earlier releases put hundreds of cells and most of a balanced trunk ahead of the gates. The gated branches then differ in latency, and timing repair holds the paths between them. After the tree is built, timing repair may neither resize nor buffer a clock net ahead of the gates, since that would grow the ungated part again. The gates and the branches behind them stay open to repair after routing, so that their enable and scan enable nets can be buffered. Idle power is measured on the final netlist over the idle window of the testbench's ``+test=idle`` run, and peak power over the ``+test=workload`` run. The SRAM Liberty models give a fixed energy for each access and a small fixed leakage, so SRAM power in both figures is an estimate. It lies outside the 15% budget, which counts standard cells only.

Floorplan
---------

The die is square and at most 2640 um a side (6.97 mm2). The kit's pad stack is 319.5 um deep, made of a 69.5 um seal-ring offset, a 70 um bond pad and a 180 um I/O cell. With a core ring of about 20 um the core starts 340 um inside the die edge. The seal-ring offset is half a micron short of 70 um so that each side holds, besides its 25 pads, one 1 um I/O filler cell between two pads that may not abut (*Rosetown-TCAL integration notes*, Die and pad ring); the bond pads still keep 33 um from the seal ring's metal.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - die
     - 2640 x 2640 um, 6.97 mm2
     - at most 7 mm2
   * - pad stack
     - 319.5 um
     - 69.5 + 70 + 180 um
   * - core edge from die edge
     - 340 um
     - pad stack and core ring
   * - core
     - 1960 x 1960 um, 3.84 mm2
     - 2640 - 2 x 340 um
   * - pad slots a side
     - 25
     - (2640 - 2 x 139.5 - 2 x 180 - 1) / 80 um, between the 180 um corner cells, with 1 um for an I/O filler
   * - macro area, ten lanes
     - 1.174 mm2
     - 10 x 0.0708 + 5 x 0.0932 mm2
   * - macro area, eight lanes
     - 1.033 mm2
     - 8 x 0.0708 + 5 x 0.0932 mm2
   * - cell area allowed, ten lanes
     - 1.65 mm2
     - 62% of (3.842 - 1.174) mm2
   * - cell area allowed, eight lanes
     - 1.74 mm2
     - 62% of (3.842 - 1.033) mm2

Utilization is the standard-cell area, scan, tree and repair buffers included and fill excluded, over the core area less the macro area. The target is 62%. At the 18 um2 average cell of the 105,000-cell estimate, the allowed area holds about 91,000 cells at ten lanes and 96,000 at eight (estimate).

.. list-table:: Pads
   :header-rows: 1

   * - Side
     - Signals
     - Supplies
     - Pads
   * - west
     - 21 input-bus pads
     - ``VDD`` and ``VSS`` mid-side, one ``IOVDD`` and ``IOVSS`` pair
     - 25
   * - north
     - 21 input-bus pads
     - ``VDD`` and ``VSS`` mid-side, one ``IOVDD`` and ``IOVSS`` pair
     - 25
   * - south
     - 9 input-bus pads at the west end, ``core_clk``, ``rst_n``, ``rx_clk``, ``test_mode``, ``scan_en``, five TAP pads
     - two ``VDD`` and ``VSS`` pairs, one ``IOVDD`` and ``IOVSS`` pair
     - 25
   * - east
     - ``tx_clk``, ``tx_data[11:0]``, ``tx_ctrl[2:0]``
     - two ``VDD`` and ``VSS`` pairs, two ``IOVDD`` and ``IOVSS`` pairs
     - 24

The 51 input-bus pads (``rx_data`` and ``rx_ctrl``) fill the west and north sides and the west end of the south side.

The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so no signal can cross an SRAM from north to south. The floorplan therefore keeps north-south traffic in a central spine and in the strips' gaps, and feeds every lane from the east or west.

::

                          north pads (rx), VDD/VSS pair
   north strip    spy RAM 0 (pins down)    gap    spy RAM 1 (pins down)
                  spy record and playback, collars
   west column    lane tiles, each RAM (pins down) over its band
   spine          rx capture and FIFO at the north end, slice_ctrl,
                  tower grid and window muxes, cfg_decoder, sorter,
                  tx_formatter on the east side
   east column    lane tiles, the list RAM tile at the south end
   south strip    spy capture, collars, mbist, TAP
                  spy RAM 2 (pins up)      gap    spy RAM 3 (pins up)
                          south pads (clocks, test, TAP, rx at the west end)
   west pads: rx, VDD/VSS pair               east pads: tx, two VDD/VSS pairs

SRAMs are placed R0 or MX only, not rotated, with the pin edge facing its logic. The east and west ends of the SRAMs keep 40 um to the core edge with no cells, as a routing channel for the wires that run round an SRAM's end, such as those between the list buffer and the tx formatter at the list SRAM. The global route still overflows these channels by a few tracks a cell, with 10 um and with 40 um alike, and the detailed route finishes them without a violation. The width is not derived from a wire count. A lane tile is its SRAM with the lane's logic in a band at the pin edge, running from the core edge to the spine and wider than the SRAM. At ten lanes each column holds five lane tiles, and the east column also holds the list tile. The columns are at least as wide as their widest SRAM (596.48 um west, 784.48 um east), which leaves at most 579 um for the spine before halos. The two spy SRAMs of a strip take 1,568.96 um of the 1,960 um core width, which leaves up to 391 um for the central gap. The gaps are aligned with the spine and carry the north inputs, the south clock and test pins, the ``core_clk`` trunk and the BIST bus. Tile heights, the spine width and the place of the list tile follow the trial placement.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power only.

Spare cells
-----------

The layout carries spare gates and flops, so that a later functional fix can be made in the metal layers alone. They are not in the RTL. The flow stage ``2_4_spares`` creates them after the power grid and before global placement, places them in groups and fixes them, so that the logic places around them. Each group is a block of three rows, 29.28 um wide and 11.34 um high.

Groups are placed on a grid of rows of groups at most 200 um apart, each row shifted by half a pitch from the one below, with points at most 250 um apart along a row. The rows of groups start a quarter pitch from the south edge of the core, which puts most of them in the bands between the SRAMs. A grid point gets the legal place nearest to it, and none if that place is more than half a pitch away. Groups are then added at the row site farthest from every group until none lies more than 140 um away, or no legal place comes closer. The stage measures the largest distance from any row site clear of the hard blockages to the nearest group centre, and it stops with an error above 150 um.

No group is placed under an SRAM, within its 6 um halo, in the 50 um in front of its pin edge (where the read-data registers must sit), in the routing channel between an SRAM's end and the core edge, in a placement blockage or outside the core. The floorplan blocks the end channels only where they are 40 um wide or less, and the list SRAM's is 40.48 um, so the stage keeps every end channel up to 50 um wide clear itself. In a first layout with a group in the list SRAM's channel, the global route gave up the double-width rule of two clock trunks there. The logic fills the free rows at an even density (in the placement of release 1.1, every 196 um tile clear of the SRAMs held 20,000 to 25,500 um2 of cells), so groups spread evenly over the free rows follow the logic. A grid filled in at half pitch between the lane columns was tried and not taken, because it took 120 to 128 groups, over the 2% of the standard-cell area that the spares may take.

.. list-table:: Stock of a group
   :header-rows: 1

   * - Function
     - Cell
     - Count
     - Reason
   * - ``flop``
     - ``sg13g2_sdfrbpq_2``
     - 2
     - a fix most often needs a state bit or one more stage, and two cover a two-bit state or a flag and its qualifier. It is the design's reset scan flop, so a spare that is taken matches the logic round it
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 2
     - with ``nor2`` the gate of most changes, and two make a gate and its inverse or a small tree
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 2
     - as ``nand2``
   * - ``inv``
     - ``sg13g2_inv_4``
     - 2
     - a wrong polarity is the most common fault, and two make a buffer. Drive 4 serves a load up to 150 um away
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - restores the slew of a net that a change lengthens
   * - ``aoi21``
     - ``sg13g2_a21oi_2``
     - 1
     - adds a term or an enable to an existing condition in one cell
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - the dual of ``aoi21``
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a compare, a parity bit or a conditional inversion
   * - ``xnor2``
     - ``sg13g2_xnor2_1``
     - 1
     - an equality compare without an inverter
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - 1
     - a select between an old and a new value, the usual form of a bypass or a default
   * - ``tielo``
     - ``sg13g2_tielo``
     - 4
     - the group's 27 low inputs at 7 a net
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - the group's 7 high inputs

A group takes 319 um2. On the netlist and floorplan of release 1.1 the stage places 94 groups, 1,786 cells and 30,017 um2, which is 1.8% of that release's 1.697 mm2 of standard cells and adds 1.1 points of utilization.

Every input is tied through the group's own tie cells, and every output is left open. An input sits at its non-controlling value, so that a spare serves with fewer inputs once the used pins alone are moved (a ``nand2`` with one input moved is an inverter, an ``aoi21`` with ``A1`` and ``B1`` moved is a ``nor2``). No tie net drives more than 7 inputs, which leaves one load below the kit's fanout limit of 8 for the change.

.. list-table:: Tied inputs
   :header-rows: 1

   * - Function
     - High
     - Low
   * - ``flop``
     -
     - ``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``
   * - ``nand2``
     - ``A``, ``B``
     -
   * - ``nor2``, ``xor2``, ``xnor2``
     -
     - ``A``, ``B``
   * - ``inv``, ``buf``
     -
     - ``A``
   * - ``aoi21``
     - ``A1``, ``A2``
     - ``B1``
   * - ``oai21``
     - ``B1``
     - ``A1``, ``A2``
   * - ``mux2``
     -
     - ``A0``, ``A1``, ``S``

The spare flops' clock is held low, so they load no clock tree, and their reset is asserted, so their state is defined. They are kept off the scan chains and out of every flop count.

Instances are named ``spare_g<NNN>_<function>_<k>`` (``spare_g017_nand2_1``) and tie nets ``spare_g<NNN>_tie_lo_<k>`` and ``spare_g<NNN>_tie_hi_<k>``, with groups numbered from 001 south to north and west to east. Every spare instance is FIRM, which the detailed placer, the repair commands and filler placement leave in place, and every spare instance and tie net is set dont-touch, so that no later stage resizes, buffers or removes them. The stage writes the plan to ``spares.csv`` in the build folder, a row for each spare with its instance, function, cell, origin in um, orientation, group and the tie net of every input pin as ``pin=net`` (``B1=spare_g017_tie_lo_4``). A tie cell gives its output pin and net (``L_HI=spare_g017_tie_hi_1``).

Power grid
----------

A core ring on TopMetal1 and TopMetal2 joins the twelve core supply pads. TopMetal1 stripes run north to south and TopMetal2 stripes east to west over the whole core, and Metal1 follows the cell rows. Metal5 straps cross each SRAM's Metal4 supply pins. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um (the kit's rule TM2.bR), in the stripes and the rings alike. This is measured on the final layout by a project script.

The chip is one level, so it takes the whole drop budget. At the peak workload the static drop is at most 1.6% of the supply on each rail (19.2 mV at 1.2 V). Static drop is linear in the load current, so this is 2% at 1.25 times the peak power. The SRAMs' share of the current comes from their Liberty models (fixed access energy and a small fixed leakage) and is an estimate.

At 1.25 times the peak power every strap and via carries less than half the technology LEF's DC current limit. The LEF's limits are those of the kit's process specification (*SG13G2 Process Specification*, Maximum Current Densities), which hold for 11 years at 105 C. The boards run for fifteen years at up to 110 C junction. By Black's equation, with a current exponent of 1 to 2 and an activation energy of 0.7 to 0.9 eV (usual values for aluminium wiring, not the kit's), the same failure rate allows 0.51 to 0.74 times the kit's current density, so half the limit covers the longer life with some margin. A project script takes the current of each segment from the IR analysis, scales it by 1.25 and compares it with the table below. The limit of a routing layer is per um of width, and that of a cut layer per via, as the process specification gives it (mA/Via); the LEF repeats the figure without a unit.

.. list-table:: Current density at 1.25 times peak power
   :header-rows: 1

   * - Layer
     - LEF DC limit
     - Allowed
   * - Metal1
     - 1 mA/um
     - 0.5 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1 mA/um
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 8 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.2 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.7 mA per cut
   * - TopVia2
     - 10 mA per cut
     - 5 mA per cut

Clock structure
---------------

Each clock reaches its registers in two parts. The always-on part runs from the clock pad to the clock gates, to the test clock mux and to the registers that no gate covers, and it runs at full rate in idle. It is laid out by rule in the tree stage, before the tree builder runs, by ``flow/clock_distribution.tcl``, which finds the pads, gates and ungated registers by query. The tree builder then builds the trees behind the gates and behind the leaf cells of the ungated registers.

A distribution starts at a feed cell beside the pad's output. The ungated registers are grouped by place, up to eight within 150 um, each group behind a leaf cell at its centre, and a register alone is driven by the distribution directly. The gates, the mux input, the leaf cells and the single registers are the taps of one tree. The taps are halved at the median of the wider side until one cell at the centre of a set can drive it, that is eight taps at most and no more load than an ``sg13g2_buf_8`` takes. The clock gates of each such set are moved beside its cell, up to 150 um from where placement put them, so that the always-on net to them is a few micrometres long and their enable nets take the distance instead. A repeater is placed wherever a tap lies more than one hop from its driver, along the route between them. That route is an L shape that keeps clear of the SRAMs, or a path round an SRAM's nearer end where both L shapes cross it, so that no repeater lands on one side of an SRAM with its load on the other. Every cell is then sized for its final load. A pad's feed cell stays at ``sg13g2_buf_8`` or smaller, with a larger cell beside it where the load calls for one, so that the pad's own output stays at its fastest.

``rx_clk`` passes the test clock mux, whose other input the ``core_clk`` distribution reaches for the test modes, and the receive distribution starts at the mux's output. ``tap_tck`` has a distribution of its own. ``tx_clk`` leaves the divider register through ``u_tx_clock_buffer`` and a chain of repeaters, at most 200 um apart, to its east pad. The three clock pads take the south slots that face standard-cell rows, so each feed cell stands beside its pad.

The rules below come from the routed trunk nets of release 1.2, 37 double-width nets longer than 100 um on Metal4 and Metal5, extracted with the metal fill as grounded metal, and from the slow-corner Liberty tables (1.08 V, 125 C). A hop of 600 um leaves 33 ps of the 150 ps allowed at the slow corner for routing detours and extraction.

.. list-table:: Distribution rules
   :header-rows: 1

   * - Quantity
     - Value
   * - wire capacitance with the fill
     - 0.122 fF/um, 0.137 fF/um at the slow corner (capacitance scaled by 1.12)
   * - wire resistance
     - 0.57 ohm/um, and about 465 ohm per net in vias and pin tapers
   * - routed length over the Manhattan spanning length
     - 1.08 measured, 1.25 taken
   * - load per um of Manhattan length
     - 0.171 fF (0.137 fF times 1.25)
   * - largest load for 100 ps at the driver's output
     - ``sg13g2_buf_4`` 49 fF, ``sg13g2_buf_8`` 104 fF, ``sg13g2_buf_16`` 208 fF
   * - hop
     - 600 um of Manhattan length, 750 um routed
   * - slew at a hop's far end
     - 0.9 RC, 61 ps for 660 ohm and 103 fF, and 117 ps with the driver's 100 ps
   * - taps per cell
     - 8, the kit's fanout limit

Behind the gates the tree builder places cells up to 800 um apart in clusters of eight sinks, with its nets held to 100 ps on placement estimates. It picks the largest cells for that, so each of its cells is then set to size 4 and sized up again, one step a round, only while its net reads over 100 ps; a net that the largest cell holds over it is split, the half of its loads further from the driver taking a cell halfway along the route to them. Loads that lie more than one hop from their driver get a repeater amid them, and a gate whose output reads over 100 ps gets a buffer beside it.

All registers of a clock come to one insertion delay, so that a path between two gates' registers, or between a gate's registers and the ungated ones, sees the same latency at launch and capture and needs no hold cells for a difference between the trees. The target of a distribution is the latest gate's mean register latency at the slow corner on placement estimates, after the trees are built and sized. Each earlier gate takes ``sg13g2_buf_4`` cells right behind its output, one for each 0.12 ns it is short, in up to four rounds that measure again, until its registers' mean is within 0.04 ns of the target; these cells switch only while the gate is open and cost workload power, not idle power. The ungated registers' tree takes the same target through a chain of ``sg13g2_buf_2`` ahead of its root, one for each 0.12 ns short, in up to five rounds, until within 0.05 ns; it is made of buffers alone, since a delay cell's delay on that path, which no gated register shares, bears the derates as a buffer's does and its slow edge made the root's input the slowest pin of the tree. The receive bus's capture registers sit on leaf cells and single taps of the receive distribution's ungated tree, whose parts differ in depth and repeaters. There the chain ahead of the root is set so that the latest of the capture registers' clock nets meets the target, rather than the tree's mean, and the earlier nets then take ``sg13g2_buf_2`` cells ahead of those registers' clock pins, one for each 0.1 ns, until every net's mean is within 0.03 ns of the target. Sign-off holds each port register to the mean latency of its clock's registers, most of which sit behind the receive FIFO's gates at the target; the output bus's registers sit behind several gates, and the earlier of those gates take ``sg13g2_buf_4`` cells up to the latest within 0.04 ns. Every net of these cells is then held to 100 ps by the same sizing rounds as the tree. The SRAM read registers that take a delayed clock are grouped by place, at most 150 um across, each group behind its own buffer. Every ungated clock net from a pad to a gate's clock pin is routed at twice the minimum width and twice the minimum spacing, ``rx_clk`` through the test clock mux and ``tap_tck`` included.

.. list-table:: Clock trunk rule
   :header-rows: 1

   * - Layer
     - Minimum width
     - Minimum spacing
     - Trunk width
     - Trunk spacing
   * - Metal1
     - 0.16 um
     - 0.18 um
     - 0.32 um
     - 0.36 um
   * - Metal2 to Metal5
     - 0.20 um
     - 0.21 um
     - 0.40 um
     - 0.42 um

A project script measures these nets on the routed design.

Three ECO rounds follow the detailed route, each timed on the extraction of the stage before it, and the last one with the metal fill of a draft stream of the second in the extraction. Each round reads every clock net at the slow corner. A net over 140 ps (145 ps in the last round) whose route is shorter than 400 um has its driver sized up. A longer one gets an ``sg13g2_buf_16`` halfway along its own route to its slowest pin, which takes the pins beyond that point, because the wire of such a route sets the slew and a larger driver barely moves it. The last round also repairs setup to +0.08 ns with the fill, against the +0.05 ns that the layout must keep with the fill at the slow corner.

Every clock pin of a register, an SRAM or a clock gate, and every pin of the clock networks, the test clock mux and the forwarded clock, is held to 150 ps of slew at the slow corner in every mode, with the metal fill in the extraction. The kit's input pad drives no faster than 186 ps at the slow corner at any load, so the net from a clock pad's output to the input of its feed cell is held instead to the pad cell's own output transition at the slow corner, read from its Liberty table at the net's load and the pad's input slew, plus 10 ps for the wire.

Sizing
------

The first synthesis at ``NUM_LANES`` = 10 is counted unit by unit. ``NUM_LANES`` is then set to the value from 4 to 12 whose cell count is nearest 105,000, among those whose outline fits 7 mm2 at 62% utilization with the measured pad ring and whose lane tiles fit the floorplan. The cell areas allowed at ten and eight lanes are given in Floorplan. The count at another lane count follows from the measured fixed part and the cost of one lane (``calib_lane`` and its window mux). The SRAM count follows as ``NUM_LANES + 5``. At RTL freeze the outline that 62% gives becomes the goal on the die area.

.. list-table:: Trial synthesis at NUM_LANES = 10, units kept apart for counting
   :header-rows: 1

   * - Unit
     - Planned (cells)
     - Measured (cells)
   * - ``rx_capture`` and ``rx_fifo``
     - 1,000
     - 906
   * - ``slice_ctrl``
     - 800
     - 345
   * - ``tower_grid``
     - 13,000
     - 7,040
   * - ``cfg_decoder``
     - 1,500
     - 1,286
   * - ``calib_lane``, each
     - 6,000
     - 7,689
   * - ``calib_lane``, all ten
     - 60,000
     - 76,891
   * - ``sorter``
     - 6,000
     - 6,871
   * - ``tx_formatter``
     - 600
     - 621
   * - ``spy_buffer``
     - 2,000
     - 1,693
   * - ``list_buffer``
     - 600
     - 835
   * - ``mbist`` and collars
     - 2,500
     - 208 (collars counted in their owners)
   * - ``tap``
     - 400
     - 295
   * - total
     - 88,400
     - 97,393 (402 more in the pad ring and core glue)
   * - flip-flops (scanned)
     -
     - 14,765
   * - standard-cell area (mm2)
     -
     - 1.487 before scan, clock tree and repair
   * - share of the 1.65 mm2 allowed at ten lanes
     -
     - 90% before scan, clock tree and repair; placed, 67.2% utilization

.. list-table:: Lane counts through the flow
   :header-rows: 1

   * - ``NUM_LANES``
     - Synthesized cells
     - Utilization, placed
     - Utilization, after the clock tree and hold repair
   * - 10
     - 96,077
     - 67.2%
     - not built
   * - 9
     - 89,646
     - 60.9%
     - 68.4%
   * - 8
     - 80,068
     - 54.6%
     - 61.3%

The clock tree, hold repair and the input delay cells add about seven points of utilization. Ten lanes miss 62% already at placement, and nine miss it once the tree and hold repair are in. ``NUM_LANES`` is therefore 8, with 105,482 standard cells after the clock tree. A slice takes eight passes, so the latency bound is 34 cycles, and 13 SRAMs are used.

Verification
------------

The testbench drives the pins of ``rosetown`` and checks every list, readback frame, counter and pin timing against the reference model in ``model/``. A run is selected by its ``+test=`` plusarg and ends in BENCH PASS or BENCH FAIL. The SRAM macros are simulated by the testbench's own model of the kit's SRAM, which behaves as the kit's model unless a run injects a fault into one instance.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Shows
   * - ``workload``
     - 300 back-to-back workload slices, the throughput and the latency
   * - ``idle``
     - the idle stretch for idle power, and traffic before and after it
   * - ``config``
     - every register of every lane, reads and writes between slices, dropped reads and packets
   * - ``sorter``
     - local maxima, ties, plateaus, clamping to 0 and 4095, and the calibration sums
   * - ``spy``
     - record, freeze and playback of the spy buffer
   * - ``resets``
     - ``rst_n`` and ``tap_trst_n`` alone and together, resets with either clock stopped, and a test-mode reset with the start bit at 1
   * - ``clocks``
     - ``rx_clk`` up to 2% off half of ``core_clk``, at random phases
   * - ``bist``
     - memory BIST through the TAP, its start rules, a start with ``tap_tck`` stopped low in Update-DR, and zeros in every lane SRAM afterwards
   * - ``bist_faults``
     - memory BIST with the four faults below injected, a status that names exactly the failing SRAMs, a capture at the first ``tap_tck`` edge that shows a test ended, and the status after ``rst_n`` with ``tap_tck`` stopped
   * - ``test_mode``
     - test mode with ``rx_clk`` stopped: packets taken on the rising edge of ``core_clk`` only, a reset with ``core_clk`` stopped throughout, and the return to functional mode without a reset
   * - ``frames``
     - cut, gapped and overlong frames, invalid packets and address wrap
   * - ``back_to_back``
     - spy state changes with slices directly behind the write, reads followed by 30 back-to-back slices or by part of a slice (each readback within 200 cycles), and 120 write packets back to back, at ``rx_clk`` exactly half of ``core_clk`` and 2% off either way, in playback too; at the fast limit, four sweeps of 51 reads each directly followed by a write header (to another lane, a chip register, every lane and the read's own lane), the phase against ``core_clk`` stepped by 1/51 of a period so that two pairs of each sweep reach the FIFO head one core cycle apart, each read answered within 200 cycles with the value before the write

The testbench takes the lane count from the define ``ROSETOWN_LANES`` where it is set, which the design's bench list leaves unset. ``make lane_runs`` runs ``back_to_back`` with it at every lane count from 4 to 12.

Each fault plusarg names part of the instance path without its brackets. The ``bist_faults`` run puts the stuck bit in the list buffer's SRAM (``u_list_buffer``), the coupling fault in lane 0 (``g_lane0``), the write recovery fault in spy SRAM 0 (``g_sram0``) and the last-compare fault in spy SRAM 2 (``g_sram2``).

.. list-table:: Injected SRAM faults
   :header-rows: 1

   * - Plusarg
     - Fault
     - Found by
   * - ``+sram_stuck``
     - bit 17 of word 0x5A reads 1
     - any read of that word
   * - ``+sram_coupling``
     - a 0-to-1 write of bit 5 at word 0xC3 sets bit 5 of word 0x3C
     - the descending (r0, w1) element only
   * - ``+sram_recovery``
     - a read of word 0 in the cycle after a write to it returns the word from before the write
     - the first read of the last element only
   * - ``+sram_last``
     - a 1-to-0 write of bit 29 at word 0 sets bit 29 of word 0xFF
     - the last read of the last element only, the final compare of a test

The clock gates on the spy buffer's control registers and on the BIST collars of the spy and list SRAMs change no output, which is proved formally (``make formal``). For each of ``spy_buffer`` and ``list_buffer`` the RTL is compared with a copy in which these gates pass the clock straight through. Both copies start from reset, see the same inputs in every cycle and have ``scan_en`` at 0. A gate cell is modelled as a latch that is open while the clock is low, ANDed with the clock. The SRAM macros are cut, and both copies read the same unconstrained data from each of them, so both must clock each SRAM at the same edges and present the same access at every edge. Every output port, and every register on the spy buffer's gated control clock, must be equal at every step. The collar registers need not be: after a test the gated ``mode_previous`` holds 1 until the next test starts, which no output can see.

The collar gates rely on a rule for the BIST bus. Bits 13 to 0 are never set without the mode bit, and the mode bit stays set for two cycles after the last access, so the compare pipeline of every collar is empty before its gate closes. The comparison assumes this rule, and a third proof shows that ``mbist`` keeps it with its four trail cycles. All three are unbounded proofs (signal correspondence, then PDR). Each is also run on a copy with one term removed, where it must fail.

.. list-table:: Proofs of the clock gates
   :header-rows: 1

   * - Proof
     - Bad input, which must fail
   * - ``spy_buffer`` against its ungated copy
     - ``read_pending`` left out of the control gate's enable (``read_valid`` differs four cycles after the read request)
   * - ``list_buffer`` against its ungated copy
     - collar gate opened by the bus's mode bit alone
   * - the BIST bus rule in ``mbist``
     - trail phase without the mode bit (fails after a full test, about 2,570 cycles)
