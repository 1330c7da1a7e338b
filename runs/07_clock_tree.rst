Clock tree for idle power
=========================

The first complete layout (final layout of 68437e3) spent 11.3 of its 13.7 mW of idle standard-cell power in the
clock group. Part of that was the measurement (see the idle power record), but the tree itself was the larger part:
the tree builder had balanced every clock gate's branch against the deepest one by delay chains ahead of the gates,
and those chains run whatever the gates do.


Cause
-----

A census of the clock network of the old ECO database (own script, tracing from the core_clk pad through buffers,
inverters and the test clock mux to the gates and registers) gave:
::

      clock gates                       89, reached at depths 15 to 27
      sinks                             386 ungated, 12,832 behind gates
      cells ahead of the gates          759 (541 sg13g2_buf_8, 153 sg13g2_buf_16), 56 mm of wire
      cells behind the gates            4,567, 561 mm of wire
      latency                           3.54 to 3.69 ns (CTS-0901), depth up to 33

Directly after the tree was built there were 449 cells ahead of the gates, 160 of them buf_8 or buf_16. Setup repair
after the tree took that to 759, since it was free to resize and buffer clock nets for skew. The tree builder's
distance between buffers of 150 um set the depth: at that spacing a path from the south-centre clock pad to the far
corners takes some twenty cells, and every shallower branch was padded to match.


Trials at the tree stage
------------------------

Each trial builds the tree on the same placement (3_3_place of this floorplan) with 4 threads, then counts the cells
ahead of the gates with the same census. Slacks are the tree stage's own, on placement estimates, before any repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree cells
     - Latency (ns)
     - Ahead of the gates
     - Setup WNS (ns)
   * - as before: 150 um between buffers
     - 5,709
     - 3.54 to 3.69
     - 449
     - -0.25
   * - gates moved to a cluster at the die centre
     - 5,911
     - 4.09 to 4.38
     - 807
     - -0.21
   * - -no_insertion_delay
     - 5,903
     - 2.31 to 5.38
     - 347
     - -0.44
   * - 300 um between buffers
     - 3,711
     - 3.00 to 3.19
     - 415
     - -0.19
   * - 500 um
     - 3,149
     - 2.71 to 2.88
     - 261
     - -0.16
   * - 800 um
     - 2,989
     - 2.25 to 2.50
     - 194
     - -0.05

Moving the gates to the root made it worse: their branches then span the die, and the ungated registers were padded
to match them. Ignoring the branches' insertion delay left 3 ns of skew. Longer hops between tree cells cut the depth
everywhere, and the largest register clock slew stayed at 112 ps at the slow corner.


Fix
---

flow/cts.tcl builds the tree with 800 um between buffers, and after the SRAM capture skew holds every net and cell
of the clock networks (clock_network in flow/clock_trunks.tcl, gated branches included) as dont_touch, so that timing
repair neither resizes nor buffers them. A first attempt stopped its trace at the clock gates, which the database
counts as sequential, and held only 204 cells; the trace now passes through the gates (2,763 nets, 2,760 cells).
