Balanced gated branches, scan order by branch and one set of views
==================================================================

Release 1.3 met the slow-corner clock slew bar and the idle budget, but its final layout read 64.2% utilization, over
the 62% planned, with 9,288 hold and input delay cells (5,511 at release 1.2), +0.132 ns of setup at the slow corner
(+0.061 ns with the fill) and 0.480 ns of port register skew on the receive bus. Its run record, *Always-on clock
distribution*, traced the cause to gated trees built each on its own: their latencies differed by up to 1.1 ns, and
hold repair padded every path between them. This record gives the three changes made for release 1.4, the builds that
judged them, and the figures of the released layout.

Every build here ran at 7 threads. Tree-stage and global-route figures come from each build's own logs, from
``flow/hold_classes.tcl`` (the script behind ``make handoff``'s hold_classes.rpt) run on the stage's database, and from
a cell-area count by name on the same database. The slow-corner latencies are the flow's placement estimates.

One set of Liberty views
------------------------

``flow/views.mk`` names the Liberty views of each corner once, as Makefile variables (``VIEWS_SLOW``,
``VIEWS_TYPICAL``, ``VIEWS_FAST``): the platform's standard cells and SRAM views, which sign-off reads, and the kit's
pad views, which sign-off's corners add. The kit's SRAM views are read in place of the platform's; their content equals
sign-off's corrected copies of the platform's, whose output load limit is written in farads against a unit of
picofarads. Synthesis, every layout stage, every own check (clock slew, fill timing, idle power, the SRAM capture
list, the flow check of continuous integration), the reports and the hand-off views read the set through
``flow/views.tcl``, and a stage reruns when the list or a view's content changes. Before, the flow and ``make
handoff`` read the kit's own cell views, a later revision.

.. list-table:: Setup and hold at the slow and fast corners, flow against sign-off, on one layout each
   :header-rows: 1

   * - Layout
     - Flow's report (``6_eco.rpt``), setup / hold (ns)
     - Sign-off's slack check, setup / hold (ns)
   * - release 1.3 (``a299143``), the flow on the kit's cell views
     - -0.01 / +0.07
     - +0.132 / +0.075
   * - release 1.3's inputs with the one set of views alone (``2ee759f``), rebuilt from synthesis
     - +0.06 / +0.07
     - +0.064 / +0.074 (``signoff run --only slack``)
   * - release 1.4
     - +0.25 / +0.08
     - +0.202 / +0.076 (recorded sign-off)

With one set the flow's figures lie within 4 ps of sign-off's, where they lay 0.14 ns apart. On release 1.3's own
structure the change alone did not save area. Against release 1.3, its rebuild from synthesis holds 1,953 fewer hold
cells (7,027 against 8,980) and 66 fewer input delay cells (242 against 308), but 1,483 more setup repair buffers
(15,565 against 14,082) and 492 more tree cells (3,822 against 3,330), and its final layout reads 64.8% against
64.2%. Synthesis reads the new views too, so its netlist differs (81,083 cells against 81,136), and the flow's setup
margins were then still those that had been set against the kit's slower views, so these counts mix the views' effect
with the netlist's and the placement's; no build isolated the views alone at the same netlist.

Scan order by gated branch
--------------------------

``flow/scan_stitch.tcl`` still takes the receive registers first. Within each domain it now keeps the registers of
one gated branch together (those behind one clock gate, or the ungated ones of a clock), in bands 40 um high that
alternate their direction, and takes the branches one after another from the receive corner, each time the one whose
registers' centre lies nearest. The eight chains are then cut from that order, balanced within one flop, as before.
On the release's placement the stitching log counts 104 chain links between branches, against 6,063 for the order by
domain and location alone on the same placement. The scan shift hold cells of the final layout fell from 3,812 at
release 1.3 (2,223 at release 1.2) to 29.

Balanced gated branches
-----------------------

The rule is written in *Rosetown-TCAL specification*, Clock structure. In short: after the tree builder and the
sizing rounds, each distribution's target is its latest gate's mean register latency at the slow corner; every earlier
gate takes ``sg13g2_buf_4`` cells right behind its output until its registers' mean is within 0.04 ns of it; the
ungated registers' tree takes a chain of ``sg13g2_buf_2`` ahead of its root to the same target; the receive bus's
capture registers are brought to the target by ``sg13g2_buf_2`` cells ahead of their clock pins. The cells
behind the gates switch only while the gate is open. On the receive side the ungated chain is set so that the latest
of the capture registers' clock nets meets the target, and the earlier nets are brought up to it. The ``sg13g2_dlygate4sd3_1`` of release 1.3's ungated chain is
gone: a delay cell's delay on that path, which no gated register shares, bears the derates as a buffer's does, and its
slow edge made the root's input the slowest pin of the tree.

On build c below the core distribution's 79 gates read 22.908 to 23.921 ns before the balance and 23.881 to 23.984 ns
after it, with 468 buffers behind the gates; the receive distribution's 16 gates 23.946 to 24.092 ns, then 24.057 to
24.146 ns with 15 buffers. The core's ungated registers came from 22.533 to 23.911 ns through 13 buffers and the
receive side's through 2. All these cells together numbered 634 and took 0.0085 mm2. On the released build (g) the core's 79 gates read 22.908 to 23.739 ns before the balance and 23.699 to 23.803 ns
after it, with 360 buffers behind the gates, and the receive side's 16 gates 23.907 to 24.053 ns, then 24.014 to
24.115 ns with 19 buffers; the core's ungated chain took 11 buffers, and the receive side's none, since its latest
capture net already read 24.322 ns; the 51 capture registers then read 24.027 to 24.322 ns against the target of
24.053 ns, with 38 buffers. These 477 cells take 0.0068 mm2.

In build c the receive bus's capture registers were brought to their latest clock net instead of the target: their
nets spread 0.763 ns before and 0.095 ns after, with 124 buffers, but that latest net lay above the target, and sign-off
read two of the 51 capture registers 0.536 ns over the mean latency of ``rx_clk``'s registers (0.5 ns allowed, check
``clocks``, item port_skew, in mode func and bist at the slow corner), so its recorded sign-off failed and was stopped.
The list had also missed one capture register of the 51, behind an inverter pair that placement repair put after its
pad. Builds e and f set the chain by the latest capture net, bring the rest up to the target, and find the registers
through inverters.

