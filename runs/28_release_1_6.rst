Release 1.6: a lane read lost behind a write header, clock slew and timing with the fill
========================================================================================

Release 1.6 is a new layout of the RTL with one fault mended at the configuration bus and a flow that meets the two
own checks that release 1.5 missed, ``fill_timing`` and ``clock_slew``. This record gives the cause of each, the
trials that set the flow, and the figures of the layout.

Every build here ran at 7 threads.

A read lost behind a write header
---------------------------------

Release 1.5 reads packet words from the FIFO at one a cycle. A lane read loads ``config_select`` and the address in
the cycle after its header and strobes ``config_read`` in the cycle after that, and a lane takes the read only as
``config_read & config_select``. A write header that reached ``cfg_decoder`` in the cycle after a read header reloaded
the select before the strobe, so no lane took the read, ``read_waiting`` never cleared and ``packet_busy`` held off
every later swap. At the fast ``rx_clk`` limit the two headers meet one core cycle apart at about one phase in 25.

``slice_ctrl`` now holds a header at the FIFO head for one cycle while the decoder starts a lane read
(``bus_read``), so the read's strobe meets the select, address and wake that it loaded. No other word can reload a
bus register that an earlier access still needs (*Rosetown-TCAL specification*, Configuration, spy and readback).
The wait comes once for each read that starts, and a further read starts only after its readback frame, so the
packet word rate and the FIFO bound stand.

The ``back_to_back`` testbench run now sends four sweeps of 51 read and write header pairs at the fast limit
(12.649 ns), the phase of each pair against ``core_clk`` stepped by 1/51 of a period so that each sweep takes every
phase once and two pairs of each have their headers one core cycle apart. The writes go to another lane, to a chip
register, to every lane and to the read's own lane. Every read must be answered within 200 cycles with the value
before the write, and two slices after each sweep must keep the latency bound. ``make lane_runs`` on the release 1.5
RTL (``cfg_decoder``, ``slice_ctrl`` and ``rosetown_core`` of ``591c490``) failed at every lane count from 4 to 12 in the
first sweep, for example at 8 lanes:

.. code-block:: text

   BENCH FAIL no readback frame 216 cycles after a read followed by a write to lane 2 (read of lane 7 address 05b, pair 41) (rx_clk 12.649 ns)

Reordered scratch copies of the run showed the chip register sweep failing the same way on that RTL, while writes to
every lane and to the read's own lane pass there, since the read's own lane is awake and selected by either. On the
new RTL ``make lane_runs`` passes at 4 to 12 lanes (worst list latency 33 of 41 cycles at 4 lanes, 24 of 32 at 12;
worst readback 40 cycles after its read). How many pairs met one cycle apart was counted at the pins by the bench
and, in a probe bound to the decoder outside the committed bench, at the decoder: two in each sweep on the old RTL,
and none at the decoder on the new RTL, where the two meet at the FIFO head instead.

Clock slew with the fill
------------------------

Release 1.5 read 185.8 ps at ``test_clock_ungated35527/A`` and 163.0 ps at ``clkbuf_4_0_0__000768_/A`` at the slow
corner with the fill. The first is behind a ``tap_tck`` distribution hop. The distribution placed its hops at even
shares of the straight line from the feed cell at (1241, 342) um to the ungated root at (1897, 943) um, and that line
runs through the list SRAM (1475 to 2260 um by 737 to 856 um). The second hop landed at (1684, 712) um, below the SRAM,
with its load above it, so its net went round the SRAM's west end, 933 um between cells 445 um apart, in short steps
between Metal4 and Metal5 beside the SRAM. The second is a tree builder's net of 669 um round the west end of lane 5's
SRAM, behind an ``sg13g2_inv_16`` that has no larger size.

A trial took release 1.5's last ECO database through the new fill round (below), with repeaters at the halfway point
of each net's own route, timed on release 1.5's fill extraction, and read the result on its own stream and fill:

