Release 1.5: port fixes, the receive clock's range, hold repair and trunk tapers
================================================================================

Release 1.5 is a new layout of the RTL with five fixes at the ports (readbacks held by slices that follow them,
packet words lost at the fast ``rx_clk`` limit, a slice directly behind the write that enters record, MBIST_STATUS
between running and done and after ``rst_n``, and the MBIST start bit latched on the falling ``tap_tck`` edge in
Update-DR), with ``rx_clk`` timed at 12.649 ns, the shortest period that *Rosetown-TCAL interface* allows, in
``func`` and ``bist``. Release 1.4 was not signed off: its own checks ``trunk_width`` and ``floorplan.utilization``
failed. This record gives the builds that set the flow for the new layout and the figures of the layout.

Every build here ran at 7 threads. Cell counts by class come from a cell-area count by name on each stage's database;
hold and input delay cells of the release layout from ``make handoff``'s hold_classes.rpt.

Hold repair
-----------

The first build took release 1.4's RTL and flow with the new ``rx_clk`` period alone. Its final layout read 62.2%
utilization (own check ``floorplan.utilization`` fails at 62.0%, which the check was tightened to) with 3,884 hold
cells against 1,765 hold and input delay cells at release 1.4, 2,650 of them ahead of the tower grid's compute
registers. On that layout the path from ``fill[0].stored[5]`` to ``compute_word[5]`` met hold at the fast corner by
0.233 ns through two hold buffers on placement estimates, about 0.12 ns without them. The repair's log shows the cause: at global route 28
ends missed the 50 ps margin, by at most 47 ps, and the repair inserted 1,537 buffers; in the first ECO round 5 ends
missed it and it inserted 1,641. By default the layout tool's hold repair also keeps slack in hand at ends that meet
the margin. The tool hook now gives the repair its option to pad only the ends that miss it, and the flow passes the
hook's hold repair options at the tree, global route and ECO stages. The second build, with that option and the
ECO margin below, gave 532 hold cells and 61.9%.

Setup margin in the ECO rounds
------------------------------