Build c also missed the clock slew bar: with the fill, nine pins read over 150 ps at the slow corner, up to 180.6 ps, all
on inner nets of the tree builder's trees whose drivers had been set to size 4 and read under 100 ps on placement
estimates. Build e sized such nets up in the ECO rounds, on extracted wires, over 120 ps: 50 nets in the first round.
That moved the latencies of the registers behind them, the same round's setup repair then took 4,980 buffers, and the
second round's routes left one net of 0.50 pF behind an ``sg13g2_buf_1``, at -2.07 ns. Build f holds the inner nets to
70 ps on placement estimates when the cells are sized back up, keeps the leaves at 100 ps, where none had read over the
bar, and lets the ECO rounds size a clock cell only over 140 ps.

The tree builder, held to the 100 ps aim as at release 1.3, picked ``sg13g2_buf_16`` and ``sg13g2_buf_8`` for most of
its cells (1,041 and 1,452 at release 1.3). Each of its cells is now set to size 4 after it runs, and the sizing rounds
size up, one step a round, only the cells whose nets read over the aim. In build c, with every net held to 100 ps,
2,925 cells were set to size 4 and 1,075 steps taken back (836, 191, 41, 6 and 1 in five rounds), and the tree cells
took 0.0580 mm2 against 0.0989 mm2 at the tree stage of the same structure without the step (3,856 cells each), but
some inner nets then missed the clock slew bar (below). In the released build the inner nets are held to 70 ps and
the leaves to 100 ps: 2,068 steps were taken back, and the tree cells take 0.0712 mm2 (0.0926 mm2 at release 1.3).

Structures and settings
-----------------------

