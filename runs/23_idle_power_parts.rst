Idle power by part on the release 1.2 layout
============================================

Between fills every clock gate is closed, and the standard cells that still draw power are the ungated clock network,
the registers that it clocks and the forwarded ``tx_clk``. The own check ``idle_power`` measures the idle window
against the workload window on the final netlist with the routed parasitics, and the specification allows 15%. This
record splits both figures by part on the release 1.2 layout (commit 6845561, the build folder of its clean clone),
so that the remaining margin and the places to cut it are known. No RTL or layout input was changed, and no flow stage
ran.

The run is ``make idle_power THREADS=4`` in a checkout whose layout inputs match release 1.2. It took 5 min 17 s on a
loaded machine, and its verdict is unchanged from the release::

   forwarded clock tx_clk from u_core.u_tx.tx_clock_divider$_DFF_PN0_, 9 cells
   idle_power: idle from 8.674 to 34.478 us, standard cells 4.464 mW (sequential 1.043, combinational 0.112, clock 3.308), SRAMs 0.002 mW, pads 5.555 mW
   idle_power: workload from 51.434 to 64.646 us, standard cells 30.897 mW (sequential 15.886, combinational 6.878, clock 8.132), SRAMs 0.061 mW, pads 14.486 mW
   CHECK idle_power PASS 14.45 % (15)


Breakdown
---------

``signoff/checks/activity_power.tcl`` now writes the forwarded clock as a group of its own. It starts at the source
pin of the generated clock, walks back through buffers and inverters to the divider register and forward to the pad,
and writes an error line, which fails the check, when it finds no register or no pad. The 9 cells are the divider, the
inverter that also drives its D pin, a second inverter, the source buffer and five repeaters (three ``sg13g2_buf_16``
and two ``sg13g2_buf_8``). Until now the divider counted among the ungated registers and the other 8 cells as
combinational logic. The spare cells (instance names beginning ``spare_``, from the spare stage) are summed on lines of
their own, within their groups. The clock gates and the ungated registers are also listed by clock, cells by clock and
cell type, and ungated registers whose outputs do not toggle in the window by module. The check's list of groups takes
the new group, so the groups still add up to the report's standard-cell figure.

.. list-table:: Idle power check, groups that moved (mW)
   :header-rows: 1

   * - Group
     - Idle before
     - Idle after
     - Workload before
     - Workload after
   * - ungated registers
     - 1.0340
     - 1.0209
     - 1.2359
     - 1.2227
   * - forwarded clock
     - not a group
     - 0.1143
     - not a group
     - 0.1144
   * - combinational logic
     - 0.1012
     - 0.0000
     - 6.8670
     - 6.7658
   * - idle share
     - 14.45%
     - 14.45%
     -
     -

*Before* is the check's run in the release 1.2 build folder, on the same layout with the same seed. The tables and
figures below were printed by ``flow/power_parts.py build/simchecks/idle_power`` from the two breakdown files of the
run above, and are copied here unchanged.

