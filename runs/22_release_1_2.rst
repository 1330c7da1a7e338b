Release 1.2
===========

The release was built from a clean clone of the repository, with the locked limits beside it and its build folder
linked to an empty folder outside the clone. The clone was made at an earlier commit, and its synthesis (23:19) and
every layout stage from the tree on were run again at eight threads at commit e0d93a0, the last change of the
layout's inputs. The hand-off views, the model comparison, the capture report, the timing
simulations, the timing with the fill, the clock slew report and the front-end hash followed on the same build. The
clone was then brought to the release commit 6845561, which adds the recorded ``runs/signoff.csv``, the layout
picture and documents, for ``make signoff SIGNOFF_ARGS=--release``. That step changed no input of the layout, and no
flow stage ran again.

.. list-table::
   :header-rows: 1

   * - Step
     - Times
     - Verdict
   * - flow and stream (``make gds``)
     - 00:47 to 01:04
     - layout identical to the recorded sign-off's
   * - views with the spare report, model comparison, capture report, timing simulations
     - 01:10 to 01:24
     - 1,293 model figures within the bar; 1,786 spares, all free; every capture class meets hold; BIST and scan
       capture pass at both corners
   * - fill timing, clock slew, front-end hash
     - 01:24 to 01:43
     - fill timing passes (setup +0.240 ns at the slow corner with the fill); clock slew fails at 116 inner pins of
       the trunks and gated branches, as in the recorded run
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 02:26 to 03:36, own checks after it
     - SIGNOFF PASS, 30 checks passed (lock and record included); own checks below
   * - ``make power_reports``
     - 03:29 to 03:37
     - idle share 14.45%, drop 0.275% at 1.25 times the peak, current density 20.6%

The synthesized netlist, every database from the spare cells to the last ECO round, the final DEF, the spare plan and
the scan chain list have the same SHA-256 as the build that the recorded sign-off passed (final DEF 6bce1c7a...,
``6_eco.odb`` b7821fe2...). The two streams have the same size, 212,263,972 bytes, and differ only in the dates of
their library and structure headers: a comparison of every record, 20,396,152 records, found 398 header records
different and no other.

Base for a fix in metal
-----------------------

The SHA-256 of the stream's front-end layers (``make front_end_hash``, ``flow/front_end_hash.py``), the same on the
release build and on the recorded build::

      total                           25515033 674ab9c3dbfe706aa8e074df5a3abef5a18ff256706704b418c954680dba9824

A fix in the metal layers alone must give the same figure (``make front_end_hash FRONT_END_EXPECT=674ab9c3...``).
The spare report of ``make handoff`` lists all 1,786 spares free, where the plan put them.

Excerpt of the release run's log, notes left out and the log folder given by its path through the clone's build link::

      signoff 1.6d: rosetown (block, ihp-sg13g2); logs in build/signoff/rosetown
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 2 s
      PASS  size         2 of 2 items passed, 33 s
      PASS  bench        16 of 16 items passed, 86 s
      PASS  structure    6 of 6 items passed, 129 s
      PASS  placement    3 of 3 items passed, 141 s
      PASS  coverage     3 of 3 items passed, 221 s
      PASS  grid         11 of 11 items passed, 253 s
      PASS  antenna      1 of 1 items passed, 323 s
      PASS  crossings    11 of 11 items passed, 490 s
      PASS  equiv        6 of 6 items passed, 499 s
      PASS  macros       11 of 11 items passed, 557 s
      PASS  parasitics   3 of 3 items passed, 675 s
      PASS  electrical   28 of 28 items passed, 677 s
      PASS  corners      15 of 15 items passed, 715 s
      PASS  slack        60 of 60 items passed, 718 s
      PASS  exceptions   3 of 3 items passed, 996 s
      PASS  constrained  26 of 26 items passed, 998 s
      PASS  clocks       30 of 30 items passed, 998 s
      PASS  sdc          34 of 34 items passed, 999 s
      PASS  gatesim      22 of 22 items passed, 1491 s
      PASS  power        5 of 5 items passed, 1503 s
      PASS  mutants      2 of 2 items passed, 1710 s
      PASS  ir           2 of 2 items passed, 1818 s
      PASS  rtl          7 of 7 items passed, 1839 s
      PASS  routing      6 of 6 items passed, 2036 s
      PASS  drc          3 of 3 items passed, 3294 s
      PASS  lvs          22 of 22 items passed, 3990 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS rosetown: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure in the release run's ``report.json`` equals that of the recorded sign-off but the simulator's run time.
