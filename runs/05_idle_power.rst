Idle power measurement
======================

The own check ``idle_power`` simulates the final netlist in the testbench's idle and workload runs, takes the
activity of each window from the simulator, and compares the standard-cell power of the idle window with that of the
workload window. The limit is 15%. Every run below is on the final layout of the eight-lane closure (the
``6_final.def`` of the first complete sign-off) and the same simulations, so the activity files of all runs are
identical but for the idle window of *open gate*. A run of the rule took 5 min 25 s with the final netlist written
and 6 min 31 s with it kept on a loaded machine, on 4 threads. Of that the four simulations take about 1.2 minutes,
the extraction with its SPEF 1.5 to 2 and the two power analyses 2.5 to 3.5.


Cause
-----

The check gave 35.3% with 11.3 of the 13.7 mW of idle power in the clock group, so the clock activity was suspected.
The power analysis (OpenROAD's ``report_power``) gives a pin of the clock network the activity of its clock
definition unless its propagation of activity reaches the pin from an annotated input. It starts that propagation at
every input port except the clock ports, and again at the output of every clock gate. Behind the gates the pins
therefore already took the simulated activity, and in idle every gated tree read zero. The pins between the pads and
the gates, the leaf buffers of the ungated registers and those registers' clock pins (1,813 pins in all) took the
clock definitions' activity instead. ``set_propagated_clock`` alone changed none of this, since it does not seed the
propagation. These pins run at their clock's rate in the simulation too, so the error was small.

The analysis used parasitics estimated from placement. The trunks from the pads to the gates are routed at twice the
minimum width, and with extracted parasitics the clock group is 1.5 mW higher in idle and 3.2 mW higher in the
workload.

The analysis also gives no activity to 1,654 pins, in both windows: the 704 SRAM read data outputs, the D pins of the
704 registers that capture them and the 123 buffers and inverters between them. It does not carry activity across the
SRAM's clock-to-output arc, and an annotated pin behind it is never visited. These paths are quiet in idle. In the
workload their power is missing, which lowers the workload figure and raises the ratio.


Fix
---

``signoff/checks/activity_power.tcl`` now defines every clock again, with its period, on the output of its pad
(``p2c``), so that the clock port is seeded from the simulation like any other input and every pin behind the pad
takes its simulated activity. The generated ``tx_clk`` loses its master by this and is dropped, so its buffer counts
as combinational. The clocks are propagated. Parasitics are extracted from the routed final layout with the kit's
rules at the typical corner, written as a SPEF in the work folder and read back, because the analysis did not take
the extraction from the database (clock switching 2.03 mW without the SPEF against 3.51 mW with it, idle). A SPEF
given by ``SIM_FINAL_SPEF`` is read instead. The JSON reports carry six digits, where three had rounded the ratio by
up to 0.2 points.

After each report the script counts where every pin's activity came from, and the check now also fails when a pin
of the clock network takes no simulated activity, when under 95% of all pin activities come from the simulation, or
when the breakdown below lacks a group or does not sum to the report's standard-cell figure within 1%. From the run
*after*::

      clock core_clk from u_pad_core_clk/p2c
      parasitics extracted from the routed layout, typical corner
      idle analysis pins 377523 simulated_pct 99.56 clock_pins 24183 clock_simulated 24183
      workload analysis pins 377523 simulated_pct 99.56 clock_pins 24183 clock_simulated 24183

On a copy of that folder with 1,813 clock pins taken off, and then with a group taken out of the workload breakdown,
the check failed with ``idle: 1813 of 24183 clock network pins take no simulated activity`` and ``workload breakdown
lacks the group gates``.

.. list-table:: Standard-cell power, mW (sequential, combinational and clock groups in brackets)
   :header-rows: 1

   * - Run
     - Parasitics
     - Clock network activity
     - Idle
     - Workload
     - Ratio
   * - before, as last reported (three digits)
     - placement estimate
     - clock definitions
     - 13.748 (2.420, 0.017, 11.300)
     - 38.939 (17.300, 6.620, 15.000)
     - 35.31%
   * - before
     - placement estimate
     - clock definitions
     - 13.704 (2.423, 0.017, 11.263)
     - 39.013 (17.348, 6.616, 15.049)
     - 35.13%
   * - definitions
     - extracted
     - clock definitions
     - 15.242 (2.423, 0.017, 12.802)
     - 42.483 (17.390, 6.850, 18.244)
     - 35.88%
   * - after
     - extracted
     - simulation
     - 15.157 (2.393, 0.031, 12.733)
     - 42.245 (17.235, 6.864, 18.146)
     - 35.88%
   * - open gate
     - extracted
     - simulation
     - 20.706 (5.676, 0.031, 15.000)
     - 42.245 (17.235, 6.864, 18.146)
     - 49.01%

*Before* and *definitions* are the previous script, the second with the SPEF of *after*. The check still fails, and
the idle figure is real: it comes from the ungated clock network, not from the measurement.


Known cases
-----------

In the workload window the clock group with simulated activity (*after*, 18.146 mW) comes within 0.5% of the figure
with the clock definitions' activity (*definitions*, 18.244 mW). In idle the two give 12.733 and 12.802 mW.

In idle a closed gate leaves its tree and registers without switching power. Lane 0's pipeline gate in *after*, in
idle and then in the workload::

      gate u_core.g_lane[0].u_lane.u_pipeline_gate.u_cell open_pct 0.0 internal_uw 2.337 switching_uw 0.000
          tree_cells 281 tree_uw 0.000 registers 497 registers_uw 0.000
      gate u_core.g_lane[0].u_lane.u_pipeline_gate.u_cell open_pct 25.0 internal_uw 3.100 switching_uw 1.192
          tree_cells 281 tree_uw 564.847 registers 497 registers_uw 1036.576

The 2.3 uW left in idle is the internal power of the gate's own clock pin. Every one of the 89 gates is closed in
idle, and the 4,569 cells of the gated trees read zero.

The bad input holds that gate open through the idle window. The plusarg ``+idle_gate_open`` in
``signoff/checks/power_window.sv`` forces the gate's enable pin high while the receive bus is quiet, and the make
variable ``IDLE_POWER_ARGS`` passes plusargs to the idle runs alone::

      make idle_power SIM_DIR=build/open_gate IDLE_POWER_ARGS=+idle_gate_open

In *open gate* the testbench still passed, and the idle figure rose by 5.55 mW, all of it on that gate::

      FORCE u_core.g_lane[0].u_lane.u_pipeline_gate open at 8028419 ps
      idle_power: idle gated_trees         4569 cells,    281 with power,   2.259 mW
      idle_power: idle gated_registers    12806 cells,    498 with power,   3.286 mW
      gate u_core.g_lane[0].u_lane.u_pipeline_gate.u_cell open_pct 100.0 internal_uw 4.680 switching_uw 4.767
          tree_cells 281 tree_uw 2259.401 registers 497 registers_uw 3282.728
      CHECK idle_power FAIL 49.01 % (15)

The check fails on this input, but it fails on the design as well, so that verdict alone shows little. The figure
does. One lane's pipeline tree and registers take 5.5 mW with the gate open in every cycle, which adds 13.1 points,
against 1.6 mW in the workload, where that gate is open in a quarter of the cycles.


Idle power by clock structure
-----------------------------

The script writes ``idle_breakdown.txt`` and ``workload_breakdown.txt`` beside the reports. They split the standard
cells by their place in the clock network, found from the netlist. The trunk is every buffer, inverter and the test
clock mux on a path from a clock pad to a gate's clock pin. The leaves are the other ungated tree cells, which reach
registers alone. Each tree cell's power is also shared out among the gates and registers below it by the count of
their clock pins, which gives the rows *serves* by module. From *after*:

.. list-table:: Idle standard-cell power by clock structure
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Of idle
   * - ungated trunk (``core_clk`` 303 cells 6.229 mW, ``rx_clk`` 46 cells 0.506 mW)
     - 349
     - 6.735
     - 44%
   * - ungated leaves (``core_clk`` 5.054, ``rx_clk`` 0.716, ``tap_tck`` 0.036 mW)
     - 439
     - 5.806
     - 38%
   * - clock gates, all closed
     - 89
     - 0.190
     - 1%
   * - gated trees
     - 4,569
     - 0
     - 0
   * - registers on ungated clocks
     - 455
     - 2.381
     - 16%
   * - registers behind gates
     - 12,806
     - 0.003
     - 0
   * - combinational
     - 193,526
     - 0.020
     - 0
   * - leakage, all standard cells
     - 212,233
     - 0.023
     - 0

The clock network ahead of the gates takes 12.54 mW, 83% of idle. In the trunk 125 ``sg13g2_buf_16`` take 3.52 mW and
213 ``sg13g2_buf_8`` 3.13 mW. In the leaves 341 ``sg13g2_buf_8`` take 4.83 mW, three for every four ungated
registers. The wires account for 1.81 mW of the trunk and 1.70 mW of the leaves. The workload breakdown gives the
same trunk and leaves (6.735 and 5.806 mW), against 5.368 mW for all the gated trees. In the table below the trunk
column includes the share of each module's gates.

.. list-table:: Largest idle contributors by module, mW
   :header-rows: 1

   * - Module
     - Ungated registers
     - Register power
     - Leaves serving them
     - Trunk serving them
   * - ``u_spy_buffer.g_sram[*].u_collar``
     - 84
     - 0.562
     - 1.637
     - 0.880
   * - ``u_spy_buffer``
     - 96
     - 0.642
     - 1.399
     - 0.593
   * - ``g_lane[*].u_lane``
     - 16
     - 0.107
     - 0.593
     - 1.400
   * - ``u_tower_grid.fill[*]`` (32 gates)
     - 0
     - 0
     - 0
     - 1.442
   * - ``u_rx_capture``
     - 51
     - 0.170
     - 0.618
     - 0.277
   * - ``u_slice_ctrl``
     - 38
     - 0.255
     - 0.403
     - 0.608
   * - ``u_list_buffer`` and its collar
     - 46
     - 0.308
     - 0.496
     - 0.633
   * - ``u_rx_fifo`` and its synchronizers
     - 41
     - 0.205
     - 0.419
     - 0.348
   * - ``u_tap``
     - 69
     - 0.037
     - 0.036
     - 0

The registers on ungated clocks are those that *Rosetown-TCAL specification*, Clock gating and idle power, expects
(the capture register, the FIFO pointers and synchronizers, ``slice_ctrl``, the ``tx_clk`` divider, the TAP, and the
``lane_awake`` and ``config_awake`` enable registers beside each lane's gates), and two more sets. The BIST collars of
the four spy SRAMs and of the list SRAM (address, data, check and mode registers) have no clock gate, where each
lane's collar sits behind ``u_collar_gate``. The record and playback control of the spy buffer (``slices_recorded``,
``stream_address``, ``play_timer``, the play and record slots and indices, the read stages) and the address registers
of the list buffer run on the ungated clock too. With the tree cells that serve them, the spy and list buffers and
their collars take about 7.1 mW, 47% of idle.

To reach 15% at this workload, idle must fall to 6.3 mW. The registers that the plan keeps running, the gates and the
leakage take about 1.1 mW, which leaves about 5.2 mW for the whole clock network ahead of the gates, against 12.5 mW
now. The design therefore needs both of the following. The spy and list collars need gates opened by their mode, as in
the lanes, and the spy and list control a gate opened while recording, playing or reading. That removes up to 7.1 mW
and would give about 8 mW (19%). The rest of the clock network ahead of the gates, about 6.9 mW, must also fall by a
quarter at least. The ungated ``core_clk`` registers sit 29 to 32 cells below the pad and the gates 15 to 27, so the
leaves are chains that give the ungated registers the latency of the gated ones, and the trunk carries ``core_clk`` to
all 89 gates at full rate. Fewer and smaller cells ahead of the gates, or a gate ahead of each group of leaf gates
(the 32 tower grid fills take 1.44 mW of trunk alone), would do it. Neither the RTL nor the layout was changed here.


Not checked
-----------

The 1,654 pins of the SRAM read paths take no activity. Their power is left out of the workload figure and was not
estimated, so the ratio is high by an amount not measured. The typical corner alone was analysed, and the
extraction was not compared with the sign-off extraction. The shares of tree cells by module assume that every
clock pin below a cell costs the same, and cells behind the test clock mux are counted once, under ``rx_clk``. Only
lane 0's pipeline gate was tried as a bad input, with one seed. The guards on clock pins and breakdown groups were
tried on edited copies of a run folder, not on a faulty analysis.