Every build below ran on one placement (views, scan order by branch), apart from the first row, which is release 1.3's
structure on release 1.3's inputs with the one set of views. The settings are settings of one structure, a common
latency by delay behind the gates; a second structure (gates assigned by data flow, or a tree built to one latency by
the tree builder itself) was not built.

.. list-table:: Builds
   :header-rows: 1

   * - Build
     - Tree stage: hold and input delay cells (functional, shift, SRAM, input), tree cells, setup
     - Global route: hold and input delay cells, setup, standard-cell area
     - Final
   * - release 1.3's structure, one set of views (``2ee759f``)
     - 3,055 (1,570, 594, 646, 242 and 3 scan enable); 3,822 tree cells, 0.0964 mm2; +0.241 ns
     - 4,967 (1,941, 1,890, 891, 242); +0.129 ns; 1.7812 mm2
     - 7,269 (3,063, 2,945, 1,016, 242); flow +0.06 ns, sign-off +0.064 ns; 64.8%
   * - a: balance, tree builder held to 100 ps as at release 1.3
     - 810 (53, 4, 443, 310); 3,856 tree cells, 0.0989 mm2, and 575 balance cells, 0.0077 mm2; +0.241 ns; 61.7% at
       this stage
     - stopped: the router gave up the trunk rule of a ``tap_tck`` hop (below); +0.198 ns; 1.7084 mm2 movable
     - not built
   * - b: balance, tree builder held to 150 ps, nets over 100 ps sized up or split after it
     - not counted; the splits did not converge (9 to 13 nets split in each of the last rounds), and the deepest split
       tree set the target, 684 buffers behind the gates
     - stopped by the same trunk rule; +0.208 ns; 1.7154 mm2 movable
     - not built
   * - c: a, then every tree cell set to size 4 and sized up where its net reads over 100 ps
     - 794 (79, 3, 398, 314); 3,856 tree cells, 0.0580 mm2, 634 balance cells, 0.0085 mm2; +0.247 ns; 59.9% at this
       stage
     - 1,461 (569, 14, 564, 314); -0.557 ns on two output bus register inputs; 1.7141 mm2
     - 2,308 (1,325, 29, 640, 314); flow +0.25 ns; 61.4%; sign-off: receive bus port register skew 0.536 ns over
       the mean (0.5 allowed), recorded run stopped; ``make clock_slew`` with the fill: 9 pins over 150 ps at the slow
       corner, up to 180.6 ps, all on the tree builder's inner nets set to size 4
   * - d: c, with routes reckoned round an SRAM's open end and crossings counted where one end point lies in its span
     - 872 (93, 24, 439, 316); 510 buffers behind the gates; -0.368 ns on the output bus
     - 2,313 (1,331, 59, 607, 316); -0.614 ns on the output bus
     - -0.608 ns on the output bus after both ECO rounds and 5,686 repair buffers; rejected
   * - e: c, with the receive capture registers brought to the target, and the ECO rounds sizing clock cells whose
       nets read over 120 ps on extracted wires
     - hold cells not counted; 252 input delay cells ahead of the scan enable's (308 in c); receive capture registers
       24.065 to 24.322 ns against 24.092 ns, with 45 buffers
     - +0.235 ns
     - the first ECO round sized 50 clock nets, then took 4,980 setup repair buffers (+2.3% of area); the second round's
       routes left a net of 0.50 pF on an ``sg13g2_buf_1``; flow -2.07 ns, 63.1%; rejected
   * - f: e, with the tree builder's inner nets held to 70 ps when its cells are sized back up, and the ECO rounds
       sizing clock cells only over 140 ps
     - as g
     - as g
     - the first ECO round, with 300 ps of setup in hand, took 4,696 buffers (+2.1% of area); the second, run for
       slack under 250 ps, left nets routed round a crowded place behind ``sg13g2_inv_1`` and ``sg13g2_buf_1`` cells
       (0.26 pF); flow -3.35 ns, 63.0%; rejected
   * - g: f, with the ECO rounds repairing setup with 100 ps in hand and run for a miss alone, as at release 1.3
       (release 1.4)
     - 742 (62, 3, 434, 243); 3,856 tree cells, 0.0712 mm2 (2,925 set to size 4, 2,068 steps taken back, 2 nets split,
       35 gate outputs buffered), 477 balance cells, 0.0068 mm2; +0.239 ns; 60.7% at this stage
     - 1,249 (392, 14, 600, 243); +0.203 ns; 1.7042 mm2
     - 1,765 (829, 25, 668, 243); the first ECO round met -0.546 ns on the routed layout and took 3,443 buffers to
       +0.226 ns, the second did not run (+0.202 ns); flow +0.20 ns, 62.4%

