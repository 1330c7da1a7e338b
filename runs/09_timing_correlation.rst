Timing correlation and the last repair
======================================

The first sign-off read -0.081 ns of setup at the slow corner on four tx formatter paths, where the flow's last
report had read +0.02 ns on the same layout. This record finds the difference and makes the flow's last timing read
the layout as sign-off does.


Cause
-----

Sign-off extracts the final layout once with the kit's rules file (the same file the flow used) and the technology
LEF's via resistances, and writes the slow and fast corners as copies whose capacitance unit is 1.12 pF and 0.88 pF;
resistance is unchanged. The flow had extracted with the layout tool's own engine, at nominal capacitance for both
corners. An extraction of the old final DEF with the open extractor, the same rules and the LEF's via resistances
(flow/extract.tcl) gave a file that equals sign-off's typical one net for net: 108,982 nets, 1,246.594 pF in both.

With that file and the 1.12 scaling read by the layout tool's timer (flow/parasitics.tcl), the old final layout read
-0.26 ns at the slow corner on 70 ends, against sign-off's -0.081 ns on 4. Path by path the cell delays agree to
about 10 ps; the layout tool's timer reads the launching clock about 50 ps later and the capturing clock about 100 ps
earlier than sign-off's. It is therefore pessimistic by 0.1 to 0.25 ns on these paths, and closing against it leaves
sign-off some margin.

The capacitance misses of the first sign-off (six pins at 331 to 335 fF) read 0.31 to 0.34 pF in the flow with the
scaled file, and the spy read registers' clock pins, 176 ps at sign-off, read 180 ps in the flow's typical scene after
a trial ECO of the same layout. Both were invisible at nominal capacitance.


Fix
---

* The flow extracts every routed stage as sign-off does (make rule for %.spef, flow/extract.tcl), and its route and
  ECO reports read the scaled corner copies (PARASITICS=signoff in flow/report.tcl), with a typical scene that
  reports the slew at every register, gate and SRAM clock pin.
* The ECO repairs against the same parasitics, with 15% of capacitance and 10% of slew in hand and 50 ps of setup,
  and the tree stays as built.
* The repairs of placement and global route keep 10% of capacitance and slew in hand.


Trial on the new clock tree (layout flow13, the tree of the clock tree record, before the gate feeds)
------------------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route, flow timer
     - After ECO, flow timer
     - Sign-off (slack, clocks, electrical only)
   * - setup, func and bist slow
     - -0.376 ns
     - +0.04 ns
     - +0.061 ns (list SRAM read to read_register[46])
   * - hold, worst
     - +0.012 ns
     - +0.07 ns
     - +0.074 ns (fast)
   * - slew, load and fanout misses (pads aside)
     - 31
     - 0
     - 0 (capacitance passes)
   * - register clock pin slew, typical
     - not reported
     - 205 ps at a clock gate
     - 71.6 ps at registers, passes

Sign-off's clock slew item counts register clock pins only (13,261 pins); the flow's report also counts the clock
gates, five of which read over 150 ps at the typical corner on this trial. The gate feeds of the clock tree record
answer those.


Two ECO rounds on the final RTL
-------------------------------

One round left -0.04 ns on the flow's timer after rerouting (the list SRAM's read register 37 and two lane 4 product
registers) and one capacitance miss, and sign-off read +0.0004 ns on that layout. The ECO now runs twice, each round
against the extraction of the stage before it, and gives the SRAM read registers that the routes left short a clock
buffer of their own on their leaf net (delay_routed_sram_captures, 11 leaf nets in the first round, 2 in the second).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route, flow timer
     - Round 1, flow timer
     - Round 2, flow timer
     - Sign-off
   * - setup, func and bist slow
     - -0.299 ns
     - -0.008 ns
     - +0.09 ns
     - +0.122 ns (without the decks, before the last change below)
   * - hold, worst
     - +0.004 ns
     - +0.075 ns
     - +0.07 ns
     - +0.076 ns
   * - slew, load and fanout misses (pads aside)
     - 35
     - 1
     - 0
     - 1: 2.53 ns at a clock gate's SCE pin (2.507 allowed)

The last miss sat on scan enable, which case analysis holds constant in every mode, so the flow's timer never counted
it. Two fixes were tried. Releasing the gates and the branches behind them in the ECO (design review R22) and letting
the repair buffer port nets under case analysis changed nothing: the net is an inner net of the scan enable tree, an
sg13g2_buf_1 driving 1.54 mm of wire from eight cfg_decoder flops to a spy SRAM's clock gate 1.3 mm away, and the
repair had sized that buffer down from the tree's buf_2 for area, since it saw no slew there. The ECO now sizes every
scan enable buffer whose net is over 300 um up to sg13g2_buf_8 and holds it (45 buffers in the first round).
