Release 1.7: pad abutments, a fill notch and the kit's decks where sign-off's DRC does not read
===============================================================================================

Release 1.6's stream broke three of the kit's rules that its recorded sign-off did not show: contact space (Cnt.b)
and TopVia2 space (TV2.b) where two pad cells abut, and the Metal2 fill width (M2Fil.a1) at one fill piece. Sign-off's
DRC takes the kit's pads as black boxes, and on a die of over 10,000 cells it leaves out the kit's extra rules, where
the fill rules are. This record gives the cause of each, the two own checks that now run the kit's decks there, and
the figures of the new layout.

Every build here ran at 7 threads; the own DRC checks ran their deck runs 7 or 8 at a time, one thread each.

Pads that may not abut
----------------------

The kit's I/O cells reach 0.62 um past their 80 um outline on both sides. A probe placed each ordered pair of the
ring's six pad cells abutted, in their own frame, in one layout and ran the kit's main deck on it (deep mode, 4
threads, 144 s):

.. code-block:: text

   left | right                 Cnt.b   TV2.b
   IOPadIOVdd | IOPadIOVdd        111      22
   IOPadIOVdd | IOPadVdd           83      22
   IOPadIOVdd | IOPadIOVss         41       -
   IOPadIOVdd | IOPadIn            41       -
   IOPadIOVdd | IOPadVss           41       -
   IOPadVdd | IOPadVdd             83      46
   IOPadVdd | IOPadIOVdd            -      22
   the other 29 pairs               -       -

Counts are the deep-mode report's items. The same layout with the kit's 1 um filler (``sg13g2_Filler200``) between
every pair gave no marker in the main deck, and the extra deck found nothing at the abutted pairs. Release 1.6's ring
has five such pairs, each IOVDD pad and the pad after it: south slots 16 and 17 (IOVSS), west and north slots 11 and
12 (VDD), and east slots 1 and 2 and 23 and 24 (IOVSS).

The floorplan now puts a 1 um filler between any pair of that list. Every side was full, 25 slots of 80 um between the
corner cells, so the seal-ring offset goes from 70 to 69.5 um, which gives each side 2001 um, one filler more than its
pads; the east side's second filler comes out of its empty slot 0, now 79 um wide. The core, whose edge stays at
340 um, and the pad order are unchanged. The bond pads move 0.5 um outward and keep 33.1 um from the seal ring's metal
(25 to 36.4 um from the die edge), over the 25 um that the kit recommends (Pad.dR).

A fill notch
------------

``flow/fill.py`` trims each 200 um tile's fill with its own width and space check, and took each marker as a polygon
not grown. A marker between two corners is a pair of points, whose polygon is empty, so the trimming missed it. The
piece at (1405.0 to 1409.6, 1140.0 to 1144.6) um on Metal2 had a notch whose corners (1405.965, 1141.285) and
(1406.8, 1141.835) lie 0.9995 um apart, against the 1 um of M2Fil.a1. Markers are now grown by one database unit. The
stream also checks each layer's whole fill, the tiles joined, and stops if any width or space fault is left. That end
check, run with the old markers on release 1.6's sealed stream, stopped at Metal2 with 2 faults; with the new markers
every layer has none, on release 1.6's stream and on the new one.

A trunk taper on the new layout
-------------------------------

The new floorplan gave a layout whose trunk net ``core_clock33653`` kept a 2.31 um narrow step up Metal4 from its
``sg13g2_buf_4`` driver's pin at (1304.4, 1289.8) um, over the 2.0 um that the own check ``trunk_width`` allows. The
step could not be widened, since another net's Metal4 wire runs beside the pin and past the step's end, and the
cut-back only stopped at metal beyond an end. That metal now keeps the rule's spacing corner to corner, and the wide
part starts where the distance reaches it: on the same database the cut leaves 0.70 um narrow, with no router
violation more. In the new flow run both ECO rounds report no narrow step over 2.0 um.

The own DRC checks
------------------

``check_pad_ring_drc`` cuts a frame 345 um deep out of the stream (the seal ring, the bond pads, the I/O cells, the
core ring and 5 um of core) and runs the kit's main and extra decks on it; ``check_extra_rules`` runs the extra deck
on the whole die. Both are part of ``make checks`` and so of ``make signoff``, and allow no marker. The region is cut
into parts of at most 700 um a side, each streamed with 50 um of its surroundings; each deck runs on each part in
flat mode with the kit's rule values, and a part judges the markers whose centre lies in it. Deep mode was tried
first: it reports a marker in the cell where it lies with one example placement, so a part could judge a marker by a
placement in its border. Three kinds of marker are counted apart and printed:

- the kit's bond pad on its I/O cell, as the kit's flow places it, breaks three recommended rules by itself, exit
  length (Pad.fR), no TopVia2 under the pad (Pad.kR) and the pad's space to the I/O cell's Activ (Pad.d1R). Two
  spaced I/O cells with their bond pads, and nothing else, give exactly these (``tests/cases/pad_pair.py --bond``);
  sign-off's DRC notes the first the same way (1,118 markers in both);
- a marker that reaches a part's cut, which no part sees whole; on the ring these are the seal ring's unbroken
  passivation ring (Seal.n), which the cut breaks, and sign-off's DRC reads the seal ring whole.

The checks were seen to fail. ``check_kit_drc_test``, part of ``make ci``, needs the check to fail on an IOVdd and
an IOVss cell abutted (41 Cnt.b markers) and to pass with the filler between them and each with its bond pad. On
release 1.6's stream, rebuilt from ``b01ebd1`` with the same layout picture, the pad ring check gave:

.. code-block:: text

   main Cnt.b: 289 at (227.590, 1280.000); ...
   main TV2.b: 44 at (149.750, 1280.000); ...
   noted, not counted, the kit's bond pads on their I/O cells: Pad.d1R 99, Pad.fR_M2 590, Pad.fR_M3 99, Pad.fR_M4 99, Pad.fR_M5 99, Pad.fR_TM1 99, Pad.fR_TM2 132, Pad.kR 14256
   not judged, reaching a part's cut: Seal.n 14
   CHECK pad_ring_drc FAIL 333 markers (... 2 rules broken; 15473 at the kit's bond pads noted; 14 reaching a cut not judged ...)

The Cnt.b markers lie 41 at each IOVDD and IOVSS pair and 83 at each IOVDD and VDD pair, the TV2.b markers 22 at each
IOVDD and VDD pair. The whole-die extra check was not run to its end on release 1.6's stream (its deep-mode run was
stopped when the example placement was found); the fill notch is shown by the stream's end check above.

On the part of release 1.6's stream around the fill notch (part 06 of the whole-die cut, 700 um a side with its
50 um border), the extra deck in flat mode (one thread, 4,395 s) reported M2Fil.a1 at the edge pair
(1405.965, 1141.285) to (1406.8, 1141.835) um, centre (1406.383, 1141.560) um. That run
was read by hand and not judged by the check.

The release layout
------------------

The recorded sign-off (``make signoff SIGNOFF_ARGS="--record -j 7"`` on the build of ``f9a935c``,
``runs/signoff.csv`` committed at ``d14ec06``) ended in SIGNOFF PASS with 29 checks (frozen, rebuilt, levels, faults
and record not applicable). Sign-off's DRC noted 1,118 markers where a bond pad meets its I/O cell and left out the
extra rules, as its notes say. The own checks of that ``make signoff`` passed up to the pad ring check (floorplan with
utilization 60.8%, current density 37.5%, TopMetal2 spacing, trunk width with 761 segments on 42 trunk nets and 0
narrower, spares and spares.committed), where the run was stopped: that check, as it then stood, took a marker of the
seal ring's cell for a fault of its reading. The rest ran on the same build as ``make -k check_pad_ring_drc
simchecks fill_timing clock_slew`` and ``make check_extra_rules``, and passed: reset, scan shift, BIST, idle power
(11.38%), ``fill_timing``, ``clock_slew`` and ``extra_rules``. The pad ring check of that make run still had the old
reading and failed the same way; ``make check_pad_ring_drc`` with the committed check, run again on the same stream,
passed. ``extra_rules`` judged again with the committed check (``--reuse``) gave the same line.

.. code-block:: text

   SIGNOFF PASS rosetown: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK pad_ring_drc PASS 0 markers (the kit's main (ihp-sg13g2.drc) and extra (rule_decks/sg13g2_maximal.drc) rules on the pad ring, 345 um from the die edge inward in 14 parts, 0 rules broken; 15493 at the kit's bond pads noted; 14 reaching a cut not judged; 2077 s)
   CHECK extra_rules PASS 0 markers (the kit's extra (rule_decks/sg13g2_maximal.drc) rules on the whole layout in 16 parts, 0 rules broken; 14375 at the kit's bond pads noted; 4659 s)
   fill timing PASS: 0 figures over their bars, 0 inputs or figures not read
   clock slew PASS: bar 150 ps at the slow corner from the clock pads' feed buffers on, each pad's own net within its table figure and 10 ps; 0 pins and pad nets over listed, 0 inputs or figures not read

``make handoff`` (1,293 model figures within the bar), ``make capture_report``, ``make power_reports`` and
``make timing_sims`` ran on the same build and passed. That make run, in a new checkout whose scripts were newer
than the build's extraction of the routed database, extracted it again; the extraction's date line is part of the
content that the first ECO round hashes, so the three ECO rounds, the final stage and the stream ran again on the same
inputs. They gave the same final DEF (SHA-256 dcf55d1bcc91...), and the stream differs only in its cells' dates.
``flow/front_end_hash.py`` gives b056dcd8cf860ea737146dfe7b5b5dff1d373073b1fa49a881099f2414d99e9f for the
front-end layers of both streams.

