Clock tree slew at the slow corner
==================================

Release 1.0 read 71.6 ps at the worst register clock pin at the typical corner, sign-off's figure, and release 1.1
read 130.7 ps (135.6 ps with the metal fill in the extraction), both within the 150 ps that sign-off allows. Release
1.2 is measured against a stricter bar: every pin of the clock networks at most 150 ps at the slow corner, in every mode, on
the final layout with the fill in the extraction. ``make clock_slew`` measures it (``flow/clock_slew.tcl``,
``flow/clock_slew_report.py``, beside ``make fill_timing``, whose fill extraction it reads). It times each corner in
a session of its own, with all three modes, and reads the slew at every pin of the networks that the clock pads
reach: pads, buffers and inverters, clock gates, the test clock mux, register and SRAM clock pins, the SRAM capture
buffers, and the forwarded ``tx_clk`` from its divider through its buffers to its pad. It fails where a pin is over
the bar at the slow corner, and where a figure can't be read (a missing file, no clock pin found, a pin without a
slew, fewer slews than pins, a layout that changed during the run). It was seen to fail with the bar at 420 ps on
release 1.1, with one slew replaced by ``none``, with a corner's figures missing and with the final DEF missing.

Cause
-----

Release 1.1, final layout with the fill, slow corner (every mode reads the same):

::

   worst pin                                          slew     net
   u_pad_tap_tck/p2c                                  420.2    pad output, 173 um to the first buffer
   clkbuf_6_8__f__000734_/A                           405.4    689 um, 377 fF
   u_core.u_spy_buffer.g_sram[1].read_data_held[17]   225.3    sram_capture_skew31272, 4 loads over 608 um, 127 fF
   pins over 150 ps                                   793

The rise of the register figure from 71.6 to 130.7 ps at the typical corner had one cause. The SRAM read capture
step of the tree stage (``flow/useful_skew.tcl``) moves the read registers of an SRAM behind a delay buffer of their
own, and chose that buffer's size by the number of registers alone. At release 1.1 it put four read registers of spy
SRAM 1, which the tree builder had driven from a ``buf_16`` leaf, behind a ``buf_4`` whose net spread over 608 um. The
next register read 118.3 ps. At release 1.0 the same step's widest net spanned 91 um.

The inner tree was over the new bar at both releases (483 buffer and inverter inputs at release 1.0, 589 at 1.1, up to
405 ps), because the tree builder's 800 um hops bound the slew at its leaves only, and its placement estimate read the
routed trunks at a third to a half of their routed slew. The clock gates' outputs reached 200 ps. The forwarded
``tx_clk`` ran from its divider's ``buf_4`` across the core to its pad, 269 ps at the pad.

Fix
---

All of it is in the tree stage (``flow/cts.tcl`` and the scripts it sources).

* The SRAM capture step splits an SRAM's read registers into groups no wider than 150 um, with a buffer at the middle
  of each, sized up until its loads meet an aim of 100 ps on the placement estimate (also in the routed ECO variant).
  This removes the cause of the register figure's rise.
* After the tree, any tree buffer or inverter whose loads read over the 100 ps aim is sized up, a clock gate output
  over it gets a buffer beside it, and each clock pad gets a ``buf_8`` beside its output.
* The forwarded clock gets repeaters that split its wire into lengths of 200 um at most, five on the 1,195 um from
  the divider to the pad of this layout, each stage sized to the same aim.

Three complete builds decided how far the tree could go within the specification's idle budget (standard-cell power
in idle at most 15% of the workload's, own check ``idle_power``). Holding every pin to the bar took a clock path
transition limit of 100 ps on the tree builder and half the aim on the trunks, which route at double width on Metal4
and Metal5 and read up to three times their estimated slew once routed and filled. That tree met the bar at every pin
but the pads' own nets, and cost 1.54 mW of idle power over release 1.1: the limit tripled the receive tree's leaf
buffers (21 to 62) and the half aim made 36 of the trunk's cells ``buf_16``. Without the limit, the trunks' long nets
could not be brought within the bar by sizing alone.

.. list-table:: Builds of the tree stage, final layouts with the fill, slow corner
   :header-rows: 1

   * - Build
     - Tree builder limit
     - Trunk aim
     - Idle share
     - Tree pins over 150 ps
     - Worst tree pin (ps)
     - Clock cells
   * - release 1.1
     - none
     - none
     - 13.77%
     - 793
     - 405.4
     - 3,233
   * - first complete build
     - 100 ps
     - 50 ps
     - 15.77%
     - 0
     - 134.7
     - 3,569
   * - second build
     - none
     - 50 ps
     - 15.06%
     - not counted
     - 324.1
     - not counted
   * - release 1.2
     - none
     - 100 ps
     - 14.45%
     - 116
     - 234.8
     - 2,792

Release 1.2 takes the last: it holds the specification's idle budget and every clock pin of a register, SRAM or clock
gate within the bar, and leaves the long nets of the trunks and of some gated branches over it.

Results
-------

Final layout of release 1.2 with the fill in the extraction, worst pin of each kind at the slow corner (every mode reads
the same), from ``make clock_slew``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Over 150 ps
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - register clock pins
     - 13,261
     - 0
     - 225.3
     - 105.1
   * - SRAM clock pins
     - 26
     - 0
     - not kept
     - 80.5
   * - clock gate inputs, outputs
     - 95, 95
     - 0
     - not kept, about 200
     - 131.5, 119.3
   * - test clock mux output
     - 1
     - 0
     - not kept
     - 104.7
   * - buffers behind the gates, SRAM capture buffers (inputs)
     - 61, 3
     - 0
     - not kept
     - 64.4, 87.4
   * - other buffer and inverter inputs
     - 2,629
     - 114
     - 405.4
     - 234.8
   * - other buffer and inverter outputs
     - 2,629
     - 2
     - not kept
     - 158.4
   * - forwarded ``tx_clk`` (buffer, 5 repeaters, pad input)
     - 12
     - 0
     - 269 at the pad
     - 141.4, 64.1 at the pad
   * - clock pad outputs and feed buffer inputs (listed, not judged)
     - 6
     - 4
     - 420.2
     - 407.3 and 319.5 (``tap_tck``), 186 and 140 (``rx_clk``, ``core_clk``)

``make clock_slew`` therefore fails on the release layout, at 116 pins, and the miss is listed in the README and the
integration notes. At the typical corner the register clock pins read 67.6 ps with the fill and 65.0 ps without,
against 135.6 and 130.7 ps at release 1.1, and the timing with the fill reads setup +0.240 ns at the slow corner
against +0.077 ns.

The clock pads' own outputs are listed and not judged. The kit's input pad drives its output no faster than 186 ps at
the slow corner at any load (its Liberty table falls no lower than 208 ps at its lightest tabulated load of 24 fF), so
the ``core_clk`` and ``rx_clk`` pads read about 186 ps with 11 fF and 12 fF on them. The ``tap_tck`` pad faces spy
SRAM 3, and the nearest placement row is 170 um away round the SRAM, so its output net reads 407 ps at the pad and
320 ps at the feed buffer's input. It can only be shortened by moving the pad, which changes the pinout, or the SRAM
strip. TCK runs at 10 MHz, where such an edge costs no timing.

The trunks could meet the bar within the budget only with another structure of the tree, for example shorter hops
with smaller cells, which was not tried.

Not checked
-----------

A tree-stage trial with the first version of the fix (build of its own, not kept) left the forwarded clock at 269 ps
and five routed inner pins over the bar. The idle figures are the own check's, from the workload and idle windows of
the testbench at the typical corner. The report judges the slow corner alone and lists the worst pins of the others.
