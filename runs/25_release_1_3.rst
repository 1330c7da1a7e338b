Release 1.3
===========

The release was built from a clean clone of the repository, with the locked limits beside it and its build folder
linked to an empty folder outside the clone. The clone was made at commit f7071d6, the last change of the layout's
inputs, and ran synthesis, every layout stage and the stream at eight threads. The hand-off views, the model
comparison, the hold cell classes, the capture report, the timing simulations, the power reports and the front-end hash
followed on the same build. The clone was then brought to the release commit a299143, which adds the recorded
``runs/signoff.csv`` and the run record of the clock distribution, for ``make signoff SIGNOFF_ARGS=--release``, whose
own checks include the timing with the fill and the clock slew report. That step changed no input of the layout, and no
flow stage ran again.

.. list-table::
   :header-rows: 1

   * - Step
     - Times
     - Verdict
   * - synthesis, flow and stream (``make gds``)
     - 08:34 to 09:00
     - layout identical to the recorded sign-off's
   * - views with the spare report, hold cell classes and model comparison; capture report; timing simulations
     - 09:06 to 09:18
     - 1,293 model figures within the bar; 1,786 spares, all free; 9,288 hold and input delay cells; every capture
       class meets hold; BIST and scan capture pass at both corners
   * - ``make power_reports``, ``make front_end_hash``
     - 09:18 to 09:30
     - idle share 11.31%, drop 0.270% at 1.25 times the peak, current density 20.2%
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 09:46 to 10:47, own checks after it
     - SIGNOFF PASS, 30 checks passed (lock and record included); own checks below

The synthesized netlist, every database from the spare cells to the last ECO round, the final DEF, the spare plan and
the scan chain list have the same SHA-256 as the build that the recorded sign-off passed (final DEF b601afcd...,
``6_eco.odb`` 3cdfe295...). The two streams have the same size, 218,854,620 bytes, and differ only in the dates of
their library and structure headers: a comparison of every record, 21,208,015 records, found 402 header records
different (one library header, 401 structure headers) and no other.

Base for a fix in metal
-----------------------

The SHA-256 of the stream's front-end layers (``make front_end_hash``), the same on the release build and on the
recorded build::

      total                           25791911 308c88b259a6967cd052da05f70f7fd3fb4306a376b4d54cb542e3574e50010b

A fix in the metal layers alone must give the same figure (``make front_end_hash FRONT_END_EXPECT=308c88b2...``). The
spare cells are where release 1.2 planned them: the own check ``spares`` compares the layout with the committed plan
(``flow/spares_plan.csv``, generated from release 1.2) and with the build's own, and both items pass. The spare report
of ``make handoff`` lists all 1,786 spares free.

Every figure in the release run's ``report.json`` equals that of the recorded sign-off but the simulator's run time
(``rtl_simulation_s``, 6.0 against 5.0 s).

Excerpt of the release run's log, notes left out and the log folder given by its path through the clone's build link::

      signoff 1.6d: rosetown (block, ihp-sg13g2); logs in build/signoff/rosetown
      N/A   frozen       the configuration freezes nothing
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  lock         3 of 3 items passed, 0 s
      PASS  design       14 of 14 items passed, 2 s
      PASS  size         2 of 2 items passed, 37 s
      PASS  structure    6 of 6 items passed, 100 s
      PASS  bench        16 of 16 items passed, 109 s
      PASS  placement    3 of 3 items passed, 134 s
      PASS  coverage     3 of 3 items passed, 227 s
      PASS  antenna      1 of 1 items passed, 246 s
      PASS  grid         11 of 11 items passed, 263 s
      PASS  crossings    11 of 11 items passed, 408 s
      PASS  equiv        6 of 6 items passed, 470 s
      PASS  macros       11 of 11 items passed, 522 s
      PASS  parasitics   3 of 3 items passed, 600 s
      PASS  electrical   28 of 28 items passed, 600 s
      PASS  slack        60 of 60 items passed, 623 s
      PASS  corners      15 of 15 items passed, 625 s
      PASS  clocks       30 of 30 items passed, 918 s
      PASS  constrained  26 of 26 items passed, 934 s
      PASS  exceptions   3 of 3 items passed, 943 s
      PASS  sdc          34 of 34 items passed, 1018 s
      PASS  power        5 of 5 items passed, 1389 s
      PASS  rtl          7 of 7 items passed, 1576 s
      PASS  routing      6 of 6 items passed, 1901 s
      PASS  gatesim      22 of 22 items passed, 1925 s
      PASS  ir           2 of 2 items passed, 2598 s
      PASS  mutants      2 of 2 items passed, 2797 s
      PASS  drc          3 of 3 items passed, 2963 s
      PASS  lvs          22 of 22 items passed, 3626 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS rosetown: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the same ``make signoff``, on the release build:

::

      CHECK floorplan.utilization FAIL 64.2 % (55.0 to 63.0, target 62; cells 1.7987 mm2 of the final layout, core 3.8365 mm2, SRAMs 1.0327 mm2)
      CHECK current_density PASS 41.5 % (at most 100 % of half the LEF DC limit at 1.25 times the peak; worst VDD Metal1 0.207 mA/um over 0.44 um at 2307.5550 1493.1000)
      CHECK tm2_spacing PASS 5.00 um (at least 5 um beside a line over 5 um wide for runs over 50 um; 0 edge pairs closer; 220 wide shapes; searched to 20 um)
      CHECK trunk_width PASS 2.00 x (at least 2 x minimum width on every segment but pin tapers of 2.0 um or less, rule spacing at least 2 x; 757 segments on 40 trunk nets, 0 n
      CHECK spares PASS 0 faults (0; 1786 spares and 470 tie nets of the plan: 0 missing, 0 moved, 0 resized, 0 with pins swapped, 0 on other nets or open, 0 other pins on tie 
      CHECK spares.committed PASS 0 faults (0; 1786 spares and 470 tie nets of the plan: 0 missing, 0 moved, 0 resized, 0 with pins swapped, 0 on other nets or open, 0 other pi
      CHECK reset_x PASS 0 samples (0)
      CHECK scan_shift PASS 8 chains (8)
      CHECK bist_run PASS 0 SRAMs (0)
      CHECK idle_power PASS 11.31 % (15)
      fill timing PASS: 0 figures over their bars, 0 inputs or figures not read
      clock slew PASS: bar 150 ps at the slow corner from the clock pads' feed buffers on, each pad's own net within its table figure and 10 ps; 0 pins and pad nets over listed

Every own check passed but ``floorplan.utilization``, which reads the final layout at 64.2% against the 63% it allows,
so ``make signoff`` ended with a failure status, as in the recorded run. The other figures equal the recorded run's.
The cause of the miss and the remedies not yet tried are in the run record Always-on clock distribution.