The ECO rounds repair setup on the routed layout's extraction. With 100 ps in hand the first build ended at +0.099 ns
in the flow, about 50 ps with the fill's 45 ps taken off, which leaves ``make fill_timing``'s bar of +0.05 ns no
margin. The rounds now keep 150 ps in hand. On the second build (release 1.4's RTL, the new hold option) the routed
layout read -0.158 ns; sizing alone reached +0.096 ns, and the repair then buffered 2,963 nets for +0.173 ns (+1.1%
of area, 61.9%). A trial with the repair held to few cells at a time stopped at +0.096 ns with 31 cells changed and no
buffer. On the release layout the routed design read -0.250 ns, and sizing 99 cells reached +0.149 ns with no buffer;
the second round did not run (+0.114 ns before it).

Trunk tapers
------------

On the release layout the ECO stage left one ``core_clk`` trunk net, ``core_clock32300``, with two narrow steps over
the 2.0 um allowed: 2.49 um of Metal5 and 2.1 um of Metal4 where the trunk leaves the top edge of spy SRAM 3 on a via
at (1584.12, 470.82) um. The widening step gave up on the net, since the rule's 0.42 um spacing around the widened
Metal4 reached the SRAM's obstruction, 0.3 um below. The step now cuts such a straight path back from the metal that
crowds it and writes it again in up to three parts, only the short end at the crowding metal at the default width.
On the release layout it widened 27 steps on 26 nets and left none; the own check ``trunk_width`` failed on the layout
before the change (2 segments narrower) and passes on the release layout.

The release layout
------------------

The recorded sign-off (``make signoff SIGNOFF_ARGS="--record -j 7"`` on the build of ``2e178a2``,
``runs/signoff.csv`` committed at ``591c490``) ended in SIGNOFF PASS with 29 checks (frozen, rebuilt, levels, faults
and record not applicable), and every own check of that run passed: floorplan (utilization 61.4%), trunk width (788
segments on 40 trunk nets, 0 narrower), current density (39.4%), TopMetal2 spacing, spares and spares.committed,
reset, scan shift, BIST and idle power (11.48%), but not ``fill_timing`` and ``clock_slew`` (below). ``make handoff`` (1,293 model figures within the
bar) and ``make capture_report`` ran on the same build and passed. A clean clone of ``591c490``, built at 7 threads
beside it, gave the same databases and final DEF; ``make timing_sims``, ``make power_reports`` and ``make
front_end_hash`` ran on the clone's build and passed. Its release run (``SIGNOFF_ARGS=--release``) was stopped once
the recorded run's own checks had failed, so it gave no verdict.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Run
   * - setup at the slow corner, without and with the fill
     - +0.202 / +0.159 ns
     - +0.115 / +0.017 ns
     - sign-off, slack; ``make fill_timing``
   * - hold, worst (fast corner)
     - +0.076 ns
     - +0.051 ns
     - sign-off, slack
   * - port register skew at the slow corner, receive and output bus
     - 0.234 / 0.045 ns
     - 0.321 / 0.093 ns
     - sign-off, clocks
   * - hold and input delay cells: functional, shift, SRAM, input delay (functional and scan enable)
     - 829, 25, 668, 238 + 5 = 1,765
     - 31, 9, 577, 269 + 5 = 891
     - ``make handoff``, hold_classes.rpt
   * - tree builder's cells, balance cells
     - 3,856 cells, 0.071 mm2; 477, 0.007 mm2
     - 4,104 cells, 0.076 mm2; 459, 0.007 mm2
     - cell-area count by name on the final database
   * - setup repair cells (named by the repair)
     - 17,891 cells, 0.141 mm2
     - 14,766 cells, 0.108 mm2
     - the same count
   * - placed cells, utilization of the final layout
     - 105,925, 62.4%
     - 103,748, 61.4%
     - sign-off, placement; own check ``floorplan.utilization``
   * - register clock pin slew at the typical corner
     - 74.6 ps
     - 71.5 ps
     - sign-off, clocks
   * - worst clock pin at the slow corner with the fill
     - 139.3 ps
     - 185.8 ps (a hop cell's input)
     - ``make clock_slew``
   * - idle share of the standard-cell power
     - 10.98% (3.442 of 31.362 mW)
     - 11.48% (3.618 of 31.517 mW)
     - ``make power_reports``; own check ``idle_power``
   * - static drop at 1.25 times the peak, report; sign-off's drop
     - 0.280%; 0.199%
     - 0.272%; 0.185%
     - ``make power_reports``; sign-off, ir
   * - power at the peak workload
     - 42.7 mW
     - 41.1 mW
     - sign-off, power

Figures worse than release 1.4's, and why:

- Setup, +0.115 ns against +0.202 ns. The routed layout read -0.250 ns, and the first ECO round reached +0.149 ns
  by sizing 99 cells; the repair then judged further buffering not worth its area and stopped. Release 1.4's round started from -0.546 ns and buffered 3,443 nets,
  which took it past its 100 ps margin to +0.226 ns. The worst path runs from a lane's ``window_towers`` register to
  its ``sums_et`` register.
- Hold, +0.051 ns against +0.076 ns: the hold repair now pads only the ends that miss its 50 ps margin, so the worst
  end lies just above it instead of being padded further.
- Receive port register skew, 0.321 ns against 0.234 ns (0.5 ns allowed): at the tree stage the latest capture
  register's clock net (``capture_data[45]``) already read 0.50 ns above the receive target (0.23 ns at release 1.4)
  on placement estimates, and the step that balances the capture registers can only delay the others. Output bus,
  0.093 ns against 0.045 ns: ``tx_data[8]``'s register sits 0.093 ns before the mean of the ``core_clk`` registers.
- Idle share, 11.48% against 10.98%: the idle window's standard cells draw 3.618 mW, of which 0.706 mW in the trunks,
  1.591 mW in the leaf cells, 0.201 mW in the gates, 1.023 mW at the 252 ungated registers and 0.073 mW in the
  forwarded clock. Release 1.4's figures by part were not kept, so the 0.18 mW rise is not traced further; the tree
  builder's cells rose from 3,856 to 4,104.

Own checks that fail
--------------------

``make fill_timing`` reads +0.017 ns of setup at the slow corner with the stream's fill, against its bar of +0.05 ns
(func and bist; hold, slew, load and the typical-corner clock pin slew pass):

.. code-block:: text

   figure                                             without fill  with fill  bar        verdict
   setup slack func slow (ns)                         +0.115        +0.017     >= +0.050  over, by the fill
   setup slack bist slow (ns)                         +0.115        +0.017     >= +0.050  over, by the fill
   flip-flop clock pin slew, typical (ps)             71.5          73.3       <= 150     pass

The worst path with the fill runs from ``g_lane[0].u_lane.window_towers[97]`` to ``sums_et[11]``; the fill took
0.098 ns off the layout's worst slack, against 0.043 ns at release 1.4, and the ECO rounds, which time without the
fill, ended at +0.115 ns instead of release 1.4's +0.202 ns (above). The 150 ps in hand of the ECO rounds was meant
to cover the fill, but sizing stopped at +0.149 ns and rerouting took 35 ps back. As a trial, the fill was drawn
again with 1.0 um from drawn Metal2 and Metal3 (0.42 um in the flow): the Metal2 and Metal3 windows then fell to
22.5% and 23.3%, under the 25% that the kit's density rules ask for, so that setting can't be used, though its
setup with the fill read +0.051 ns (``make fill_timing`` on the trial stream, slow corner): most of the loss comes from
the Metal2 and Metal3 fill beside the path's wires. A last
ECO round timed on the fill's extraction, sizing the paths that the fill takes under the bar, was not built.

``make clock_slew`` reads two clock pins over 150 ps at the slow corner with the fill, in every mode:

.. code-block:: text

   OVER slow func: 185.8 ps at test_clock_ungated35527/A (sg13g2_buf_4)
   OVER slow func: 163.0 ps at clkbuf_4_0_0__000768_/A (sg13g2_inv_16)

Each is the single load of a long net. ``test_clock_hop32404``, a hop of the ``tap_tck`` distribution, is routed over
933 um behind an ``sg13g2_buf_8``, where the distribution places repeaters every 600 um of its planned route; the ECO
stage sizes tree, balance and delay cells whose nets read over 140 ps on extracted wires, but not the distribution's
hop cells. ``clknet_3_0_0__000768_`` is a tree builder's net of 669 um behind an ``sg13g2_inv_16``, which has no
larger size. The pad nets pass (186.0, 177.8 and 184.1 ps against 197.5, 188.4 and 195.2 ps allowed). Both checks
stand in ``signoff/pending`` with these figures, so release 1.5 is not signed off.

A trial on a copy of the release build, not in the flow, took one more round on the last ECO stage's database timed on
the fill's extraction (``fill.spef`` of ``make fill_timing``): setup repair held to few cells at a time with 80 ps in
hand sized 28 cells (+0.017 to +0.079 ns on the flow's estimate), the hop's ``sg13g2_buf_8`` became an
``sg13g2_buf_16``, and the touched nets were routed again. On that copy's own stream ``make fill_timing`` passed
(+0.075 ns with the fill, +0.140 ns without) at 61.4% utilization, while ``make clock_slew`` still failed: 162.3 ps at
the hop cell's input and 163.0 ps behind the inverter. A second trial on that copy put an ``sg13g2_buf_16`` halfway, as
the crow flies, between the driver and the load of each of the two nets, timed on the same extraction. On its own
stream ``make fill_timing`` passed again (+0.074 ns with the fill, +0.141 ns without; hold +0.051 ns), and the tree
net's pin no longer read over 150 ps, but ``make clock_slew`` failed at the hop's new repeater, 190.6 ps at its input:
the hop's driver and load lie 445 um apart, while its route on Metal4 and Metal5 runs 933 um, and 970 um to the
repeater. A last ECO round of the first kind, placed after the stream's fill so that it reads the fill's extraction,
and repeaters placed along each long clock net's route rather than on the straight line, are what the next layout
needs; both take a layout run and a whole sign-off, and were not started.

Not run for this release: the design review's other runs, a second seed of the testbench, and gate-level
simulation of the new tests beyond sign-off's gatesim (which runs every bench run on the synthesized and final
netlists).