Two stops need a word. In builds a and b the incremental global route after repair gave up the non-default rule of
one ``tap_tck`` hop net (GRT-0273), which the flow refuses. The TAP's registers lie above the right column's SRAM at
about (2200, 960) um, the hop below it, and the router took the net through the channel between that SRAM's east end
and the core edge, which the east pads' routes crowd. A length limit that no trunk reaches (``set_net_routing
-max_length 3000``), which asks the router to route the trunks first and give way last, did not keep the rule in build
a. Build c kept it with the same setting; its tree cells are smaller, the first route's overflow fell a little (10,903 against 11,122 on the congestion report's total), and its final route left no gcell edge over its tracks, where build a left 77. Nothing shows that the setting made the difference. Build f met the same message on the same net again. Through all of these builds the stage's own check found every
trunk net still carrying its rule, so the message names a net whose rule the router set aside for its guides alone. The
flow now prints such nets in the log and goes on; the rule on the net is checked in the stage, as before, and the width
of the routed trunks, which the design review (R12) asks for, by the own check ``trunk_width`` on the final layout.
Setting d was meant to lead the hop round the SRAM's west end instead. Its wider crossing test counted many nets behind the
gates as crossing SRAMs that their routes pass outside of, so those nets got repeaters; the output bus's frame gate
took six, its registers came 1.6 ns after the ``tx_clk`` divider register, and the output bus missed setup by 0.6 ns.
The rule was taken back.

Release 1.4's figures
---------------------

The recorded sign-off (``make signoff SIGNOFF_ARGS="--record -j 7"`` on the build of ``5fa1edb``, ``runs/signoff.csv``
committed at ``5107a3a``) ended in SIGNOFF PASS with 29 checks. A clean clone of ``5fa1edb``, built at 7 threads
beside it, gave the same databases and final DEF; its stream differs from the recorded build's in 396 header date
records of 21,308,246. ``make clock_slew``, ``make fill_timing``, ``make handoff``, ``make front_end_hash``, ``make
capture_report``, ``make power_reports`` and ``make timing_sims`` ran on the clone's build and passed. Its
``make signoff SIGNOFF_ARGS=--release``, on the clone brought to ``5107a3a``, ended in SIGNOFF PASS with 30 checks
(lock and record included; frozen, rebuilt, levels and faults not applicable), every recorded figure within the
record's bar; every own check of that run passed but ``trunk_width`` (the same 4 segments), ``floorplan`` with
``floorplan.utilization`` at 62.4% included.

