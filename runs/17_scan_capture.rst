Scan capture timed in mode shift
================================

Release 1.0 timed the scan shift alone. ``constraints/shift.sdc`` held ``scan_en`` at 1 by case analysis, and the
functional modes hold ``test_mode`` at 0, so the capture cycle (``test_mode`` 1, ``scan_en`` 0, 25 MHz) had no setup
or hold check anywhere. The ``shift`` mode now leaves ``scan_en`` free as an input with the mode's pin budget (16 ns
late, 0 ns early against ``core_clk``). With the case value gone, the timer takes both legs of every scan mux, so the
one mode times the shift, the capture paths between scanned flops, SRAM reads and clock gates, and the scan enable tree.
``test_mode`` and ``rst_n`` stay held at 1.

``make capture_report`` (``flow/capture_report.tcl``) times the final layout in ``shift`` at one corner a session with
sign-off's extraction, and sorts every endpoint's worst path by class: the scan enable tree (from ``scan_en``), the
shift (ends on a scan data pin), SRAM reads (from an SRAM), crossings (between registers that ``func`` puts on
different clocks, now on one clock through the test clock mux), the remaining capture paths, and the ports.

Cause
-----

Run on the release 1.0 layout with the new constraints, every class met hold except the scan enable tree: 2,415 pins
at the fast corner, worst -0.860 ns, and 1,724 at the slow corner, worst -1.866 ns. ``scan_en`` reached the scan
enable pins 0.39 ns after the pin edge at the fast corner (pad and two inverters), while ``core_clk`` reached the same
flops 1.32 ns after it, through the pad, the ungated trunk, a clock gate and its branch. The fault is in one net, the
pad's output, ahead of every branch of the tree.

Fix
---

The flow's input hold step behind the clock tree (``flow/cts.tcl``) already puts delay cells behind an input pad until
the paths through it meet hold with 0.1 ns in every mode and corner. It had never acted on ``scan_en``, whose paths the
case value hid. With the new constraints it put four ``sg13g2_dlygate4sd3_1`` behind the ``scan_en`` pad, and hold
repair and the two ECO rounds did the rest as for every other pin. Because the constraints are an input of every timing
stage, the layout was rebuilt from global placement on, with the commit that changed them (d582584).

Results
-------

Worst slack by class in ``shift`` with sign-off's extraction, from ``make capture_report``: before, the release 1.0
layout with the new constraints; after, the rebuilt layout. Hold includes the 0.05 ns uncertainty.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Hold fast, before
     - Hold fast, after
     - Hold slow, before
     - Hold slow, after
     - Setup slow, after
   * - scan enable
     - 13,287
     - -0.860 (2,415 pins)
     - +0.188
     - -1.866 (1,724 pins)
     - +0.765
     - +16.004
   * - shift
     - 13,184
     - +0.100
     - +0.065
     - +0.288
     - +0.250
     - +35.034
   * - SRAM read
     - 704
     - +1.654
     - +1.696
     - +4.697
     - +4.719
     - +33.660
   * - crossings
     - 1,754
     - +0.144
     - +0.135
     - +0.412
     - +0.342
     - +4.694
   * - other capture
     - 12,468
     - +0.075
     - +0.074
     - +0.251
     - +0.247
     - +33.597
   * - input ports
     - 60
     - +0.263
     - +0.180
     - +0.786
     - +0.767
     - +4.065
   * - output ports
     - 16
     - +2.263
     - +2.271
     - +6.028
     - +5.935
     - +3.612

The crossings' setup figure is the 6.451 ns bound between ``tap_tck`` and ``core_clk``, which the mode keeps.
Sign-off's timing of the rebuilt layout (``signoff run --only slack,electrical,clocks,crossings,parasitics``, all
passed) read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``func``, ``bist``
     - +0.121
     - +0.842
     - +0.248
     - +0.075
   * - ``shift``
     - +3.635
     - +5.555
     - +0.248
     - +0.075

The functional modes kept their setup slack (+0.120 ns at release 1.0). ``crossings`` passed with 11 items, two more
than at release 1.0, since capture adds paths in ``shift``. The rebuilt layout has 105,045 standard cells against
103,655 and 60.5% utilization against 60.2%. Most of the difference is hold delay: 7,858 hold cells against 6,337, and
the chains ahead of functional data pins grew most, from 2,553 to 3,638 cells (tower grid compute words +816, lanes
+267). These pins now have capture paths in ``shift`` as well as their functional ones; which mode's path each new cell
serves was not traced.

The signed-off layout of release 1.1 adds the last ECO round's repair of one clock trunk taper to this layout and reads
the same figures within 1 ps (scan enable hold +0.187 ns fast, +0.764 ns slow). Its register clock pin slew at the
typical corner is 130.7 ps against 71.6 ps at release 1.0 (150 ps allowed), worst at the spy buffer's read data
registers; the cause of the rise in the rebuilt tree was not traced.

Not checked
-----------

The class report was run at the slow and fast corners only, as sign-off's slack check judges them. Transition delay
(at-speed) capture is not part of the test plan and was not timed.
