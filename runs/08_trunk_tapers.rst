Clock trunk pin tapers
======================

The clock trunks carry the non-default rule clock_trunk (0.40 um wide, 0.42 um apart on Metal2 to Metal5), as the
Rosetown-TCAL design review asks in R12. The router narrows a rule net to the default width on its last steps into a
pin, and the project's width check (trunk_width, with TAPER_LIMIT_UM of 2.0) accepts such steps up to 2 um. The ECO
database of build/flow13 failed it:
::

      CHECK trunk_width FAIL 1.00 x (... 1228 segments on 73 trunk nets, 4 narrower, 402 tapers up to 1.89 um,
      narrowest clknet_leaf_25__000734_ on Metal4 at 910.16 1896.93 um)


Cause
-----

The four narrow steps, with the distance from the step at the rule's width to the nearest metal of another net on
its layer (measured on the DEF of the trunk run in build/trunk):

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Narrow step
     - Leads to
     - Nearest other metal
   * - clknet_leaf_25__000734_
     - Metal4
     - 2.31 um at x 910.16, y 1894.62 to 1896.93
     - X of its driver clkbuf_leaf_25__000734_
     - 0.525 um (_000049_)
   * - clknet_leaf_0__000771_
     - Metal4
     - 2.31 um at x 1164.97, y 892.71 to 895.02
     - X of its driver clkbuf_leaf_0__000771_
     - 0.53 um (net19633)
   * - clknet_4_1__f__000734_
     - Metal4
     - 2.31 um at x 1480.37, y 1724.52 to 1726.83
     - X of its driver clkbuf_4_1__f__000734_
     - 0.53 um (net19599)
   * - clknet_7_2__f__000734_
     - Metal5
     - 9.96 um at y 1540.98, x 898.125 to 908.085
     - no pin
     - 0.54 um (net33153)

In the three Metal4 cases the trunk runs along the height of its own driver, an sg13g2_buf_8, right over the cell's
X pin, and drops to it by a via stack near one end of the pin. The router keeps a rule net at the default width
over the outline of a pin that it enters, on the layers above it too, and X of sg13g2_buf_8 spans 2.55 um of the
cell's 3.78 um. The narrow stretch covers the height of the pin, so the step runs from the access point to the far
end of the pin, and the wide wire carries on beyond it on both sides. Nothing blocks the wide wire there. Elsewhere
the tapers stay at 1.89 um or less.

The Metal5 step is no pin taper. West of x 898.125 the trunk runs wide on the track at y 1540.98 and east of x 908.085
on the next track up (y 1541.40), and a 0.42 um jog at x 908.085 joins them. The 9.96 um between the end of the
western run and the jog were drawn at the default width. A VSS via stack of the power grid (a Metal5 pad at x 897.51
to 903.13, y 1541.93 to 1542.55) leaves 0.33 um to a wide wire on the upper track, under the rule's 0.42 um, which
explains why the trunk keeps to the lower track past it. It does not explain the default width, because at the rule's
width the run keeps 0.54 um from net33153 below and 0.75 um from the pad above. The layout does not record why the
router narrowed it, so the length is simply that of the detour to the jog.


Fix
---

flow/trunk_tapers.tcl gives widen_trunk_tapers, which takes the limit in um and runs on a routed database. For every
net with a non-default rule it finds the default-width paths with a step over the limit and the short default-width
joints whose ends both meet wide wire on the same layer. A net is left as it is if other metal (routed wires, the
power grid, cell pins and obstructions) lies within the rule's spacing of the new metal. The router's check warns of
such metal but does not count it, which a trial on a Metal3 taper of clknet_leaf_25__000734_ with another net at
0.38 um showed (0 violations). Otherwise the net's wire is written again with the rule on those paths, through the
database's wire decoder and encoder, and the router's check on the area around them, 1 um wide, must count no more
violations than before, or the old wire is restored. The procedure prints the nets it left and returns their count.

On a copy of the ECO database (trunk run, build/trunk, 3 threads) it widened all four steps and the four joints next
to them (the three 0.21 um stubs next to the Metal4 steps and the Metal5 jog). It took 11 to 16 s in three runs on a
loaded machine, most of it in the eight local checks of 1 to 2 s each. The design was then written through
flow/final.tcl and checked with make check_trunk_width.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO database of build/flow13
     - Trunk run
   * - trunk_width verdict
     - FAIL 1.00 x
     - PASS 2.00 x
   * - Segments on trunk nets (nets)
     - 1228 (73)
     - 1228 (73)
   * - Narrower than 2 x minimum width
     - 4
     - 0
   * - Pin tapers (longest)
     - 402 (1.89 um)
     - 398 (1.89 um)
   * - Router check on the whole design (drt::check_drc)
     - 0 violations
     - 0 violations
   * - Worst setup slack, all modes and corners
     - 0.0729 ns
     - 0.0729 ns
   * - Worst hold slack, all modes and corners
     - 0.0729 ns
     - 0.0729 ns
   * - Total negative setup and hold slack
     - 0
     - 0

Timing came from extract_parasitics with the kit's rules in a fresh session on each database, and the worst setup
and hold slack of each of the six scenes agreed to 0.1 ps. Neither check of the whole design warned of metal inside
the rule's spacing, and the router's search for open and dangling wire found no fault before or after. The case
tests/cases/clock_trunk_narrow.def still fails the check (FAIL 1.00 x, 2 narrower).


Trials of the procedure
-----------------------

All on the same copy of the ECO database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - wires written again without widening (all 73 trunk nets, every 50th other net, 2,138 in all)
     - every shape the same
   * - limit 0.3 um
     - 20 nets widened and 20 left for other metal within the rule's spacing in 79 s, whole design at 0 violations
   * - limit 0.3 um with the spacing test switched off
     - the same 20 nets restored on 1 to 3 router violations each, whole design back at 0 violations
   * - second call on the result at 2.0 um
     - no narrow step over the limit


Not checked
-----------

The ECO was not run again with the procedure in it, and the figures above come from applying it to the existing
ECO database. Sign-off, the GDS and the decks' DRC were not run on the result, and the timing used the layout tool's
extraction rather than the flow's sign-off extraction with its corner scaling. No wire in this layout has branches
at junctions or a long narrow path through a via, so the procedure's refusal of those was never exercised. The
spacing test measures the distance between boxes and takes no account of parallel run length or line ends. The
router's reason for the default width on the Metal5 run is unknown.
