Hold cells by mode and class of path
====================================

The release 1.1 layout carries 7,858 hold buffers and 205 input delay cells, against 6,337 and 216 in the release 1.0
layout. *Scan capture timed in mode shift* left open which mode's paths the 1,521 new hold buffers serve. Both layouts were
traced from the database of their last ECO round (``6_eco``) with sign-off's extraction of that round, scaled to the
slow and fast corners as the flow does. An own script timed every hold endpoint in the six scenes, bypassed every
hold buffer and input delay cell, and timed the endpoints again. With the cells in place the worst hold slack read
+0.065 ns, the same as the repair's last figure. A cell is taken as needed by a mode when an endpoint in its fan-out
cone falls below the 0.05 ns repair margin without any of the cells, in that mode at either corner. The SRAM clock pins
keep their extra 0.05 ns of hold uncertainty, as in the flow. Release 1.0 was timed with its own constraints, in which
``shift`` holds ``scan_en`` at 1.

Cause
-----

Timing the capture cycle added no hold check on a data or scan data pin. The scan flop's hold checks on D and SCD carry
no condition in the cell library, so the case value on ``scan_en`` never removed them, and mode ``shift`` of release
1.0 already checked hold on 12,483 D pins and 13,192 SCD pins. Leaving ``scan_en`` free added the 13,033 scan enable
pins alone. The capture paths between ``core_clk`` registers see the same clock latencies in ``shift`` as in ``func``,
so their hold slack is the same in both modes (``compute_word[1281]``, -0.039 ns at the fast corner in both, without
hold cells). No cell is needed by ``func`` or ``bist`` alone, since ``shift`` times the same paths.

.. list-table:: Hold and input delay cells by class of their worst path, margin 0.05 ns
   :header-rows: 1

   * - Class
     - 1.0 shift alone
     - 1.0 both
     - 1.0 neither
     - 1.1 shift alone
     - 1.1 both
     - 1.1 neither
   * - scan shift (Q to SCD)
     - 159
     - 301
     - 3,408
     - 111
     - 2,018
     - 2,311
   * - scan enable
     - 0
     - 0
     - 0
     - 6
     - 0
     - 0
   * - functional capture
     - 0
     - 69
     - 1,522
     - 0
     - 1,675
     - 742
   * - crossings in ``func``
     - 0
     - 0
     - 77
     - 0
     - 0
     - 14
   * - SRAM read data
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SRAM inputs
     - 0
     - 576
     - 174
     - 0
     - 653
     - 269
   * - input ports
     - 98
     - 169
     - 0
     - 136
     - 128
     - 0
   * - total
     - 257
     - 1,115
     - 5,181
     - 253
     - 4,474
     - 3,336

"Both" means that ``func`` or ``bist`` needs the cell as well as ``shift``, and "neither" that its endpoints meet the
margin in every mode without any hold cell. The four input delay cells on ``scan_en`` serve 13,287 pins and count
under scan enable. Weighting each chain of cells by the part of its delay that the margin needs gives 151 cells of
delay for ``shift`` alone at release 1.0 and 167 at release 1.1, against 324 and 1,151 that both need.

The cells that ``shift`` alone needs are therefore about as many in both layouts (257 and 253). The rise lies in cells
that the functional modes need as much, most of them at the tower grid, whose compute bank copies each fill word
straight from its register. Without hold cells 787 of the 1,536 compute word D pins fall below the margin at the fast
corner in release 1.1, against 10 in release 1.0. The fill to compute skew at these pins grew from -0.149 ns to
-0.180 ns on average, and at release 1.0 1,135 of the same pins already sat between 0.05 and 0.1 ns.

.. list-table:: Endpoints below 0.05 ns without hold cells, fast corner
   :header-rows: 1

   * - Class
     - 1.0 ``func``, ``bist``
     - 1.0 ``shift``
     - 1.1 ``func``, ``bist``
     - 1.1 ``shift``
   * - functional capture
     - 59
     - 59
     - 929
     - 929
   * - scan shift
     - 173
     - 230
     - 856
     - 902
   * - SRAM inputs
     - 739
     - 739
     - 701
     - 701
   * - input ports
     - 8
     - 67
     - 8
     - 67
   * - scan enable
     - 0
     - not timed
     - 0
     - 8,121

