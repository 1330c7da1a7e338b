Spare cells and the base for a fix in metal
===========================================

Release 1.2 is the base layout on which a later functional fix is made in the metal layers alone, so it carries spare
gates and flops and keeps its front-end layers independent of the metal. The specification's section Spare cells
gives the grid, the stock and the reason for each count, and the integration notes' section of the same name says how
a fix takes a spare.

Stage
-----

The stage ``2_4_spares`` (``flow/spares.tcl``) runs after the power grid and before global placement. It places groups
of three rows, 29.28 x 11.34 um, on a staggered grid over the free rows, keeps them out of the SRAMs and their halos,
the 50 um in front of each pin edge, the end channels and the blockages, and then adds groups at the farthest row site
until none is over 140 um from a group. It ties every input through the group's tie cells, leaves the outputs open,
sets every spare FIRM and dont-touch, and writes the plan (``spares.csv``, the tie net of every pin).

::

   spares: 85 grid points, 79 groups on them and 15 added, 94 groups of 29.28 x 11.34 um
   spares: 1786 cells, 30017 um2, 1.99% of 1509378 um2 of standard cells with them, 1.19% of 2524767 um2 of free rows
   spares: largest distance from a row site to a group 144.9 um, at (2265.8, 2296.3)

The percentage in the log is of the netlist before placement. Against the final layout's standard cells (see the
release record) the stock is 1.8%. A first build put a group in the 40.48 um channel at the east end of the list SRAM,
which the floorplan blocks only up to 40 um. The global route then gave up the double-width rule of two clock trunks
there, so the stage keeps every end channel up to 50 um clear itself. A grid filled in at half pitch between the lane
columns took 120 to 128 groups, over 2% of the standard-cell area, and was not taken: the logic fills the free rows
at an even density (20,000 to 25,500 um2 of cells in every 196 um tile clear of the SRAMs on the release 1.1
placement), so the even grid follows it.

Every spare stayed where the plan put it, with its cell and its tie nets alone, through placement, the clock tree, the
global route (a probe script on each database) and to the final layout (own check ``spares``). Scan stitching leaves
the spares out, and its clean-up of undriven buffers would otherwise have deleted every spare buffer and inverter,
whose outputs are open. Sign-off's structure, equivalence and RTL checks passed on a layout with the spares in, and
the equivalence proofs of the flow (``make equivalence``) passed on the final netlist.

Report, check and search
------------------------

``make handoff`` writes ``spares.rpt``. On the release 1.2 layout all 1,786 spares are free, and the largest distance
from a point of the rows to the nearest spare of each function is:

::

   function  free  largest um  at x um  at y um
   nand2     188   152.24      2299.68  340.21
   nor2      188   150.93      2299.68  340.21
   inv       188   150.53      340.32   340.21
   buf       94    148.16      2265.60  2298.23
   aoi21     94    151.79      340.32   340.21
   oai21     94    152.38      340.32   340.21
   xor2      94    152.15      2265.60  2298.23
   xnor2     94    147.49      2265.60  2298.23
   mux2      94    151.33      2265.60  2298.23
   flop      188   147.83      2299.68  1486.40
   any       1786  142.33      340.32   340.21

The own check ``spares`` (``signoff/checks/spares.tcl``, run by ``make signoff``) passes on the final layout:

::

   CHECK spares PASS 0 faults (0; 1786 spares and 470 tie nets of the plan: 0 missing, 0 moved, 0 resized,
   0 with pins swapped, 0 on other nets or open, 0 other pins on tie nets, 0 spares not in the plan)

On the kept bad case (``tests/cases/spares_bad.def`` with ``spares_plan.csv``, run with
``make check_spares ROUTED_DEF=tests/cases/spares_bad.def SPARE_PLAN=tests/cases/spares_plan.csv``) it fails and names
each fault:

::

   spare_g001_nand2_1 is sg13g2_nand2_1, planned sg13g2_nand2_2
   spare_g001_nor2_1 is at (38.400 7.560) FS, planned (29.760 7.560) FS
   spare_g001_inv_1/Y drives data_fix, planned open
   spare_g001_aoi21_1/B1 is on spare_g001_tie_hi_1, planned on spare_g001_tie_lo_1 (swapped with A1)
   spare_g001_aoi21_1/A1 is on spare_g001_tie_lo_1, planned on spare_g001_tie_hi_1 (swapped with B1)
   CHECK spares FAIL 5 faults (...)

The first plan listed the tie nets of a spare but not of each pin, so a swap of the low and high nets between the
pins of one AOI21 passed. The plan now names the net of every pin, and the bad case carries that swap.
``flow/spare_nearest.py`` lists the free spares of a function nearest to an instance or a point.

Front-end layers
----------------

The Activ and GatPoly fill of release 1.1 kept out of every instance's outline, and an instance's outline includes
its metal, so a change in the metal could move it (seen: adding three Metal2 and Metal3 wires to a copy of the stream
moved the fill from 36,696 to 36,699 squares). ``flow/fill.py`` now keeps the front-end fill off the front-end
outline of each cell, inside the seal ring's Activ, and out of strips outboard of the I/O cells, which stand for the
bond pads, since those hold no front-end layer. The strips keep the fill 11.2 um from every pad. Release 1.1 had
51,700 um2 of Activ fill within that distance of a pad, and under some. On the release 1.1 stream the new fill gave
Activ 38.5% and GatPoly 17.0% (39.5% and 18.3% before), lowest Activ window 34.0%, with no density rule missed, and
the same metal-only change left it bit for bit.

``flow/front_end_hash.py`` (``make front_end_hash``) flattens every front-end layer that the stream holds (Activ,
GatPoly, Cont, the implants, the wells, ThickGateOx, SalBlock, EXTBlock and the others of the kit's front-end list,
with their fill datatypes) and prints the SHA-256 of each and of all, in about 1.5 minutes. With ``FRONT_END_EXPECT``
it fails where the hash differs. ``make front_end_hash_test`` shows it failing on a copy with one Activ fill box moved
by one database unit. The release record gives the base's hash, which a fix in metal must reproduce.

Not checked
-----------

The check reads the plan that the same build wrote, so a fault in the stage itself that the plan repeats is not
caught, and the tie levels are held to the plan, not to the specification's table. The placement status and the
dont-touch setting are not in the DEF and are checked in the stage and the probe script only. The front-end fill
under and near the bond pads and in the I/O cell margins was judged by the density rules and sign-off's decks on the
release layout only.