.. code-block:: text

   net                       route     before     change                                after
   clknet_3_0_0__000768_     668 um    163.1 ps   sg13g2_buf_16 halfway along the route  74.4 ps (repeater input 70.5 ps)
   test_clock_hop32404       933 um    185.9 ps   driver sg13g2_buf_8 to sg13g2_buf_16   162.3 ps
   test_clock_hop32399       1,109 um  149.4 ps   sg13g2_buf_16 halfway along the route  337.0 ps behind the repeater

A larger driver hardly moves the far end of such a net, whose wire sets the slew (1,149 ohm over 960 um). The repeater
on ``test_clock_hop32399``, the hop before it, landed below the list SRAM's east end, and its new net ran up the
channel beside the SRAM in steps of a few micrometres between Metal4 and Metal5, 2,918 ohm for 947 um of wire. The
timing of the round estimated the changed nets from their global routes and saw none of this. The flow now takes the
cause away at the tree stage and repairs what remains after routing:

- The distribution places its hops along an L-shaped route that keeps clear of the SRAMs, or round an SRAM's nearer
  end where both L shapes cross it (``flow/clock_distribution.tcl``). ``tap_tck`` now rises at the feed cell's x and
  turns east above the list SRAM, with two hops from the feed instead of four.
- Each ECO round reads every clock net on extracted wires. A net over 140 ps (145 ps in the last round) whose route is
  shorter than 400 um has its driver sized up; a longer one gets an ``sg13g2_buf_16`` halfway along its own route to
  its slowest pin, which takes the pins beyond that point (``flow/clock_repeaters.tcl``). The ECO stage's sizing now
  includes the distribution's cells.