.. list-table:: Release 1.7 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
     - Run
   * - setup at the slow corner, without and with the fill
     - +0.212 / +0.103 ns
     - +0.162 / +0.082 ns
     - sign-off, slack; ``make fill_timing``
   * - hold, worst (fast corner)
     - +0.051 ns
     - +0.055 ns
     - sign-off, slack
   * - port register skew at the slow corner, receive and output bus
     - 0.332 / 0.035 ns
     - 0.298 / 0.314 ns
     - sign-off, clocks
   * - hold and input delay cells: functional, shift, SRAM, input delay (functional and scan enable)
     - 53, 6, 460, 292 + 5 = 816
     - 57, 3, 475, 306 + 6 = 847
     - ``make handoff``, hold_classes.rpt
   * - placed cells, utilization of the final layout
     - 102,651, 61.3%
     - 101,682, 60.8%
     - sign-off, placement; own check ``floorplan.utilization``
   * - register clock pin slew at the typical corner, without and with the fill
     - 71.7 / 72.8 ps
     - 86.7 / 88.4 ps
     - sign-off, clocks; ``make fill_timing``
   * - worst clock pin at the slow corner with the fill
     - 139.9 ps (``clkbuf_5_1_0__000768_/A``)
     - 139.4 ps (``core_clock_feed35441/A``, ``clkbuf_6_1_0__000710_/A``)
     - ``make clock_slew``
   * - idle share of the standard-cell power
     - 11.21% (3.413 of 30.457 mW)
     - 11.38% (3.488 of 30.638 mW)
     - ``make power_reports``; own check ``idle_power``
   * - static drop at 1.25 times the peak, report; sign-off's drop
     - 0.266%; 0.188%
     - 0.283%; 0.185%
     - ``make power_reports``; sign-off, ir
   * - current density, own check; report at 1.25 times the peak
     - 38.0%; 25.7%
     - 37.5%; 21.8%
     - own check ``current_density``; ``make power_reports``
   * - timing models against flat timing: output bus in ``func``; reset bound at ``rst_n`` as the model reads it
     - -0.034 ns; up to 2.41 ns optimistic
     - -0.034 ns; up to 2.78 ns optimistic
     - ``make model_check``
   * - power at the peak workload
     - 40.2 mW
     - 40.4 mW
     - sign-off, power
   * - wire length, vias
     - 7.627 m, not read
     - 7.578 m, 878,914
     - sign-off, routing

The routed layout's three ECO rounds and the stream ran as in release 1.6; the third round was timed with the fill of
its draft stream. The stream's own density figures are Activ 38.77%, GatPoly 17.19% and, lowest of the 80 um
windows, 27.38% on Metal5.

Figures worse than release 1.6's, and why:

- Output bus port register skew, 0.314 ns against 0.035 ns (0.5 ns allowed). The 15 output registers lie behind the
  frame clock gate on six leaves of the tree builder's tree (``clknet_leaf_0`` to ``_5__000847_``), and
  ``tx_data[7]``, alone on leaf 5, reaches its pin at 2.954 ns against a mean of 3.268 ns. The flow brings the
  receive bus's registers to a common latency and leaves the output bus to the tree builder, whose leaves happened
  to lie within 0.035 ns on release 1.6's placement.
- Register clock pin slew at the typical corner, 86.7 ps against 71.7 ps (150 ps allowed), at the clock pin of
  ``g_lane[4].window_towers[139]``, on the tree builder's leaf net ``clknet_leaf_36__000838_`` with 5 loads over
  321 um (139.4 fF at the slow corner with the fill). Why the tree builder made that leaf was not traced.
- Setup at the slow corner, +0.162 ns against +0.212 ns, on ``g_lane[1].window_towers[128]`` to
  ``sums_neighbour[0]``, and +0.082 ns against +0.103 ns with the fill (+0.05 ns required). Not traced further.
- The power report's static drop at 1.25 times the peak, 0.283% against 0.266% (2% allowed), worst at a Metal1 rail
  at (1462.8, 775.4) um among the ungated clock's delay buffers beside the list SRAM's west end. Not traced further.
- Hold and input delay cells, 847 against 816, and idle share, 11.38% against 11.21%. Not traced further.
- The timing models' reading of the reset bound at ``rst_n`` lies up to 2.78 ns above the flat bound, against
  2.41 ns; the flat slack rose with it (5.295 ns against 4.635 ns at the slow corner), and the flat figure stands.

No clean clone of ``d14ec06`` has been built and run for release yet.

Not run for this release: the design review's other runs, a second seed of the testbench, and the extra deck on the
whole of release 1.6's stream.
