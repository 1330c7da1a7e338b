Rosetown-TCAL design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that they could show with a failing case. Findings R1 to R15 came from that review. A second review of the revised plan, done the same way, found R16 to R19. A third, of the changed clock gating and floorplan sections after the first complete sign-off, found R20 to R29. R30 was found after release 1.0, when the test mode constraints were read against the scan procedure. Every fix below is in the plan and the specification, and the last column names the testbench run or flow run that is to show it. The reviewers found sound the slice framing, FIFO occupancy at frequency offsets, the seed mapping and pass counts, the local-maximum rule, the widths of sums, addresses and coefficients, the spy and list capacities, the SRAM read stage, the bus budgets, the IR scaling and the pad slots.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pad stack is 320 um and the core ring about 20 um, not the 300 um planned. The core is then about 1960 um, and ten lanes with 1.9 mm2 of cells need a die of 7.07 to 7.46 mm2.
     - serious
     - Ring budget of 340 um. The lane count is chosen against that outline.
     - trial floorplan (ring depth, core size, utilization)
   * - R2
     - The unit estimates summed to 67,100 cells at ten lanes, so the sizing rule picked twelve lanes, which neither the rows nor the core height can hold.
     - serious
     - Lane estimate raised to 6,000 cells and its window mux. The sizing rule takes only lane counts whose outline and lane tiles fit.
     - trial synthesis counted by unit, trial floorplan
   * - R3
     - Six full-width rows of SRAMs with their bands stacked to 1983 um before halos, in a core of about 1960 um.
     - serious
     - Column floorplan: lane columns at the west and east edges, a central spine, spy SRAMs in a north and a south strip with aligned gaps.
     - trial placement with real halos
   * - R4
     - About 660 wires had to cross the SRAM rows north to south through a 150 um gap of about 625 tracks, since the SRAMs block Metal1 to Metal4 and Metal5 runs east to west.
     - serious
     - Every lane is fed east to west from the spine. Only the spine and the strips' gaps carry north-south traffic.
     - global route congestion map
   * - R5
     - A 32-word coefficient read held the output bus for 256 cycles, so a list due at cycle 90 left at cycle 258. Readback frames looked like lists, and reads shared the lane SRAM port with passes.
     - serious
     - ``tx_ctrl[2]`` marks readback. A readback frame is 7 words and starts only when no list is waiting or still to come from an accepted slice. Passes have first claim on every SRAM port.
     - ``+test=config``, ``+test=workload``
   * - R6
     - A read takes 2 cycles on the input bus and its answer 8 to 12 on the output bus, so a stream of reads overflowed the FIFO or needed an unbounded queue.
     - serious
     - One outstanding read. A further read is dropped and counted.
     - ``+test=config``
   * - R7
     - With one tower of EM 200, its eight neighbours have the same sums, and the tie rule ranked four of them above the maximum. A maximum clamped to 0 looked like an empty slot.
     - serious
     - Valid bit set only for local maxima. Order {valid, ET, lower seed index}.
     - ``+test=sorter``
   * - R8
     - In playback a slice is in flight in almost every cycle, so every packet that would stop playback was dropped.
     - serious
     - In playback input-bus slices are ignored and never in flight. A packet waits only while a played slice reads its coefficients. Leaving playback takes effect after the played slice being loaded.
     - ``+test=spy``
   * - R9
     - Output words and the ``tx_clk`` divider share ``core_clk``, so hold was checked against the rising ``tx_clk`` edge and failed by about 0.45 ns.
     - serious
     - Words load only on the edge at which ``tx_clk`` falls. Hold multicycle on the output paths, with its reason. Testbench assertion on the load timing.
     - assertion in every testbench run, output hold on the routed design at both corners
   * - R10
     - The last stage of each reset synchronizer drives its domain's resets, so every 0 shifted through it in a chain cleared the domain.
     - serious
     - Reset synchronizers bypassed in ``test_mode``. The reset crossing is not declared in ``shift``.
     - scan shift simulation on the final netlist (0101 pattern)
   * - R11
     - A merge tree of 4-cycle merges could not take a group every cycle. With the worst synchronizer phase the latency reached 30 to 31 cycles at ten lanes and exceeded the bound at four and six.
     - serious
     - Three-stage sort of each pass and a one-cycle rank merge. The count includes the capture register and the worst synchronizer phase, giving ``19 + PASSES``.
     - ``+test=clocks``, ``+test=workload``
   * - R12
     - The wide trunk stopped at the spine centre, which left about 1.8 mm of ungated clock at minimum width, and the receive side had no gate.
     - serious
     - Every ungated clock net from a pad to a gate's clock pin, ``rx_clk`` and ``tap_tck`` included, at twice the minimum width and spacing.
     - routed design with the trunk-width check, seen to fail once on a net at minimum width
   * - R13
     - With ``core_clk`` stopped, the receive side left reset two ``rx_clk`` edges after ``rst_n`` and wrote eight words that the core never read.
     - minor
     - The receive side is released only after the core side.
     - ``+test=resets``
   * - R14
     - Started mid-slice, BIST switched ``A_BIST_EN`` while a pass held the port, and stopped clock gates left March C- without a clock.
     - minor
     - BIST requests the ports, waits for idle, opens the gates and keeps idle cycles around the ``A_BIST_EN`` change.
     - ``+test=bist``
   * - R15
     - With ``rx_clk`` running between fills, the capture register, write pointer, FIFO storage and ``rx_clk`` tree toggled every cycle and were not counted.
     - minor
     - FIFO entries clocked only when written. The receive side is counted in the idle budget.
     - idle-power measurement
   * - R16
     - After an upstream reset cut a slice short, the unfinished slice stayed in flight forever, and every packet was dropped.
     - serious
     - Any first word ends an unfinished frame. The partial slice is discarded and counted, gives no list and is no longer in flight.
     - ``+test=frames``
   * - R17
     - Slices and packets arriving during BIST took SRAMs under test through the grant order, and BIST could start while a slice was being received.
     - serious
     - BIST starts only when no frame is open, no slice is in flight, no packet is in progress and nothing waits for the output bus, then keeps every SRAM to its end. Frames starting meanwhile are dropped whole and counted, playback pauses, and coefficients must be written again.
     - ``+test=bist``
   * - R18
     - The end of in flight was undefined, and a dropped read left the host waiting forever.
     - serious
     - In flight lasts until the slice's last pass has read its coefficients. A packet sent 12 or more ``rx_clk`` cycles after a slice's last word is accepted. A host may repeat a read that is unanswered after 200 cycles.
     - ``+test=config``
   * - R19
     - A core reset alone with the start bit standing at 1 restarted BIST and erased new coefficients.
     - serious
     - Start acts on its rising edge. The core-side synchronizer and edge flop reset to 1. ``tap_trst_n`` alone lets a running test finish.
     - ``+test=bist``
   * - R20
     - Clock slew is stated at the typical corner and at register clock pins only, while the requirements ask for the tree to meet a clock-path slew limit at the slow corner at every pin of the tree.
     - serious
     - That requirement applies where the SDC limits clock-path slew, and the constraints set no such limit. The limit in force is sign-off's, 150 ps at the typical corner on register clock pins. The flow's route and ECO reports also read every gate and SRAM clock pin at the typical corner.
     - sign-off, clocks; flow report ``6_eco.rpt``
   * - R21
     - A buffer placed beside a gate at the far end of a long tree wire moves the slow edge to the buffer's input pin instead of removing it.
     - moderate
     - The buffer's input is not a register clock pin, and the sign-off limit holds at every register pin. On the released layout no gate's clock pin read over 120 ps at the slow corner after the tree, so the tree stage inserted no feed buffer (its log reads ``clock gate feeds: 0 buffers``) and the concern does not arise. A layout that inserts feed buffers needs the slew at their inputs measured.
     - tree stage log of the release build
   * - R22
     - The ban on clock repair after the tree stage is wider than its reason: a branch behind a gate that a route detours can only be mended by a new tree.
     - moderate
     - The ECO releases the gates and the branches behind them, and holds only the tree ahead of the gates. This mended a gate's scan enable pin at 2.53 ns of slew that a held gate had kept from repair.
     - sign-off, electrical
   * - R23
     - With the ungated part no longer padded, ungated registers get their clock ahead of gated ones, which threatens hold in scan shift and in short functional paths.
     - moderate
     - Hold repair runs in every mode (func, shift, bist) at both corners in every stage, and sign-off checks hold in every mode.
     - sign-off, slack; own check ``scan_shift``
   * - R24
     - A gated collar could lose the last compare of a BIST run if the mode bit falls before it.
     - moderate
     - The BIST sequencer holds the mode bit through its settle cycles, and the last compare lands on the edge that enters them. The ``bist_faults`` run now also injects a fault that only the last read of the last element finds (``+sram_last``). With the trail term removed from the sequencer's mode bit, the run ends with status 0x0880D instead of 0x0A80D and fails.
     - ``+test=bist_faults``
   * - R25
     - Registers behind the new gates with a synchronous reset would keep their power-up value while the gates stay closed in reset.
     - moderate
     - Every register behind the new gates has an asynchronous reset from the synchronized reset, so no clock edge is needed.
     - own check ``reset_x``
   * - R26
     - A source of a spy control change that is first seen in a cycle cannot open a gate whose enable is registered a cycle ahead.
     - moderate
     - The spy control gate's enable is combinational from the control registers and the unit's inputs, so a BIST end or a request opens the gate for the same cycle's edge.
     - proof of the gated against the ungated spy buffer; ``+test=spy``, ``+test=bist``
   * - R27
     - The new gates must pass the clock in scan shift.
     - moderate
     - Every clock gate wrapper takes ``scan_en`` as its test enable.
     - own check ``scan_shift`` on the final netlist
   * - R28
     - The idle list and the gate table did not match the changed design.
     - minor
     - The table lists the collar and spy control gates, and the idle list names the enable registers, gate cells, BIST sequencer and output registers.
     - own check ``idle_power``, breakdown by unit
   * - R29
     - The 40 um gap at the SRAM ends was not derived, and the stated cause could not explain the overflow.
     - minor
     - The cause is restated: the wires that run round an SRAM's end, such as those between the list buffer and the tx formatter. The gap is kept, and the global route still overflows these channels by a few tracks with 10 um and with 40 um alike.
     - global route congestion map; detailed route with no violation
   * - R30
     - The ``shift`` constraints held ``scan_en`` at 1 and the functional ones held ``test_mode`` at 0, so the capture cycle had no setup or hold check in any mode. Timed on the release 1.0 layout with ``scan_en`` free, 2,415 scan enable pins missed hold at the fast corner (-0.860 ns) and 1,724 at the slow one (-1.866 ns), because the scan enable tree from its pad was about 1 ns faster than the clock tree.
     - serious
     - ``shift`` leaves ``scan_en`` free as an input within its 16 ns pin budget, so one mode times shift and capture. The flow's input hold step put four delay cells behind the ``scan_en`` pad, and the layout was rebuilt from placement on. Worst scan enable hold is now +0.188 ns fast and +0.765 ns slow, and every class of capture path meets hold at both corners.
     - ``make capture_report``; sign-off, slack in ``shift``

Later work that changes the architecture is reviewed the same way, and its findings are added to this table.
