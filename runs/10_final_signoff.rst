Final sign-off
==============

The whole sign-off ran once on the layout and stream of commit c15cbf3, as ``make signoff SIGNOFF_ARGS=--record`` on
15 cores, from 05:46 to 06:59 with the own checks. It wrote runs/signoff.csv. The stream was made by ``make gds`` from
the same build folder. Excerpts of its log, notes left out:
::

      PASS  lock         2 of 2 items passed, 0 s
      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  design       14 of 14 items passed, 2 s
      PASS  size         2 of 2 items passed, 27 s
      PASS  placement    3 of 3 items passed, 54 s
      PASS  bench        16 of 16 items passed, 59 s
      PASS  structure    6 of 6 items passed, 105 s
      PASS  grid         11 of 11 items passed, 122 s
      PASS  antenna      1 of 1 items passed, 165 s
      PASS  macros       11 of 11 items passed, 287 s
      PASS  parasitics   3 of 3 items passed, 289 s
      PASS  electrical   28 of 28 items passed, 293 s
      PASS  corners      15 of 15 items passed, 323 s
      PASS  slack        60 of 60 items passed, 326 s
      PASS  coverage     3 of 3 items passed, 360 s
      PASS  crossings    9 of 9 items passed, 362 s
      PASS  equiv        6 of 6 items passed, 384 s
      PASS  mutants      2 of 2 items passed, 494 s
      PASS  clocks       30 of 30 items passed, 537 s
      PASS  constrained  26 of 26 items passed, 537 s
      PASS  exceptions   3 of 3 items passed, 537 s
      PASS  sdc          34 of 34 items passed, 539 s
      PASS  gatesim      22 of 22 items passed, 825 s
      PASS  power        5 of 5 items passed, 1118 s
      PASS  ir           2 of 2 items passed, 1386 s
      PASS  rtl          7 of 7 items passed, 1464 s
      PASS  routing      6 of 6 items passed, 1566 s
      PASS  drc          3 of 3 items passed, 3108 s
      PASS  lvs          22 of 22 items passed, 3870 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      N/A   record       21 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS rosetown: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the same run (one line each, the floorplan check's eleven items shortened to their verdicts):
::

      CHECK current_density PASS 40.8 % (at most 100 % of half the LEF DC limit at 1.25 times the peak; worst VDD Me
      CHECK tm2_spacing PASS 5.00 um (at least 5 um beside a line over 5 um wide for runs over 50 um; 0 edge pairs c
      CHECK trunk_width PASS 2.00 x (at least 2 x minimum width on every segment but pin tapers of 2.0 um or less, r
      CHECK reset_x PASS 0 samples (0)
      CHECK scan_shift PASS 8 chains (8)
      CHECK bist_run PASS 0 SRAMs (0)
      CHECK idle_power PASS 13.35 % (15)
      CHECK floorplan: 11 of 11 items PASS

Not run here: the kit's extra DRC rules (decks.extra_rules is false in signoff/rosetown.toml, for the run time),
the handoff views, and a build from a clean checkout; CI rebuilds the flow from scratch through the ECO and its checks.