The shift-only cells serve three kinds of path. Their worst paths, without hold cells, at the release 1.1 layout:

.. list-table:: Clock latency at launch and capture (ns)
   :header-rows: 1

   * - Path
     - Scene
     - Launch
     - Capture
     - Slack
   * - ``rx_data[18]`` to ``capture_data[18]`` D
     - ``func`` fast, slow
     - 1.0 input delay
     - 0.770, 1.799
     - +0.412, -0.286
   * - same
     - ``shift`` fast, slow
     - 0.0 input delay
     - 1.226, 2.778
     - -1.044, -2.265
   * - ``g_entry[9].stored[1]`` to ``play_index_b[3]`` SCD
     - ``shift`` fast
     - 0.989
     - 1.352
     - -0.079
   * - ``product_sum[13]`` to ``g_entry[6].stored[15]`` SCD
     - ``shift`` fast
     - 0.981
     - 1.229
     - +0.020
   * - ``scan_en`` to ``read_register[27]`` SCE
     - ``shift`` fast, slow
     - 0.0 input delay
     - 1.373, 3.108
     - -0.910, -1.849

Times include the 5% derates, early at launch and late at capture. The input bus is captured on ``rx_clk`` in
``func``, where the test clock mux's output is reached at 0.33 ns (fast) and 0.84 ns (slow). In ``shift`` the same
registers take ``core_clk`` through the trunk and the mux, whose output is then reached at 0.79 ns and 1.82 ns, and
the pins' minimum input delay is 0 instead of 1.0 ns. That costs 1.46 ns of hold at the fast corner and 1.98 ns at
the slow one. The scan shift paths are those between a receive register and its chain neighbour on
``core_clk``, which ``func`` times as crossings with no hold check. The chains cross between the two domains 267
times, and 46 of these fall below the margin at release 1.1 (57 at release 1.0). In ``shift`` the receive tree is
neither early nor late as a whole. Its mean latency is 1.210 ns against 1.186 ns for the ``core_clk`` registers at the
fast corner, and 2.755 ns against 2.769 ns at the slow one. The misses come from local skew of up to 0.36 ns between
particular branches, in both directions (40 from ``core_clk`` to the receive side and 6 back at release 1.1, 57 from
the receive side at release 1.0). The shift clock's uncertainty equals the functional one (0.05 ns), and no crossing
path needs a cell at the margin. The TAP stays on ``tap_tck`` in every mode.

Hold repair also pads more than the final layout needs. The cells were added in four rounds, and 3,188 of the 6,950
that the routed rounds added serve endpoints that meet the margin without any hold cell at the final extraction.

.. list-table:: Cells by the round that added them, release 1.1
   :header-rows: 1

   * - Round
     - Shift alone
     - Both
     - Neither
   * - clock tree
     - 124
     - 841
     - 148
   * - global route
     - 53
     - 1,399
     - 978
   * - first ECO
     - 61
     - 1,533
     - 743
   * - second ECO
     - 15
     - 701
     - 1,467

The second ECO round started from a worst hold slack of +0.012 ns with one endpoint below zero and still put in 2,183
buffers, because hold repair works to the margin on every round and on that round's parasitics. The tower grid holds
3,897 of the release 1.1 cells and 3,284 of the release 1.0 ones, 1,525 and 3,228 of them on endpoints that need none.

Fixes
-----

One cause could be fixed more cheaply than with delay cells, and the fix is in the release 1.2 layout. A second fell away with a tree that was later relaxed.

* The scan order now puts the receive registers first (``flow/scan_stitch.tcl``). The registers that ``rx_clk`` reaches through buffers, clock gates and the test clock mux (882 of 13,192) are stitched ahead of the ``core_clk`` ones, each group in the same banded order by location as before, so that each chain crosses between the two trees once, after its head. The links between the domains fell from 267 to 8, none below the margin without cells (worst +0.193 ns), and the hold cells on their scan data paths from 308 to 0.
* In the first complete build of release 1.2, whose tree held every clock pin to 150 ps at the slow corner, the compute bank no longer lagged the fill registers: without hold cells 96 of the 1,536 compute word D pins fell below the margin, against 787 at release 1.1, and the functional capture cells fell from 2,417 to 1,596. That tree cost too much idle power, and the release tree was not traced by class.