.. list-table:: Release 1.4 against releases 1.2 and 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Run
   * - setup at the slow corner, without and with the fill
     - +0.250 / +0.240 ns
     - +0.132 / +0.061 ns
     - +0.202 / +0.159 ns
     - sign-off, slack; ``make fill_timing``
   * - hold, worst
     - +0.069 ns
     - +0.075 ns
     - +0.076 ns
     - sign-off, slack
   * - port register skew at the slow corner, receive and output bus
     - 0.203 / 0.021 ns
     - 0.480 / 0.196 ns
     - 0.234 / 0.045 ns
     - sign-off, clocks
   * - hold and input delay cells: functional, shift, SRAM, scan enable, input delay (functional and scan enable)
     - 2,214, 2,223, 876, 6, 189 + 3 = 5,511
     - 4,051, 3,812, 1,110, 7, 304 + 4 = 9,288
     - 829, 25, 668, 0, 238 + 5 = 1,765
     - ``make handoff``, hold_classes.rpt
   * - tree builder's cells
     - 2,626 cells, 0.053 mm2
     - 3,330 cells, 0.093 mm2
     - 3,856 cells, 0.071 mm2, and 477 balance cells, 0.007 mm2
     - cell-area count by name on the final database
   * - setup repair cells (named by the repair)
     - 14,499 cells, 0.109 mm2
     - 14,082 cells, 0.103 mm2
     - 17,891 cells, 0.141 mm2
     - the same count
   * - utilization of the final layout
     - 61.3%
     - 64.2%
     - 62.4%
     - flow report; own check ``floorplan.utilization``
   * - worst clock pin at the slow corner with the fill, tree pins
     - 234.8 ps
     - 144.8 ps
     - 139.3 ps
     - ``make clock_slew``
   * - register clock pin slew at the typical corner
     - 65.0 ps
     - 60.6 ps
     - 74.6 ps
     - sign-off, clocks
   * - idle share of the standard-cell power
     - 14.45%
     - 11.31%
     - 10.98% (3.442 of 31.362 mW)
     - ``make power_reports``
   * - static drop at 1.25 times the peak, report; sign-off's drop
     - 0.275%; not quoted here
     - 0.270%; 0.191%
     - 0.280%; 0.199%
     - ``make power_reports``; sign-off, ir
   * - power at the peak workload
     - not quoted here
     - 43.4 mW
     - 42.7 mW
     - sign-off, power

Classes and figures that are worse than an earlier release's, and why:

- Input delay cells, 238 against 189 at release 1.2: the receive capture registers now sit at the common latency of
  the receive distribution, later than at release 1.2, and the input bus's 1.0 ns minimum delay needs more delay
  behind each pad to meet hold at the registers.
- Register clock pin slew at the typical corner, 74.6 ps against 60.6 ps: the tree builder's leaf cells are now set to
  size 4 and sized up only where their nets read over 100 ps on placement estimates.
- Receive port register skew, 0.234 ns against release 1.2's 0.203 ns: the latest capture net already lay 0.27 ns
  above the receive target on placement estimates before any delay was added, and cells can only delay the others up
  to it. Missed, listed.
- Setup, +0.202 ns against release 1.2's +0.250 ns, and utilization, 62.4% against 62% planned: the routed layout read
  -0.546 ns before the first ECO round, whose repair took 3,443 buffers; with 300 ps of setup in hand the same round
  took 4,696 (63.0%), and running a second round for slack under 250 ps broke the layout in two builds. The worst path
  runs from the sorter's ``list_valid`` register across its ``running`` registers. Missed, listed.
- Static drop in the report, 0.280% against 0.270%, and the current density on sign-off's currents, 43.9% against
  41.5%: within their bars; not traced.

Own checks of the recorded ``make signoff``: ``trunk_width`` failed, with 4 segments of the ``core_clk`` trunk net
``core_clock31685`` on Metal5 near (1483, 861) um at the default width, where the detailed router reported 71.2 um of
wire on 5 nets that could not keep the rule away from pins and wrote it as taper. ``floorplan`` could not run there,
since that build's folder held the placed design as a database alone (it was copied from an experiment's folder); the
clean clone's build has it. ``current_density`` (43.9%), ``tm2_spacing``, ``spares`` and ``spares.committed``
passed, and so did the simulation checks (reset, scan shift, BIST, idle power at 10.98%), ``fill_timing`` and
``clock_slew``.

Not run or not checked
----------------------

No second structure was built (gates assigned by data flow, or one latency reached by the tree builder's own
balancing), so the bar on setup rests on one structure and its settings. The views' effect on the repair cell counts was
not isolated from the new netlist's. The idle and workload power of the balance cells were not estimated apart. The
latencies above are placement estimates at the slow corner, the arrival values of the flow's session, not sign-off's
clock latency figures. Crosstalk was not analysed, and the fill is extracted as grounded metal, as before.