The record check compared the 23 recorded figures and passed.

Own checks of the same run. Every one passes but the slow-corner clock slew report, which fails at the 116 inner pins of the trunks and gated branches that the run record Clock tree slew at the slow corner explains, so ``make signoff`` ended with status 2::

      CHECK floorplan.die PASS 6.970 mm2 (square, at most 7.000 mm2; 2640.00 x 2640.00 um)
      CHECK floorplan.utilization PASS 56.9 % (55.0 to 63.0, target 62; cells 1.5948 mm2, core 3.8365 mm2, SRAMs 1.0327 mm2)
      CHECK floorplan.macro_orientation PASS 0 SRAMs (0 of 13 in other than R0 or MX)
      CHECK floorplan.macro_halo PASS 6.08 um (at least 6.0 all round, least at u_core.u_list_buffer.u_sram.u_macro)
      CHECK floorplan.macro_pin_channel PASS 13.52 um (at least 12.0 along the pin edge, least at u_core.u_spy_buffer.g_sram\[2\].u_sram.u_macro)
      CHECK floorplan.macro_pin_edge PASS 0 SRAMs (0 of 13 with the pin edge away from logic)
      CHECK floorplan.signal_pads PASS 0 pads (0 off the plan's sides; rx west, north and west end of south, tx east, clocks and test south)
      CHECK floorplan.supply_pads PASS 0 faults (0; six VDD and six VSS core pads in adjacent pairs, west and north pairs within 10% of the die side of the middle)
      CHECK floorplan.routing_layers PASS 0 settings (0 outside Metal1 to Metal5, over 4 set_routing_layers)
      CHECK floorplan.scan_flops PASS 0 flops (0 of 13192 core_clk and rx_clk flops plain or off scan_en)
      CHECK floorplan.scan_chains PASS 8 chains (8 balanced within one flop; 1649 to 1649 flops)
      CHECK current_density PASS 41.5 % (at most 100 % of half the LEF DC limit at 1.25 times the peak; worst VDD Metal1 0.207 mA/um over 0.44 um at 2308.0750 1485.5400)
      CHECK tm2_spacing PASS 5.00 um (at least 5 um beside a line over 5 um wide for runs over 50 um; 0 edge pairs closer; 220 wide shapes; searched to 20 um)
      CHECK trunk_width PASS 2.00 x (at least 2 x minimum width on every segment but pin tapers of 2.0 um or less, rule spacing at least 2 x; 1368 segments on 104 trunk nets, 0 narrower, 495 tapers up to 1.68 um, narrowest clknet_leaf_6__000734_ on Metal4 at 1844.74 949.41 um)
      CHECK spares PASS 0 faults (0; 1786 spares and 470 tie nets of the plan: 0 missing, 0 moved, 0 resized, 0 with pins swapped, 0 on other nets or open, 0 other pins on tie nets, 0 spares not in the plan)
      CHECK reset_x PASS 0 samples (0)
      CHECK scan_shift PASS 8 chains (8)
      CHECK bist_run PASS 0 SRAMs (0)
      CHECK idle_power PASS 14.45 % (15)
      fill timing PASS: 0 figures over their bars, 0 inputs or figures not read
      clock slew FAIL: bar 150 ps at the slow corner, 30 pins over it listed, 0 inputs or figures not read

Not done on the release build: the recorded run's DRC of the first complete build of 1.2 was cut short when that build was
superseded, and no own check beyond those above was run.