The other classes could not be made cheaper. The input delay cells serve the input bus, whose registers take ``core_clk`` through the test clock mux in ``shift`` and ``rx_clk`` in ``func``. A minimum input delay for the bus in ``shift`` would remove about 176 of them (tree-stage trial), but the specification's budget for every pin in ``shift`` is 0 ns to 16 ns after the ``core_clk`` edge at the pins, so a 0 ns minimum stands and so do the cells. A buffer ahead of the test clock mux can't replace them, because the same registers then lag in ``func``. The scan enable cells are inherent to a free ``scan_en``, and four delay cells behind its pad already serve 13,287 pins. Moving the compute gate one tree level nearer the root saved 39 cells at the tree stage of release 1.1 but moved the miss onto the scan paths that the compute registers launch, and was not taken.

The repair margin stays at 0.05 ns in every round. Most cells added by the routed rounds serve endpoints that meet the margin without any hold cell at the final extraction (3,893 of 4,494 at release 1.2), because each round repairs on its own parasitics before the reroute. The margin is kept, since a later fix in the metal layers reroutes nets and takes some of it.

Results
-------

The first complete build of release 1.2 (spare cells, the new tree and the new scan order) was traced the same way, from its last ECO database and its extraction, with the spare cells left out (no spare lies in any cone). The release layout was rebuilt from the tree stage on with a tree held within the idle budget (run record Clock tree slew at the slow corner) and was not traced by class. It holds 5,319 hold buffers and 192 input delay cells, 5,511 in all.

.. list-table:: Hold and input delay cells, margin 0.05 ns
   :header-rows: 1

   * - Class
     - 1.1 shift alone
     - 1.1 both
     - 1.1 neither
     - 1.2 shift alone
     - 1.2 both
     - 1.2 neither
   * - scan shift (Q to SCD)
     - 111
     - 2,018
     - 2,311
     - 0
     - 423
     - 2,520
   * - scan enable
     - 6
     - 0
     - 0
     - 5
     - 0
     - 0
   * - functional capture
     - 0
     - 1,675
     - 742
     - 0
     - 101
     - 1,495
   * - crossings in ``func``
     - 0
     - 0
     - 14
     - 0
     - 0
     - 1
   * - SRAM inputs
     - 0
     - 653
     - 269
     - 0
     - 852
     - 180
   * - input ports
     - 136
     - 128
     - 0
     - 85
     - 162
     - 0
   * - total
     - 253
     - 4,474
     - 3,336
     - 90
     - 1,538
     - 4,196

That build holds 5,616 hold buffers and 208 input delay cells, 5,824 in all against 8,063 at release 1.1. The second ECO round started at +0.097 ns of setup and +0.066 ns of hold and added no cell (2,183 at release 1.1). The saving comes from the scan order and the tree together, and the two were not built apart.

.. list-table:: Cells by the round that added them, release 1.2
   :header-rows: 1

   * - Round
     - Shift alone
     - Both
     - Neither
   * - placement
     - 0
     - 15
     - 2
   * - clock tree
     - 79
     - 933
     - 301
   * - global route
     - 4
     - 300
     - 1,952
   * - first ECO
     - 7
     - 290
     - 1,941
   * - second ECO
     - 0
     - 0
     - 0

Not checked
-----------

A cell's cone was traced through combinational cells to register, macro and port pins. The cells were bypassed all at once, so a chain is judged by its endpoints, and the weighted figures split a chain by its delay. Nets that the bypass joined were timed on estimated wires where the extraction lacked them (77 nets at both releases). Only cells named as hold or input delay cells were counted, so 24 rebuffer and 2 slew cells of release 1.2 are left out. Why a routed round's parasitics put endpoints below the margin that the final extraction puts above it was not traced. The tree-stage trials of the input delay and the compute gate stopped before routing.
The trace was a one-off analysis, and its scripts are not kept in the repository.
