Timing with the metal fill in the extraction
============================================

Sign-off extracts the final layout from ``build/flow/6_final.def``, which holds no fill, while the stream adds metal
fill on Metal1 to Metal5 at 0.42 um from the wires. ``make fill_timing`` (``flow/fill_timing.mk``) times the layout
with that fill in the extraction and sets every figure beside the same figure from sign-off's extraction
(``6_eco.spef``). ``flow/fill_extract.py`` reads the fill pieces of ``7_final.gds`` (datatype 22), cuts them into
rectangles and writes them into a copy of the final DEF, which ``flow/extract.tcl`` then extracts with the kit's rules
at nominal, as for ``6_eco.spef``. ``flow/fill_timing.tcl`` times the DEF with each extraction in one OpenROAD session
a corner, each session holding the three modes, at the corner's capacitance scale (1.12 slow, 1.0 typical, 0.88 fast).
``flow/fill_report.py`` writes ``build/reports/fill/fill_timing.rpt`` and exits with 1 on any figure over its bar, and
on any missing file, section or figure. Bars are sign-off's: setup and hold slack at least 0 (setup at least +0.05 ns at
the slow corner), slew at the flip-flops' clock pins at most 150 ps at the typical corner (``signoff help limits``,
``clock_slew_ps``), and the Liberty limits of slew and load. The output pads' outer pins, which the configuration lists
under ``[[timing.macro_pin]]``, are left out of the slew and load rows. The rule takes 11 min on four cores.


Fill in the extraction
----------------------

The extractor ignores a FILLS section. With the fill written that way, the extraction of the earlier final layout gave
the same wire capacitance as sign-off's to the last digit (1283.319 pF). The fill is therefore written as special
wires of a net of its own, ``metal_fill``, with USE GROUND. The extractor takes such a net as a supply, so every piece
is held at ground. This is the worse case of the two that the rules allow, because a floating piece adds to a wire's
capacitance only in series with its own capacitance to the other conductors, which is always less than the grounded
piece adds. The extraction then read 1,649,215 wire shapes in place of 1,018,688. The database refuses a special shape
whose two sides are both an odd number of nanometres (ODB-0465), so 88,720 of the 630,527 rectangles lose one
nanometre on their right edge, and the rule fails if that warning appears.

On the layout of run *first* (``6_final.def`` 0e6bf770), the grounded fill adds 7.5% to the wire capacitance::

    wire capacitance, ground (pF)    842.228   941.781
    wire capacitance, coupling (pF)  433.587   429.845
    wire capacitance, total (pF)     1275.814  1371.626

The coupling falls slightly, since fill between two wires shields one from the other.


Results
-------

Run *first* (``make fill_timing``, 4 threads on cores 8 to 11) on the layout rebuilt with the scan enable timed in
shift, with the fill at 0.42 um from every metal. Without fill the session reads the figures of sign-off's timing run on the same DEF
(``build/signoff_capture/t1``) within 0.5 ps (setup +0.1209 ns slow,
+0.8415 ns fast, hold +0.2480 and +0.0747 ns, clock pin slew 130.7 against 130.677 ps), apart from the output setup of
``tap_tdo`` in shift, which sign-off times against the pin and this session against the raw SDC.

.. list-table:: Run *first*, worst over the modes (func and bist alike)
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
     - Bar
     - Verdict
   * - setup slack func and bist, slow (ns)
     - +0.121
     - -0.024
     - >= +0.050
     - over
   * - setup slack func and bist, fast (ns)
     - +0.842
     - +0.850
     - >= 0
     - pass
   * - setup slack shift, slow (ns)
     - +4.145
     - +4.068
     - >= +0.050
     - pass
   * - hold slack, slow (ns)
     - +0.248
     - +0.249
     - >= 0
     - pass
   * - hold slack, fast (ns)
     - +0.075
     - +0.075
     - >= 0
     - pass
   * - flip-flop clock pin slew, typical (ps)
     - 130.7
     - 139.8
     - <= 150
     - pass
   * - slew slack to limit, slow (ns)
     - +0.277
     - +0.125
     - >= 0
     - pass
   * - load slack to limit, slow (fF)
     - +22.4
     - +6.7
     - >= 0
     - pass

The fill takes the setup slack of func and bist at the slow corner from +0.121 to -0.024 ns::

    OVER setup slack func slow (ns): -0.024 at u_core.g_lane[0].u_lane.u_collar_gate.u_cell/GATE
    OVER setup slack bist slow (ns): -0.024 at u_core.g_lane[0].u_lane.u_collar_gate.u_cell/GATE
    fill timing FAIL: 2 figures over their bars, 0 inputs or figures not read

Hold gains a little, slew and load keep their bars with less margin, and the worst load slack at the slow corner falls
to 6.7 fF (``load_slew24215/X``).


Cause
-----

