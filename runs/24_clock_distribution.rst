Always-on clock distribution
============================

Release 1.2 met the idle budget (14.45% of the workload's standard-cell power, 15% allowed) but left 116 inner pins of
its clock trunks and gated branches over 150 ps at the slow corner, up to 234.8 ps, and the ``tap_tck`` pad's net at
407.3 ps. *Idle power by part on the release 1.2 layout* found the cause of both in one place. The always-on network
took 4.442 of the 4.464 mW of idle power, and the ``core_clk`` trunk alone 2.089 mW: 30.7 mm of double-width wire that
the tree builder laid out as a balanced tree to 95 gates spread over the core, with 24 ``sg13g2_buf_16`` cells. Its
longest nets ran 1.4 to 1.9 mm from one driver, and their own resistance held them over the bar whatever cell drove
them. A tree that held them took 1.54 mW more.

Release 1.3 replaces the always-on part with a distribution laid out by rule in the tree stage
(``flow/clock_distribution.tcl``, called from ``flow/cts.tcl``), before the tree builder runs. The rules and their
derivation are in *Rosetown-TCAL specification*, Clock structure. In short, a feed cell stands beside each pad, the
ungated registers are grouped under leaf cells, the taps are halved by place until one ``sg13g2_buf_8`` load drives a
set, the gates of each set are moved beside its cell, repeaters stand every 600 um along routes taken round the
SRAMs, and every cell is sized from the routed, filled RC of release 1.2's trunks and the slow Liberty tables. The tree
builder then builds behind the gates and the leaf cells alone.

Attempts
--------

Each structure was first judged at the tree stage, on placement estimates of the always-on network's power (the sum
over its cells, clock activity from the constraints, on the tree stage's database), then on the global route's
estimates, and the one carried through in complete builds with the fill. The tree-stage power figures are estimates
for comparison only. The same estimate reads 2.928 mW on release 1.2's tree.

.. list-table:: Structures and their settings
   :header-rows: 1

   * - Build
     - Always-on estimate, tree stage
     - Setup, global route
     - Idle share, final
     - Tree pins over 150 ps, final with fill
     - Worst tree pin (ps)
     - Clock cells
   * - release 1.2: balanced tree from the pads, 800 um hops
     - 2.928 mW, 308 cells
     - +0.25 ns
     - 14.45%
     - 116
     - 234.8
     - 2,792
   * - A: rule-built trunk to the gates where placement left them, uniform depth, release 1.2's placement
     - 2.459 mW, 240 cells, 8 gate feed buffers added after it
     - not built
     - not built
     - not built
     - not built
     - not built
   * - B: gates gathered beside the hub cells, same placement
     - 2.227 mW, 232 cells
     - not built
     - not built
     - not built
     - not built
     - not built
   * - B, new pad ring, hubs limited by load, tree builder at 400 um
     - 2.084 mW, 226 cells
     - -0.30 ns, lanes' trees at nine levels
     - not built
     - not built
     - not built
     - not built
   * - B, tree builder at 800 um with a 100 ps clock path limit
     - not taken
     - -0.27 ns
     - not built
     - 1 at the global route (151 ps)
     - not built
     - 3,621
   * - B, delay behind every gate up to the latest gated tree
     - not taken
     - not built
     - not built
     - not built
     - not built
     - 4,177; hold repair left -0.84 ns in mode shift
   * - B, ungated registers on a second tree, delayed to the gated registers' median latency
     - not taken
     - -0.06 ns
     - 11.32%
     - 4, on one net of the tree builder and one of the second tree
     - 227.4
     - 3,620
   * - B, routes taken round the SRAMs (release 1.3)
     - 2.607 mW, 272 cells
     - -0.43 ns
     - 11.31%
     - 0
     - 144.8
     - 3,620

A cut the estimate by 0.47 mW, but its hubs drove the gates where placement had left them, and eight gates read
over 120 ps at their clock pins and needed a buffer of their own beside them. Gathering the gates beside their hub (B) cut 0.23 mW more
and needed none, so B was carried on. A got no complete build.

The remaining settings are of structure B. At 400 um between buffers the tree builder took nine levels behind the
lanes' gates, and the derates on their unshared clock paths cost 0.3 ns of setup. At 800 um the tree builder's own nets
behind the gates reached 1,100 um, so a clock path limit of 100 ps holds them. It adds tree cells behind the gates
alone, which cost workload power, not idle power. With it, hold repair at the tree stage still ended 0.38 ns short in
mode shift, on scan links from the ungated registers, which came about 1 ns ahead of the registers behind the gates.
Delaying every gated tree up to the latest (704 buffers behind the gates) made that 0.84 ns, since the ungated
registers then came 1.5 ns ahead. Those registers now hang on a second tree, whose root takes one chain of a
``sg13g2_dlygate4sd3_1`` and four ``sg13g2_buf_2`` to the median latency behind the gates (22.45 to 23.52 ns against
23.62 ns at the slow corner), and hold repair met its margin. The last four pins over the bar lay on two nets across
the list SRAM. The tree builder's net from ``clkbuf_1_0_0__000853_`` ran 1,572 um to loads 450 um away, and the second
tree had a cell at a set's centre inside the SRAM's outline, which the legalizer moved to its far side. Routes and loads are now reckoned round the SRAMs, cells are kept out of them, and the
six nets behind the gates that cross an SRAM by more than one hop get repeaters on the way. Splitting every net over one
hop instead put 13 repeaters into the lanes' trees and took 0.4 ns from their setup.

The own check ``clock_slew`` of the final layout, with the fill, slow corner (every mode reads the same):

::

   corner   mode   clock pins  worst (ps)  bar (ps)  verdict     worst pin
   slow     func   20539       185.3       150       pass        u_pad_core_clk/p2c
   slow: 3627 clock nets, 3620 clock cells
      185.3  u_pad_core_clk/p2c (sg13g2_IOPadIn) on net _000734_ from u_pad_core_clk/p2c, 1 loads, 29 um span, 11.19 fF
      184.2  u_pad_rx_clk/p2c (sg13g2_IOPadIn) on net _000864_ from u_pad_rx_clk/p2c, 1 loads, 29 um span, 10.35 fF
      177.6  u_pad_tap_tck/p2c (sg13g2_IOPadIn) on net _000849_ from u_pad_tap_tck/p2c, 1 loads, 30 um span, 6.12 fF
      144.8  clkbuf_3_0_0__000821_/A (sg13g2_buf_8) on net clknet_2_0_0__000821_ ... 2 loads, 607 um span, 215.27 fF
   clock slew PASS: bar 150 ps at the slow corner from the clock pads' feed buffers on, each pad's own net within its
   table figure and 10 ps; 0 pins and pad nets over listed, 0 inputs or figures not read

The ``tap_tck`` pad moved to south slot 11, beside ``core_clk``, and ``test_mode``, a static input, took its slot 19.
Its feed cell now stands 30 um from the pad, and the pad's net reads 177.6 ps against the 188.2 ps that its own table
(178.2 ps at 6.12 fF) and the 10 ps wire allowance give, where it read 407.3 ps at 127 fF before.

Idle power
----------

``make idle_power`` on the final layout, typical corner, parts printed by ``flow/power_parts.py``:

.. list-table:: Idle standard-cell power by part (mW)
   :header-rows: 1

   * - Part
     - Release 1.2
     - Release 1.3
   * - trunks to the gates, ``core_clk`` and ``rx_clk``
     - 2.242
     - 0.733
   * - leaves: leaf cells and the ungated registers' tree
     - 0.863
     - 1.612
   * - clock gates' own clock pins
     - 0.202
     - 0.201
   * - ungated registers
     - 1.021
     - 1.021
   * - forwarded ``tx_clk``
     - 0.114
     - 0.053
   * - other, leakage
     - 0.022
     - 0.030
   * - total, and share of the workload's standard-cell power
     - 4.464, 14.45%
     - 3.650, 11.31%

The workload's standard-cell power rose from 30.897 to 32.272 mW with the tree cells behind the gates and the hold
cells. Against release 1.2's workload figure the idle share would read 11.81%, so 0.5 of the 3.1 points come from it.

Timing, cells and area
----------------------

Sign-off's slack check on the final layout (``signoff run --only slack,electrical``) read setup +0.132 ns and hold
+0.075 ns, against +0.250 and +0.069 ns at release 1.2. The tree builder now builds each gate's tree on its own, and no
shallow branch is padded ahead of its gate to the latency of the deepest, which at release 1.2 took most of the balanced
trunk and ran in idle. The gated branches therefore differ in latency, and the clock paths of a launch and a capture
share less, so the derates act on more of them. The lanes' multiply and address paths, inside one gate's tree, set the
setup margin, and the tower grid's copies from the fill registers to the compute bank, the scan links between
branches and the SRAM inputs take the hold cells.

Sign-off's port register skew rose for the same cause: the receive bus's 51 capture registers, which sit beside their
pads round the south-west corner, spread by 0.480 ns at the slow corner (0.5 ns allowed, 0.203 ns at release 1.2), and
the output bus's 15 port registers by 0.196 ns (0.021 ns). With the fill in the extraction the slow-corner setup slack
is +0.061 ns (bar +0.05 ns), and the register clock pin slew 64.2 ps at the typical corner (60.6 ps without). The flow's
own timing, with the kit's newer cell views, read -0.01 ns on the same layout, which failed the flow check of
continuous integration; that check now times with the platform's views, as sign-off does.

.. list-table:: Hold and input delay cells of the final layout by the pins they feed (``make handoff``, hold_classes.rpt)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - functional data pins
     - 2,214
     - 4,051
   * - scan data (shift)
     - 2,223
     - 3,812
   * - SRAM pins
     - 876
     - 1,110
   * - scan enable
     - 6
     - 7
   * - input delay cells, functional
     - 189
     - 304
   * - input delay cells, scan enable
     - 3
     - 4
   * - total
     - 5,511
     - 9,288

The layout holds 108,869 standard cells in 1.7987 mm2, 64.2% of the core less the SRAMs (flow report of the final
ECO round), against 104,602 cells and 61.3% at release 1.2. Of the 0.079 mm2 more, the hold cells take 0.046 and the
tree builder's cells behind the gates under the 100 ps limit 0.040; the distribution's own 158 cells take 0.003. This is
over the 62% that the specification planned at RTL freeze and the 63% that the own check ``floorplan.utilization``
allows, so that check fails on the final layout (the placed design reads 56.9%). The die is pad-limited and its area is
unchanged. Two causes can be worked on without touching the always-on part, neither tried here. The 3,812 scan shift hold
cells (2,223 at release 1.2) sit on links of chains that are stitched by place across gated branches, so stitching
each gate's registers together would leave fewer links between branches. Tree cells behind the gates built without the
clock path limit, with repeaters where their routes run long, would take back part of the 0.040 mm2.

Not run or not checked
----------------------

Structure A had no complete build, and the gate delay setting was judged at the tree stage alone. The always-on
estimates at the tree stage are placement estimates with clock activity from the constraints, not the simulated idle
figure. The detour rule handles one SRAM across a route, not two. Crosstalk was not analysed, and the fill is extracted
as grounded metal, as before.
