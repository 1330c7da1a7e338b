Release 1.0
===========

The release was built twice from a clean clone of the repository, each with its build folder linked to an empty
folder outside the clone and the flow pinned to cores 0 to 7 at eight threads. Each ran
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Clone
     - Flow and stream
     - Sign-off
     - Own checks, views
     - Verdict
   * - release dry run
     - 00ef033
     - without the locked limits, so sign-off's lock check had nothing to compare
     - 07:49 to 08:13
     - 08:13 to 09:11
     - 09:11 to 09:19
     - SIGNOFF PASS, lock not applicable (no locked limits to compare)
   * - release 1.0
     - f829f81
     - with the locked limits
     - 09:12 to 09:33
     - 09:33 to 10:31
     - 10:31 to 10:40
     - SIGNOFF PASS, 30 checks passed

Both builds reproduced the signed-off layout of commit c15cbf3 exactly. The synthesized netlist, every database from
the floorplan to the last ECO round, the scan chain file and the final DEF have the same SHA-256 as the stage-by-stage
build of that commit (final DEF 3d28b17e...). The three streams differ only in the dates of their library and
structure headers: a comparison of every other record of the release stream with the signed-off one, 21,250,894
records, found none different. The commits after c15cbf3 changed no input of the layout. They changed
the testbench (a BIST fault that only the final compare finds), the documents and the scripts that write reports and
views.

Excerpt of the release run's log, notes left out and the log folder given by its path through the clone's build link::

      signoff 1.6d: rosetown (block, ihp-sg13g2); logs in build/signoff/rosetown
      PASS  lock         2 of 2 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  design       14 of 14 items passed, 3 s
      PASS  size         2 of 2 items passed, 29 s
      PASS  bench        16 of 16 items passed, 60 s
      PASS  placement    3 of 3 items passed, 61 s
      PASS  structure    6 of 6 items passed, 113 s
      PASS  grid         11 of 11 items passed, 138 s
      PASS  antenna      1 of 1 items passed, 206 s
      PASS  macros       11 of 11 items passed, 305 s
      PASS  coverage     3 of 3 items passed, 356 s
      PASS  parasitics   3 of 3 items passed, 361 s
      PASS  electrical   28 of 28 items passed, 368 s
      PASS  crossings    9 of 9 items passed, 379 s
      PASS  slack        60 of 60 items passed, 386 s
      PASS  corners      15 of 15 items passed, 387 s
      PASS  equiv        6 of 6 items passed, 410 s
      PASS  mutants      2 of 2 items passed, 510 s
      PASS  clocks       30 of 30 items passed, 612 s
      PASS  exceptions   3 of 3 items passed, 613 s
      PASS  constrained  26 of 26 items passed, 613 s
      PASS  sdc          34 of 34 items passed, 614 s
      PASS  gatesim      22 of 22 items passed, 837 s
      PASS  power        5 of 5 items passed, 1062 s
      PASS  rtl          7 of 7 items passed, 1311 s
      PASS  ir           2 of 2 items passed, 1326 s
      PASS  routing      6 of 6 items passed, 1416 s
      PASS  drc          3 of 3 items passed, 2626 s
      PASS  lvs          22 of 22 items passed, 3425 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS rosetown: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the same ``make signoff``::

      CHECK current_density PASS 40.8 % (at most 100 % of half the LEF DC limit at 1.25 times the peak; worst VDD Metal1 0.2
      CHECK tm2_spacing PASS 5.00 um (at least 5 um beside a line over 5 um wide for runs over 50 um; 0 edge pairs closer; 2
      CHECK trunk_width PASS 2.00 x (at least 2 x minimum width on every segment but pin tapers of 2.0 um or less, rule spac
      CHECK reset_x PASS 0 samples (0)
      CHECK scan_shift PASS 8 chains (8)
      CHECK bist_run PASS 0 SRAMs (0)
      CHECK idle_power PASS 13.35 % (15)
      CHECK floorplan: 11 of 11 items PASS

The release bars left out the kit's extra DRC rules, as for every release of over 10,000 cells, and the record check
compared the run's main figures with runs/signoff.csv. ``make handoff`` then built every view and the model
comparison, ``make timing_sims`` ran BIST and scan capture with the layout's delays, and ``make power_reports`` wrote
the power, drop and current density reports, all in the release build:

::

      CHECK bist_timing PASS 2 corners (2)
      CHECK scan_timing PASS 2 corners (2)
      CHECK power_idle_share PASS 13.35 % (at most 15 % of the workload's standard-cell power: 4.132 of 30.950 mW)
      CHECK ir_drop PASS 0.278 % (at most 2 % of 1.2 V on VDD and VSS at 1.25 times the workload power; worst VDD Metal1 at 
      CHECK current_density_peak PASS 23.9 % (at most 100 % of half the LEF DC limit at 1.25 times the workload power; worst

``make handoff`` wrote the GDS, the LEF abstract, the Liberty models and SPEF at the slow, typical and fast corners,
the netlist, the SDC of each mode and the SDF of the slow and fast corners in modes ``shift`` and ``bist``. Its model
comparison equals the one in *Timing models against flat timing* line for line. ``make timing_sims`` took 9 min and
``make power_reports`` 4 min. The clone's working tree was still clean after every target, the layout picture
included.