On the release layout no clock net read over the aim in any round, so neither sizing nor a repeater ran, and the
router kept the trunk rule on every trunk net (release 1.5's flow printed one ``tap_tck`` hop whose rule the global
router set aside in the channel at the list SRAM's east end).

Timing with the fill
--------------------

The ECO rounds time without the fill, which took 0.098 ns of setup from release 1.5's layout. A third ECO round now
reads the extraction of a draft stream of the second round, with its metal fill as grounded metal, and repairs setup to
+0.08 ns with the repair held to a few cells at a time, then hold, and routes the touched nets again
(``flow/fill_eco.tcl``). On release 1.5's database the round sized 28 cells, and its own stream read +0.074 ns with
the fill (+0.017 ns before). On the release layout the draft read +0.052 ns with the fill and the round sized 4 cells.

The release layout
------------------

The recorded sign-off (``make signoff SIGNOFF_ARGS="--record -j 7"`` on the build of ``42842f0``,
``runs/signoff.csv`` committed at ``fdf32d6``) ended in SIGNOFF PASS with 29 checks (frozen, rebuilt, levels, faults
and record not applicable), and every own check of that run passed: floorplan (utilization 61.3%), trunk width (759
segments on 40 trunk nets, 0 narrower), current density (38.0%), TopMetal2 spacing, spares and spares.committed,
reset, scan shift, BIST, idle power (11.21%), ``fill_timing`` and ``clock_slew``. ``make handoff`` (1,293 model figures
within the bar), ``make capture_report``, ``make power_reports`` and ``make timing_sims`` ran on the same build and
passed. ``make front_end_hash`` gives 8f28a271da6a4f222ec023106b7edf33bc19a1919b9224443bc39b3c26b0762c for the stream's
front-end layers. A clean clone of ``fdf32d6``, built at 7 threads beside the recorded build, gave the same databases
and final DEF, and its release run (``make signoff SIGNOFF_ARGS="--release -j 7"``) ended in SIGNOFF PASS with 30
checks, the record included, with every own check passing and the same figures.

.. code-block:: text

   SIGNOFF PASS rosetown: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fill timing PASS: 0 figures over their bars, 0 inputs or figures not read
   clock slew PASS: bar 150 ps at the slow corner from the clock pads' feed buffers on, each pad's own net within its table figure and 10 ps; 0 pins and pad nets over listed, 0 inputs or figures not read

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Run
   * - setup at the slow corner, without and with the fill
     - +0.115 / +0.017 ns
     - +0.212 / +0.103 ns
     - sign-off, slack; ``make fill_timing``
   * - hold, worst (fast corner)
     - +0.051 ns
     - +0.051 ns
     - sign-off, slack
   * - port register skew at the slow corner, receive and output bus
     - 0.321 / 0.093 ns
     - 0.332 / 0.035 ns
     - sign-off, clocks
   * - hold and input delay cells: functional, shift, SRAM, input delay (functional and scan enable)
     - 31, 9, 577, 269 + 5 = 891
     - 53, 6, 460, 292 + 5 = 816
     - ``make handoff``, hold_classes.rpt
   * - tree builder's cells, balance cells
     - 4,104 cells, 0.076 mm2; 459, 0.007 mm2
     - 3,822 cells, 0.070 mm2; 356, 0.005 mm2
     - cell-area count by name on the final database
   * - setup repair cells (named by the repair)
     - 14,766 cells, 0.108 mm2
     - 14,071 cells, 0.106 mm2
     - the same count
   * - placed cells, utilization of the final layout
     - 103,748, 61.4%
     - 102,651, 61.3%
     - sign-off, placement; own check ``floorplan.utilization``
   * - register clock pin slew at the typical corner
     - 71.5 ps
     - 71.7 ps
     - sign-off, clocks
   * - worst clock pin at the slow corner with the fill
     - 185.8 ps (a hop cell's input)
     - 139.9 ps (``clkbuf_5_1_0__000768_/A``)
     - ``make clock_slew``
   * - idle share of the standard-cell power
     - 11.48% (3.618 of 31.517 mW)
     - 11.21% (3.413 of 30.457 mW)
     - ``make power_reports``; own check ``idle_power``
   * - static drop at 1.25 times the peak, report; sign-off's drop
     - 0.272%; 0.185%
     - 0.266%; 0.188%
     - ``make power_reports``; sign-off, ir
   * - power at the peak workload
     - 41.1 mW
     - 40.2 mW
     - sign-off, power

The routed layout read -0.309 ns at the slow corner on a BIST collar's failure register; the first ECO round sized 6
cells and added 18 hold buffers, the second round found nothing to repair (+0.178 ns on the first round's extraction),
and the third read +0.052 ns with the draft's fill and sized 4 cells.

Figures worse than release 1.5's, and why:

- Receive port register skew, 0.332 ns against 0.321 ns (0.5 ns allowed). At the tree stage the capture registers'
  clock nets spread 0.846 ns, with the latest 0.725 ns above the receive target (0.504 ns at release 1.5), and the
  step that balances them can only delay the others; it added 3 buffers (31 at release 1.5). The latest register is
  ``capture_data[44]``.
- Register clock pin slew at the typical corner, 71.7 ps against 71.5 ps (150 ps allowed), at the clock pin of
  ``g_lane[4].window_towers[6]`` behind a tree builder's leaf net. Not traced further.
- Sign-off's static drop, 0.188% (2.25 mV) against 0.185% (2.22 mV), and the power report's current density at 1.25
  times the peak, 25.7% against 19.8% of half the LEF limit, at a ``VSS`` Metal1 rail at (1440.5, 861.8) um beside the
  list SRAM's west end; sign-off's currents give 38.0% against 39.4%. Not traced further.
- The timing models' reading of the reset bound at ``rst_n`` lies up to 2.41 ns above the flat bound, against
  2.28 ns. The model's arc includes the clock latency inside the die that the flat bound ignores, and both rose (flat
  slack at the slow corner 4.635 ns against 4.215 ns); the flat figure stands, as the integration notes say.

Not run for this release: the design review's other runs and a second seed of the testbench.