The failing path runs from ``u_core.u_mbist.bist_bus[14]`` to the enable of lane 0's collar clock gate, through five
nets of 95 to 270 fF each on cells of drive 1 and 2. The fill adds 4 to 15 fF to each (``_005062_`` 239.7 to
254.4 fF, ``_005686_`` 83.8 to 95.9 fF), from fill beside the wires on Metal3 to Metal5 and from Metal4 and Metal5 fill
above and below them. Across the die the fill adds 5.6% to the median net and 17.7% to the 90th percentile. It adds most to
long Metal5 wires, which run where Metal5 is sparse, so that fill lines both sides along their whole length. Of seven
nets probed among those that gained most (41 to 70 fF, up to 74%), six have 800 to 1200 um of Metal5 with 0.57 to
0.95 um2 of fill within 1 um beside each micrometre of it, and the seventh (``net19578``) has its gain spread over
Metal3 to Metal5. One of them is the clock net ``clknet_2_0__f__000764_`` (970 um of Metal5,
143.2 to 189.2 fF), and a path through an ``sg13g2_inv_1`` on such a net (``_020809_``, 119 to 182 fF) was the worst
in the first run with the kit's cell views.

These figures come from a probe that was written for this run and is not kept in the flow. It compares the two
extractions net by net and, for chosen nets, measures the fill of each layer beside and over the routes of the DEF.


Fill change
-----------

A copy of ``flow/fill.py`` with a clearance of its own per layer between drawn metal and fill (at least the 0.42 um of
MFil.c) was run on ``7_2_sealed.gds`` of the same layout, and its stream timed by the same rule (``FILL_GDS`` pointing
at it). Metal1 to Metal3 keep 0.42 um and give the same fill as before.

.. list-table:: Fill clearance on Metal4 and Metal5, layout of run *first*
   :header-rows: 1

   * - Run
     - Metal4, Metal5 clearance (um)
     - Metal4, Metal5 fill (mm2)
     - Lowest Metal5 window
     - Setup slow (ns)
     - Clock pin slew (ps)
     - Wire capacitance (pF)
   * - *first*
     - 0.42, 0.42
     - 0.739, 0.930
     - 39.45%
     - -0.024
     - 139.8
     - 1371.6
   * - *trial 1*
     - 1.0, 2.0
     - 0.546, 0.426
     - 20.28% (M5Fil.h missed in 5 windows)
     - +0.097
     - 134.1
     - 1336.3
   * - *trial 2*
     - 1.0, 1.0
     - 0.546, 0.681
     - 27.80%
     - +0.076
     - 135.6
     - 1342.6

Trial 1 clears every timing bar but takes the Metal5 windows in the middle of the die below the 25% of M5Fil.h
(``flow/density_report.py``, 5 rules missed). Trial 2 keeps every density rule of ``flow/density_report.py``, and
``flow/fill.py`` now keeps 1.0 um from drawn Metal4 and Metal5 (``--clearance``, default ``Metal4:1.0,Metal5:1.0``).


Release layout
--------------

Run *release* (``make fill_timing``, 6 threads) on the layout that was then signed off (``6_final.def`` 6e640322, with
the trunk taper repair of the last ECO round, and the stream 305eadcf with the new fill). The stream's own density report
reads Metal4 at 46.58% globally and 31.51% in its lowest 80 um window, Metal5 at 44.50% and 27.80%, no rule missed::

    setup slack func slow (ns)                         +0.121        +0.077     >= +0.050  pass
    hold slack func fast (ns)                          +0.075        +0.075     >= +0.000  pass
    setup slack shift slow (ns)                        +4.145        +4.096     >= +0.050  pass
    flip-flop clock pin slew, typical (ps)             130.7         135.6      <= 150     pass
    slew slack to limit func slow (ns)                 +0.2766       +0.2343    >= 0       pass
    capacitance slack to limit func slow (fF)          +22.4088      +15.4687   >= 0       pass
    wire capacitance, total (pF)                       1275.856      1342.627   changed    pass
    fill timing PASS: 0 figures over their bars, 0 inputs or figures not read

The grounded fill now adds 5.2% to the wire capacitance and takes 0.044 ns of setup at the slow corner. ``make
signoff`` runs the rule after the own checks, so every sign-off of a layout also judges it with its fill.


The rule was seen to fail on bad input as well as on run *first*. With ``CLOCK_SLEW_PS=135`` it failed the clock pin
slew row (139.8 ps with the old fill) besides the two setup rows. With ``FILL_BASE_SPEF`` naming a missing file it
stopped with ``fill_timing: no .../6_eco_missing.spef`` before any session ran. With one section cut out of a figures
file the row read as not read and the report exited with 1.


Not checked
-----------

- Floating fill was not extracted, since the extractor has no model for it. The grounded figures bound it from above.
- Crosstalk was not analysed. The timer grounds the coupling capacitance, and the floating fill that the layout really
  holds couples neighbouring wires more than the grounded fill does.
- The session reads the platform's cell views, as sign-off does. The flow's own timing reads the kit's cell views, a
  later revision, and read setup 0.07 ns lower on the same layout (+0.0494 against +0.1209 ns), and with fill -0.174 ns.
- The clock pin slew is read once in the session that holds the three modes, not per mode.
- Sign-off was not run on an extraction with fill, since it extracts the DEF itself.
- The trial streams were checked by ``flow/density_report.py`` alone. The kit's density deck, the fill rule checks and
  the DRC decks were not run on them, nor LVS.
