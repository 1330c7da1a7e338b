Layout fill for the density rules
=================================

The layout stream now fills the die with ``flow/fill.py`` in place of the kit's metal fill and the former Activ fill, and ``flow/density_report.py`` measures every density rule before the kit's deck is run. Both were run on build/flow/7_2_sealed.gds (merged and sealed from build/flow/6_final.def), with their output in build/fill/, pinned to three cores.


Cause
-----

The decks on the last stream (build/flow/rosetown.gds, with the kit's metal fill and no Activ fill) failed seven density rules. From the density log and the sign-off report::

    Activ      Density % = 33.92%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 11.19%  [Min = 15.00%]
    Metal2     Density % = 33.43%  [Min = 35.00%,  Max = 60.00%]
    fail rule/M2Fil.h  14 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2
                       chip area [%]: 25.00' at (2000.00, 1600.00) in rosetown, (1200.00, 1600.00) in rosetown, ...
    fail rule/M3Fil.h  9 of ..., rule/M4Fil.h 9 of ..., rule/M5Fil.h 11 of ...

The Activ fill found 0.009 mm2 free because it kept out the box of every instance in the top cell, and these include the vias and the kit's metal fill cells placed just before it. Without the vias the free area grows to 0.022 mm2, and without the fill cells as well to 0.829 mm2. The kit's metal fill places squares of 3.5 um on a 5 um pitch and of 1 um on a 2.5 um pitch (4 um on 6 um and 1 um on 3 um on Metal3 to Metal5), on a fixed grid, which finds little room between the wires of the routed core. The lowest Metal2 window held 14.70% of drawn metal and reached 15.40% with that fill.

The rows' filler cells hold Activ and GatPoly of their own (5.2 um2 of GatPoly in an sg13g2_fill_8), so the GatPoly shortfall of 0.27 mm2 has to be filled outside the cells.


Density measurement
-------------------

``flow/density_report.py`` reads its limits from the kit's rule values and merges each layer as the deck does, drawn and filler joined and slits taken off. The chip area is the prBoundary, else the seal ring's boundary, else the extent. Windows of 800 um are stepped by 400 um from the lower left, with a last row and column flush with the top and right edges as the deck's backup strips place them, which gives 6 x 6 windows on this die. Areas are summed on 80 um bins, the greatest common step of the window edges, by KLayout's tiling processor. A run takes 2 minutes. The script exits with 1 on any miss, and ``--windows`` writes every window's coverage.

On build/flow/rosetown.gds it gave the deck's global areas to the last digit printed (Activ 2,364,423.81 um2, GatPoly 779,956.41 um2, Metal1 2,950,509.08 um2, Metal2 2,330,000.55 um2) and the coverage of all 43 windows that the deck marked to within 0.005 points, the rounding of the deck's three decimals. It found the same 46 misses and exited with 1. On 7_2_sealed.gds it found 74. Run by make with that stream in place of the fill, the rule for 7_final.gds stopped on the 46 misses and wrote no 7_final.gds. On the final fill made with the bound lifted (``--metal-density 1.0``) it reported M4.k and M5.k, Metal4 and Metal5 over 60%, and exited with 1.

The kit's SRAMs and pads, which the main rules treat as black boxes, count in the density. The deck's density.gds holds the same SRAM, I/O and bond-pad cells as the stream (2,698,111 shapes in RM_IHPSG13_1P_256x64_c2_bm_bist, 86,997 in sg13g2_IOPadIn, 11,675 in bondpad_70x70), while checked.gds, which the main rules read, holds none of them.


Fill design
-----------

Activ and GatPoly fill lie outside every cell and at least 5 um inside the seal ring, which leaves the band between the seal ring and the bond pads, the gaps between bond pads, the core ring, and the SRAM halos and channels. Each tile is a GatPoly square over a centred Activ square, with 0.2 um of GatPoly beyond the Activ on every side (GFil.j). Tiles of 5.0 um GatPoly over 4.6 um Activ on a 5.8 um pitch come first, then 2.0 over 1.6 um on 2.8 um and 1.4 over 1.0 um on 2.2 um in what the larger ones leave. GatPoly stays 1.5 um and Activ 1.7 um off every cell outline, which covers their spaces to the NWell, Activ, GatPoly, Cont and pSD inside. The shapes lie flat in the top cell, on the 5 nm grid.

Metal fill on Metal1 to Metal5 takes the free area of each layer, which is 0.42 um off its own metal (MFil.c), 1 um off TRANS, not under a bond pad, and not inside an SRAM on Metal1 to Metal4, which the SRAM draws. That area is cut on a 5 um grid with gaps of 0.42 um (MFil.a2), parts under 1 um wide are removed, and the rest is trimmed twice where it breaks width or space. Pieces that still do are left out. The pieces follow the wires instead of being rectangles, which in the core gives about twice the coverage of fixed tiles. Each 200 um tile is filled up to 45% of its area, drawn metal included, and where the free area would give more, whole pieces are dropped by an ordered dither on their grid cells. TopMetal1 and TopMetal2 get no fill, since they stand at 37.59% and 30.05% against a minimum of 25%.


Attempts
--------

1. Rectangles on a fixed grid with several origins per size (squares of 4.58 um, bars of 1 x 4.58 and 1 x 2 um, squares of 1 um), tried on the core square from (1000, 600) to (1400, 1000) um alone. Metal2 reached 13.8% drawn plus 10.9% fill, short of 25%, in 34 s for that 0.16 mm2. KLayout's multi-pass fill with an origin per polygon reached 14.2% of fill there, but placed its tiles off the 5 nm grid and as close as 0.06 um to each other across passes.
2. Conformal pieces with no density bound (run try1, 3 min 32 s). Metal4 and Metal5 went over the global maximum of 60% (M4.k, M5.k), with windows up to 72.94%.
3. The same with the 45% bound per tile (run try3, 4 min 26 s). Every density rule passed, but the fill itself broke the kit's fill rules in 11,024 places: 2,806 width markers on Metal2 and 2,786 on the other metals at diagonal necks under 1 um, 28 spaces under 0.42 um, and 5,404 vertices off the 5 nm grid where trimming had sized slanted markers. The kit's deck with the tables activfiller, gatpolyfiller and metalnfiller (AFil.c, c1, d, e, j, GFil.d, e, i, MnFil.c and a2) found no marker on this layout in 12 minutes.
4. The final fill (build/fill/rosetown.gds, 4 min 1 s) trims by the markers' boxes snapped to the grid, drops the remaining offenders whole, and keeps slanted metal and TRANS out by their boxes. No piece was left out for being off the grid.

Density of each layer as global figure / lowest 800 um window, from ``flow/density_report.py``:

.. list-table::
   :header-rows: 1

   * - Layer (rule)
     - No fill (7_2_sealed)
     - Kit metal fill (last stream)
     - Attempt 2, no bound
     - Final fill
   * - Activ (35%, windows 25% to 65%)
     - 33.92 / 30.27
     - 33.92 / 30.27
     - 39.52 / 34.90
     - 39.52 / 34.90 (highest 43.39)
   * - GatPoly (15%)
     - 11.19
     - 11.19
     - 18.05
     - 18.05
   * - Metal1 (35% to 60%, windows 25% to 75%)
     - 31.80 / 28.10
     - 42.33 / 31.98
     - 52.16 / 45.74
     - 43.52 / 40.90
   * - Metal2
     - 21.55 / 14.70
     - 33.43 / 15.40
     - 54.21 / 32.73
     - 40.91 / 32.64
   * - Metal3
     - 38.82 / 17.04
     - 42.54 / 17.24
     - 56.38 / 34.34
     - 46.20 / 34.29
   * - Metal4
     - 38.86 / 17.71
     - 43.37 / 20.15
     - 61.62 / 38.94
     - 49.41 / 38.72
   * - Metal5
     - 34.72 / 14.54
     - 40.66 / 15.87
     - 63.11 / 41.29
     - 48.37 / 39.91 (highest 51.24)
   * - Rules missed
     - 74
     - 46
     - 2
     - 0

The final fill adds 0.390 mm2 of Activ, 0.478 mm2 of GatPoly, and 0.817, 1.349, 0.515, 0.735 and 0.951 mm2 on Metal1 to Metal5, in 442,157 metal pieces. The GDS grows from 186 to 222 MB. Two further runs of the script, one of them through the make rules, gave the same shapes, and their files differ only in time stamps.


Rule checks
-----------

A KLayout script written for these runs, and not kept in the flow, checked the fill against the kit's fill rules that only its extra deck holds, namely the widths and spaces of Activ, GatPoly and metal fill and the GatPoly end cap over Activ fill, and also that no Activ or GatPoly fill lies over a cell and that every fill vertex is on the 5 nm grid. It found the 11,024 places of attempt 3 and none on the final fill.

The sign-off decks then ran on the final fill (``signoff run build/fill/rosetown.toml --only drc``, with a copy of the configuration whose files are build/fill/rosetown.gds and the 6_final.def and synth.v it was made from). They took 52 minutes on three cores and found no marker::

    pass  gds/wires  0 shapes of the database are missing from the GDS
    pass  gds/cells  0 cells differ between the GDS and the database
    pass  deck       ran 591 KLayout rules, density
    fail  pending/rule/*Fil*  nothing fails under the pending row rosetown:drc:rule/*Fil*: remove the row
    fail  pending/rule/M2.j   nothing fails under the pending row rosetown:drc:rule/M2.j: remove the row
    figures: drc_violations=0

The density deck printed the same global figures as ``flow/density_report.py`` (Activ 39.52%, GatPoly 18.05%, Metal1 to Metal5 43.52, 40.91, 46.20, 49.41 and 48.37%), and the front-end deck, which holds the Activ and GatPoly fill rules, found nothing. The check fails only on the two pending rows for density, which nothing fails under any more. The 1,118 Pad.fR markers where a bond pad meets its I/O cell are noted and not counted, as before.


Decap cells
-----------

No change to the rows is needed. An sg13g2_decap_8 holds 6.36 um2 of Activ and 5.08 um2 of GatPoly in 3.36 um of row, against 5.33 and 5.23 um2 in the 3.84 um of an sg13g2_fill_8. Decap cells in place of the 38,331 fill_8 and 18,701 fill_4 cells would add about 1.3 points of Activ and 0.4 points of GatPoly, far less than the fill outside the rows.


Not checked
-----------

- The coupling of the metal fill to the wires that it passes at 0.42 um. Sign-off extracts from the DEF, which holds no fill, so the timing figures leave it out.
- LVS was not run on the filled layout.
- The kit's extra rules were not run. The fill rules among them were checked by the script above only.
- The fill was made from build/flow/6_final.def of the flow at eight lanes. A new routed layout needs its stream, fill and decks made again (``make gds``).
