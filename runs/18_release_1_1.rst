Release 1.1
===========

The release was built once from a clean clone of the repository, with the locked limits beside it and its build folder
linked to an empty folder outside the clone. The flow and the stream ran at eight threads on cores 8 to 14 from commit
3350cc6. The clone was then brought to 9ff8c9a, which lets the fill rule make sign-off's extraction of the last ECO
stage, for ``make handoff``, ``make capture_report`` and ``make timing_sims``, and then to the release commit 974fcc7,
which adds the recorded ``runs/signoff.csv``, for ``make signoff SIGNOFF_ARGS=--release``. Neither step changed an input
of the layout, and no flow stage ran again. ``make power_reports`` ran last, since it reads sign-off's drop analysis.

.. list-table::
   :header-rows: 1

   * - Step
     - Times
     - Verdict
   * - flow and stream (``make gds``)
     - 15:49 to 16:12
     - layout identical to the recorded sign-off's
   * - views, model comparison, capture report, timing simulations
     - 16:13 to 16:32
     - 1,293 model figures within the bar; every capture class meets hold; BIST and scan capture pass at both corners
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 16:35 to 17:38, own checks and fill timing to 18:01
     - SIGNOFF PASS, 30 checks passed (lock and record included); every own check passes
   * - ``make power_reports``
     - 17:54 to 17:59
     - idle share 13.77%, drop 0.283% at 1.25 times the peak, current density 27.6%

The synthesized netlist, every database from the floorplan to the last ECO round and the final DEF have the same
SHA-256 as the build that the recorded sign-off passed (final DEF 6e640322..., ``6_eco.odb`` 14ef047b...). The two
streams have the same size and differ only in the dates of their library and structure headers: a comparison of every
other record, 21,051,306 records, found none different.

Excerpt of the release run's log, notes left out and the log folder given by its path through the clone's build link::

      signoff 1.6d: rosetown (block, ihp-sg13g2); logs in build/signoff/rosetown
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 3 s
      PASS  size         2 of 2 items passed, 38 s
      PASS  bench        16 of 16 items passed, 91 s
      PASS  placement    3 of 3 items passed, 116 s
      PASS  structure    6 of 6 items passed, 118 s
      PASS  coverage     3 of 3 items passed, 139 s
      PASS  grid         11 of 11 items passed, 208 s
      PASS  antenna      1 of 1 items passed, 244 s
      PASS  crossings    11 of 11 items passed, 414 s
      PASS  equiv        6 of 6 items passed, 461 s
      PASS  macros       11 of 11 items passed, 582 s
      PASS  parasitics   3 of 3 items passed, 630 s
      PASS  electrical   28 of 28 items passed, 637 s
      PASS  corners      15 of 15 items passed, 680 s
      PASS  slack        60 of 60 items passed, 684 s
      PASS  constrained  26 of 26 items passed, 876 s
      PASS  clocks       30 of 30 items passed, 876 s
      PASS  exceptions   3 of 3 items passed, 876 s
      PASS  sdc          34 of 34 items passed, 876 s
      PASS  gatesim      22 of 22 items passed, 1257 s
      PASS  power        5 of 5 items passed, 1280 s
      PASS  rtl          7 of 7 items passed, 1459 s
      PASS  ir           2 of 2 items passed, 2094 s
      PASS  routing      6 of 6 items passed, 2155 s
      PASS  mutants      2 of 2 items passed, 2386 s
      PASS  drc          3 of 3 items passed, 2908 s
      PASS  lvs          22 of 22 items passed, 3738 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS rosetown: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the same run::

      CHECK floorplan.die PASS 6.970 mm2 (square, at most 7.000 mm2; 2640.00 x 2640.00 um)
      CHECK floorplan.utilization PASS 55.7 % (55.0 to 63.0, target 62; cells 1.5626 mm2, core 3.8365 mm2, SRAMs 1.0327 mm2)
      CHECK floorplan.macro_orientation PASS 0 SRAMs (0 of 13 in other than R0 or MX)
      CHECK floorplan.macro_halo PASS 6.08 um (at least 6.0 all round, least at u_core.u_list_buffer.u_sram.u_macro)
      CHECK floorplan.macro_pin_channel PASS 13.52 um (at least 12.0 along the pin edge, least at u_core.u_spy_buffer.g_sram\[2\].u_sram.u_macro)
      CHECK floorplan.macro_pin_edge PASS 0 SRAMs (0 of 13 with the pin edge away from logic)
      CHECK floorplan.signal_pads PASS 0 pads (0 off the plan's sides; rx west, north and west end of south, tx east, clocks and test south)
      CHECK floorplan.supply_pads PASS 0 faults (0; six VDD and six VSS core pads in adjacent pairs, west and north pairs within 10% of the die side of the middle)
      CHECK floorplan.routing_layers PASS 0 settings (0 outside Metal1 to Metal5, over 4 set_routing_layers)
      CHECK floorplan.scan_flops PASS 0 flops (0 of 13192 core_clk and rx_clk flops plain or off scan_en)
      CHECK floorplan.scan_chains PASS 8 chains (8 balanced within one flop; 1649 to 1649 flops)
      CHECK current_density PASS 40.1 % (at most 100 % of half the LEF DC limit at 1.25 times the peak; worst VDD Metal1 0.201 mA/um over 0.44 um at 2307.7950 1493.1000)
      CHECK tm2_spacing PASS 5.00 um (at least 5 um beside a line over 5 um wide for runs over 50 um; 0 edge pairs closer; 220 wide shapes; searched to 20 um)
      CHECK trunk_width PASS 2.00 x (at least 2 x minimum width on every segment but pin tapers of 2.0 um or less, rule spacing at least 2 x; 1412 segments on 133 trunk nets, 0 narrower, 562 tapers up to 1.89 um, narrowest clknet_leaf_6__000734_ on Metal4 at 999.8 1327.41 um)
      CHECK reset_x PASS 0 samples (0)
      CHECK scan_shift PASS 8 chains (8)
      CHECK bist_run PASS 0 SRAMs (0)
      CHECK idle_power PASS 13.77 % (15)
      fill timing PASS: 0 figures over their bars, 0 inputs or figures not read

Every figure in the release run's ``report.json`` equals that of the recorded sign-off but the simulator's run time.
The record check compared the 23 recorded figures and passed.