.. list-table:: Standard-cell power by part
   :header-rows: 1

   * - Part
     - Idle mW
     - Of idle
     - Workload mW
   * - ``core_clk`` trunk, cells' internal power
     - 0.9824
     - 22.0%
     - 0.9824
   * - ``core_clk`` trunk, wires' switching power
     - 1.1064
     - 24.8%
     - 1.1064
   * - ``rx_clk`` trunk, cells' internal power
     - 0.0751
     - 1.7%
     - 0.0751
   * - ``rx_clk`` trunk, wires' switching power
     - 0.0781
     - 1.7%
     - 0.0781
   * - clock gates, own clock pins
     - 0.2018
     - 4.5%
     - 0.2394
   * - ``u_slice_ctrl`` leaves and ungated registers
     - 0.4452
     - 10.0%
     - 0.4782
   * - ``u_rx_capture`` leaves and ungated registers
     - 0.4315
     - 9.7%
     - 0.6048
   * - ``u_rx_fifo`` leaves and ungated registers
     - 0.3130
     - 7.0%
     - 0.3257
   * - ``u_list_buffer`` leaves and ungated registers
     - 0.2772
     - 6.2%
     - 0.2667
   * - ``g_lane[*].u_lane`` leaves and ungated registers
     - 0.2020
     - 4.5%
     - 0.1945
   * - ``u_tap`` leaves and ungated registers
     - 0.0697
     - 1.6%
     - 0.0695
   * - ``u_mbist`` leaves and ungated registers
     - 0.0581
     - 1.3%
     - 0.0589
   * - ``u_tx`` leaves and ungated registers
     - 0.0372
     - 0.8%
     - 0.0375
   * - ``u_core_reset_synchronizer`` leaves and ungated registers
     - 0.0253
     - 0.6%
     - 0.0254
   * - ``u_rx_reset_synchronizer`` leaves and ungated registers
     - 0.0136
     - 0.3%
     - 0.0136
   * - ``u_sorter`` leaves and ungated registers
     - 0.0111
     - 0.2%
     - 0.0107
   * - forwarded ``tx_clk``, divider register and repeaters to the pad
     - 0.1143
     - 2.6%
     - 0.1144
   * - gated trees
     - 0.0000
     - 0.0%
     - 4.7863
   * - gated registers
     - 0.0000
     - 0.0%
     - 14.6410
   * - combinational logic
     - 0.0000
     - 0.0%
     - 6.7658
   * - other registers (spare flops included)
     - 0.0000
     - 0.0%
     - 0.0000
   * - leakage, spare cells
     - 0.0004
     - 0.0%
     - 0.0004
   * - leakage, other cells
     - 0.0219
     - 0.5%
     - 0.0219
   * - total
     - 4.4643
     - 100.0%
     - 30.8969

.. list-table:: Always-on clock network by clock, idle
   :header-rows: 1

   * - Clock
     - Trunk cells
     - Of them buf_16
     - Cells' internal mW
     - Wires' switching mW
     - Leaves mW
     - Gates mW
     - Ungated registers mW
     - Always-on mW
   * - ``core_clk``
     - 93
     - 24
     - 0.9824
     - 1.1064
     - 0.5170
     - 0.1832
     - 0.7374
     - 3.5264
   * - ``rx_clk``
     - 12
     - 4
     - 0.0751
     - 0.0781
     - 0.3130
     - 0.0186
     - 0.2468
     - 0.7316
   * - ``tap_tck``
     - 0
     - 0
     - 0.0000
     - 0.0000
     - 0.0329
     - 0.0000
     - 0.0367
     - 0.0696
   * - ``tx_clk``, forwarded (divider and repeaters)
     - 9
     - 3
     - 0.0638
     - 0.0505
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.1143

The always-on clock network takes 4.442 mW in idle, 14.38% of the workload's 30.897 mW of standard-cell power, which is
95.8% of the 15% allowed. Idle is 14.45% of the workload, 0.170 mW below 15%. Of the 253 ungated registers, 253 hold
their outputs through the idle window and take 1.021 mW.

.. list-table:: Idle power by always-on cell kind
   :header-rows: 1

   * - Kind
     - Cells
     - Idle mW
     - uW a cell
   * - trunk
     - 105
     - 2.2420
     - 21.35
   * - leaves
     - 108
     - 0.8630
     - 7.99
   * - gates
     - 95
     - 0.2018
     - 2.12
   * - ungated registers
     - 253
     - 1.0209
     - 4.04
   * - forwarded clock
     - 9
     - 0.1143
     - 12.70


Where idle power goes
---------------------

