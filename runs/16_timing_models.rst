Timing models per mode, with the derates and the forwarded clock
================================================================

The models of the release could be read only with two additions at the level above: the SDC's derates, and the latency
of ``tx_clk`` set by hand on the model's pin. A probe on the release layout decided how the derates had to go in. The
slow ``func`` model was written three times in one session of the layout tool, with the SDC's derates, with every derate
at 1.0 and with a late derate of 1.5. The setup and hold tables changed with the derates (``rx_data[0]`` setup, rising,
at zero slews: 2.790 ns at 1.0 and 3.061 ns with the SDC's derates), and so did the pulse width and period checks. The
clock-to-output tables and the clock tree paths did not (``tap_tdo`` late rise at zero load: 4.382 ns in all three).
The writer therefore applies the derates to its checks and not to its delay arcs. The earlier reading, that no arc
carried them, held for the delay arcs alone, and the input buses had agreed only because a derate in the timing session
never acts on a check.

``flow/model_liberty.py`` now scales the late group of every delay arc and the maximum clock tree path by 1.05 and the
early group (the one with an ``sdf_cond``) and the minimum clock tree path by 0.95, taking both factors from the mode's
SDC. It stops where an early table lies above its late one, where the SDC's cell and net derates differ, or where a
derate has a form it can't fold. The writer gives no arc to the pin of a generated clock, so ``flow/handoff.tcl`` writes
a second model after ``delete_generated_clock`` with an output delay on ``tx_clk`` against ``core_clk``, and the script
moves its ``core_clk`` to ``tx_clk`` arc into the model, with a ``generated_clock`` group beside it. OpenROAD's timer
does not create a clock from that group, so the SDC keeps its ``create_generated_clock``, which then takes its latency
through the arc with nothing set by hand. The ``tx_data[2]`` setup path of the slow ``func`` model in the final run::

     6.45    6.45   clock core_clk (rise edge)
     0.00    6.45 ^ u_model/core_clk (rosetown)
     7.01   13.46 ^ u_model/tx_data[2] (rosetown)
            13.46   data arrival time
    12.90   12.90   clock tx_clk (rise edge)
     0.00   12.90 ^ u_model/core_clk (rosetown)
     6.10   19.00 ^ u_model/tx_clk (rosetown)
    -0.20   18.80   clock uncertainty
    -5.20   13.60   output external delay
             0.15   slack (MET)

Models are written for ``func`` and ``shift`` at each corner. On the release layout the ``bist`` models came out
identical to the ``func`` ones at all three corners apart from the library name, so ``bist`` is timed with the ``func``
model. ``make model_check`` now compares every model with flat timing in all three modes, sets the derate of the model
cell back to 1.0 under the SDC's design-wide derates, and fails outside a bar of 5 ps optimistic and 15 ps plus the
path's clock reconvergence credit pessimistic, or where a port or figure is timed in one view only. Taken over every
path group, the worst end of ``rst_n`` in flat timing on the release layout was
``u_core.u_core_reset_synchronizer.u_bypass/A1`` (4.977 ns at the slow corner), a mux input that case analysis cuts off
and that the model does not have. Ends with no clock are now left out, which gives the 5.432 ns of the reset
synchronizer's recovery check there. The script of the release read the same 5.432 ns only because it took the first
path group.

All runs below are ``make model_check`` with ``HANDOFF_DIR=build/handoff_models`` on the layout rebuilt with
``scan_en`` timed in ``shift`` (commit d582584; ``6_eco.odb`` with SHA-256 beginning e5937d6d, ``6_eco.spef`` 42359851),
with the flow's database and extraction held as they were (``make -o``). Comparisons made on the release 1.0 layout
served the derate probe alone. The last run, ``make handoff``, wrote the six models and ran the 18 timing
sessions in 2 min 31 s at three threads, with the SDF files up to date from the run before. The two earlier states were
rebuilt from the same writer output in copies of the folder: the models as the writer gives them, and the models with
the ``tx_clk`` arc but without the derates. Slow corner, worst slack of each kind:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Writer's model
     - With the arc, no derates
     - Model now
   * - ``tap_tdo`` setup, ``func``
     - 3.991 ns
     - 4.264 ns
     - 4.264 ns
     - 3.988 ns
   * - ``tx_data`` setup, ``func``
     - 0.289 ns
     - -5.621 ns
     - 0.801 ns
     - 0.146 ns
   * - ``tx_data`` hold, ``func``
     - 5.443 ns
     - 12.460 ns
     - 5.927 ns
     - 5.298 ns
   * - ``tx_clk`` late latency, rising
     - 6.853 ns
     - 0.000 ns
     - 6.533 ns
     - 6.860 ns
   * - ``tx_data`` setup, ``shift``
     - 15.068 ns
     - 15.477 ns
     - 15.477 ns
     - 15.061 ns
   * - ``rx_data`` setup, ``func``
     - 2.036 ns
     - 2.036 ns
     - 2.036 ns
     - 2.036 ns
   * - figures outside the bar, all modes and corners
     -
     - 318 of 1293
     - 318 of 1293
     - 0 of 1293

Lines from ``build/handoff_models/model_check.rpt``::

    mode   corner   port         check           flat_ns  model_ns  model-flat  bar_ns           over  port
    func   slow     tap_tdo      setup              3.991     3.988      -0.003  -0.015 +0.005      0  tap_tdo
    func   slow     tx_data[*]   hold               5.711     5.566      -0.145  -0.151 +0.005      0  tx_data[1]
    func   slow     tx_clk       latency max rise    6.853     6.860      +0.007  -0.005 +0.015      0  tx_clk
    func   slow     rst_n        recovery           7.418     7.418      +0.000  -0.015 +0.005      0  rst_n
    shift  slow     scan_en      hold               0.846     0.846      +0.000  -0.015 +0.005      0  scan_en
    shift  slow     tx_data[*]   setup             16.058    16.051      -0.007  -0.015 +0.005      0  tx_data[5]
    func   slow     rst_n        setup      5.450     7.618    +2.168
    func   slow     tap_trst_n   setup      4.379     5.593    +1.214
    model comparison: 1293 figures within the bar

The two lines before the verdict are the reset bounds, which are reported and not judged. The check was seen to
fail on bad input, each time with make stopping on the report. With the setup tables of ``rx_data[17]`` lowered by
10 ps in the slow ``func`` model it reported ``func slow rx_data[17] setup: model 2.846 flat 2.836, +0.010 outside
-0.015 to +0.005 ns`` and the same for ``bist``, 2 of 1293 figures. With the hold arc of ``tap_tms`` taken out of the
fast ``shift`` model it stopped with ``shift fast: tap_tms hold is timed in one view only``. With the generated clock of
``tx_clk`` moved to another pin in the constraints, the model session stopped before timing. ``flow/model_liberty.py``
refused an SDC whose late net derate differs from the cell derate, an SDC without the generated clock, a second model
with no ``tx_clk`` arc, and a model that already has one.

What stays open or unchecked:

* The writer's late clock-to-output arcs lie 7 ps above flat timing at the slow corner at their own load points (2 ps
  typical and fast), seen on ``tx_data[2]`` at 3 and 7 pF on the release layout and in the ``tx_clk`` latency of every
  run. Their early arcs, the clock tree paths and the clock-to-output arcs of the scan flops (three arcs within 0.1 ps
  of each other) match, and the cause was not found. The bar allows for it.
* The output bus keeps up to 0.145 ns of pessimism in ``func`` and ``bist`` (clock reconvergence credit of 0.136 ns at
  the slow corner), and the resets' bound that ignores the clock latency can't be carried by an arc. Both are listed in
  the integration notes with the figure to use.
* The derated clock tree paths were compared with flat timing by one probe only, on the release layout (``core_clk`` at
  the slow corner, 2.156 and 3.021 ns rising in both views). The pulse width and period checks are not compared.
* ``bist`` has no model of its own. Its arcs matched the ``func`` model's on the release layout only, and the check
  holds the ``func`` model to flat timing in mode ``bist`` on every later layout.
* Only OpenROAD's timer, inside the layout tool, read the models. The ``generated_clock`` group was not read by any
  tool that uses it.
* The models' ``IOVDD`` voltage map still reads the core voltage.

The release 1.1 build, whose last ECO round repaired one more clock trunk taper, gave the same verdict with
``make handoff``: 1,293 figures within the bar, the output bus in ``func`` 0.145 ns pessimistic on hold at the slow
corner (run record Release 1.1).