The always-on network takes 4.442 of the 4.464 mW, 99.5% of idle. Gated trees, gated registers and the data logic
read zero, and leakage is 0.022 mW at the typical corner, of which the 1,786 spare cells take 0.43 uW. The ``core_clk``
trunk alone is 2.089 mW (47% of idle), and its wires take more than its cells (1.106 against 0.982 mW). Its 24
``sg13g2_buf_16`` take 1.406 mW, 59 uW each, so three more of them would use up the 0.170 mW of headroom. The leaves
and the ungated registers together take 1.884 mW (42%), and every one of the 253 ungated registers holds its outputs
through the idle window, so their 1.021 mW is spent on clock pins alone. The receive domain takes 0.732 mW (16% of
idle, 2.4 points of the 15%) while no word arrives. ``tap_tck`` reaches no gate and has no trunk.


Where it could be cut
---------------------

Three causes stand out. None of them was changed or measured here.

* Registers that hold their value in idle and sit on the ungated clock. ``u_slice_ctrl`` has 38 of them
  (``slice_count``, ``step``, ``pass_index``, the frame, packet and record flags), which take 0.445 mW with their
  leaves. ``u_list_buffer`` has 25 (``list_address``, ``read_address_held``, the read and write stages), which take
  0.277 mW, and 0.242 mW of the trunk is shared out to the unit's gates and registers. A gate opened by a slice, a
  packet or a list access, as in the lanes and the spy control, would remove most of the 0.72 mW, or 2.3 points. The
  lanes' ``lane_awake`` and ``config_awake`` registers (16, 0.202 mW with their leaves) are the enable registers that
  *Rosetown-TCAL specification*, Clock gating and idle power, places beside each gate, and they stay.
* The receive domain clocked while no word arrives. ``u_rx_capture`` takes 0.4315 mW, and 48 of its 51 registers are
  ``capture_data``. ``u_rx_fifo`` with its synchronizers takes 0.313 mW. The capture data registers could load only
  when the word-valid input is set, through a gate whose enable comes from the ``rx_ctrl`` pad within the input
  budget. That path was not timed. A ``rx_clk`` stopped at the source between fills would remove the whole 0.732 mW.
* The ``core_clk`` trunk runs at full rate to 79 gates that are all closed in idle. Shared out by the clock pins below
  each cell, the lanes take 0.688 mW of it and the 32 tower grid row gates 0.484 mW. A gate ahead of each such group
  would stop the trunk behind it. The wires are wide by the specification's trunk rule, so a shorter always-on trunk
  is the way to cut them, not narrower wires.


Checks and bad inputs
---------------------

The generator fails (exit 1) when a group or a spare line is missing, a line or a number cannot be parsed, or the
lines by clock, unit or module do not add up to their group within rounding. On damaged copies of the run's
breakdown files::

   power_parts: build/power_parts_dev/damaged/missing/idle_breakdown.txt: no group forwarded_clock
   power_parts: build/power_parts_dev/damaged/number/workload_breakdown.txt:3: line not parsed: group gates cells 95 active 95 mw 0.2.394
   power_parts: build/power_parts_dev/damaged/sum/idle_breakdown.txt: leaves serves lines sum to 1.5830 mW, not to the group's 0.8630 mW

The check failed on a copy of the run folder without the forwarded clock group (``workload breakdown lacks the group
forwarded_clock``), and on a run of the script with the generated clock moved to the output of a data gate, where
it printed ``forwarded clock tx_clk starts at no register`` and ``CHECK idle_power FAIL 14.45 % (15)``.


Not run or not checked
----------------------

Only the typical corner with one seed was analysed, and the idle window has the input bus held at zero. A source that
sends idle patterns would toggle the capture registers and raise the receive domain's figure. In both windows 0.8% of
the pin activities do not come from the simulation (``simulated_pct 99.20``), and those pins were not traced in this
run. Tree cell power shared out by unit assumes that every clock pin below a cell costs the same, and cells behind the
test clock mux count under ``rx_clk``. The forwarded clock's trace was tried on one bad source pin only, and its failure
for a trace that reaches no pad was not seen alone. The savings named above are estimates from this breakdown, not runs.
