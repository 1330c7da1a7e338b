Timing simulation of BIST and scan
==================================

The final netlist runs memory BIST and scan with the delays of the final layout at the slow and fast corners. The
netlist is the one that the zero-delay checks simulate (``make sim_netlist``, from ``6_final.def`` with sha256
3d28b17e), and the delays come from ``6_eco.odb``, the same layout, with sign-off's extraction ``6_eco.spef`` scaled
to each corner. ``make sdf`` writes the delays and ``make timing_sims`` runs both checks. The figures below are from
one run of each on cores 8 to 11 with ``SIM_THREADS=4``, ``SDF_DIR=build/timing_sims/sdf`` and
``SIM_DIR=build/timing_sims``:

.. list-table::
   :header-rows: 1

   * - Target
     - What runs
     - Wall time
   * - ``sdf``
     - four sessions of ``flow/sdf.tcl``, slow and fast corners in the shift and bist modes
     - 23 s
   * - ``bist_timing``
     - ``bist_run_tb`` at each corner
     - about 25 s
   * - ``scan_timing``
     - ``scan_capture_tb`` at zero delay, then at each corner
     - about 6 min 50 s

``timing_sims`` took 7 min 17 s in all. A scan run with delays takes 3.1 to 3.4 minutes, and the zero-delay reference
and the search for the SRAM capture registers take about 15 s together.


Delays
------

``flow/sdf.tcl`` reads the libraries of one corner, the final database and the constraints of one mode without the
board's driving cell, since the testbench drives the ports with sharp edges. Clocks are propagated. In the shift mode
the case value on ``scan_en`` was taken off, because the capture cycle drives it low, and with the constant in place the
timer gave the scan enable tree other wire delays (0.017 ns against 0.025 ns from the pad to its first buffers, slow
corner). The ``shift`` constraints have left ``scan_en`` free since release 1.1, so the step is gone. The SDF is written with the reset arcs and the arcs that case analysis holds still, which the timer otherwise
writes as 0 (15,636 rows in the bist mode). In a probe, reading ``6_final.odb`` instead of ``6_eco.odb`` gave the same
file byte for byte.

The file that the simulator reads differs from the timer's in three ways, each counted in the session's log::

      sdf slow bist: left out 77 bond pad wires and 17 output port wires, added 704 BIST clock read paths

The bond pads are layout cells without a simulation model, and the simulation netlist leaves them out. The wires from
the 17 output pads to the ports end on the simulated block's own boundary, all of 0 ns, and the simulator neither
applies nor rejects them. The kit's SRAM Liberty times ``A_DOUT`` from ``A_CLK`` alone and has no arc from
``A_BIST_CLK``, which the simulation model has, with a fixed 1 ns. In this design both pins are on one net
(*Rosetown-TCAL specification*, Test), so each ``A_CLK`` to ``A_DOUT`` row is repeated for ``A_BIST_CLK``. Without
these rows the simulator reported 13 partially annotated instances with 13 path rows at their default.

The slow corner takes the late values of its file and the fast corner the early ones. The values carry no on-chip
variation derate, since a file written without the SDC's derates had the same delays.


Annotation
----------

The simulator runs with negative timing check limits active and with a violation making its register unknown
(``-neg_tchk -tchk_xgen``). Its summary of each run is read by ``tools/timing_sim.tcl``, which fails on a missed cell,
path, wire or timing check, an unresolved name, a parse error, an incomplete coverage line or a warning. From the
BIST runs (the scan runs read the same counts):

.. list-table::
   :header-rows: 1

   * - Entry
     - Slow
     - Fast
   * - cells matched
     - 102,310 of 102,310
     - 102,310 of 102,310
   * - IOPATH rows applied
     - 418,524 of 418,524
     - 418,524 of 418,524
   * - INTERCONNECT rows applied
     - 264,053 of 264,053
     - 264,053 of 264,053
   * - TIMINGCHECK rows applied
     - 238,269 of 238,269
     - 238,269 of 238,269
   * - empty halves (rise of a reset arc)
     - 13,261
     - 13,261
   * - negative delays raised to 0
     - 0
     - 2 (bist mode)
   * - instances with delayed signals for negative limits
     - 13,369
     - 13,369
   * - of them infeasible
     - 13 (the SRAMs)
     - 0

The parser also checks that every empty half in the file is the rise of a ``RESET_B`` to ``Q`` arc, which a reset
never drives. The two negative delays are an ``a221oi`` arc at -3 ps in the fast file's early values.

At the slow corner the simulator finds no delayed signals for the negative setup limits of the kit's SRAM model (down
to -0.99 ns on the mask and data pins, against holds of +0.3 to +1.1 ns) and reports each SRAM infeasible. A copy of
the SDF without those limits gave 0 infeasible. The parser accepts 13 and no more. Its summary gives no timing check
looser than its own limit.


BIST
----

``signoff/checks/bist_run_tb.sv`` runs unchanged but for one line that prints the time at which both resets are
released. Timing checks count from then: before it every register is held in reset, and the checks that fire are the
settling of the unknown power-up state. The testbench polls the status through the TAP every 2.5 us, so the time from
the start is the same at both corners and at zero delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - IDCODE
     - Status
     - From start
     - Violations after reset
     - Before reset
   * - slow
     - 17ca1001
     - 00001 (done, no failure)
     - 21,000 ns
     - 0
     - 1,111 (setup, 5.1 to 8.8 ns)
   * - fast
     - 17ca1001
     - 00001 (done, no failure)
     - 21,000 ns
     - 0
     - 0

::

      CHECK bist_timing PASS 2 corners (2)


Scan
----

``signoff/checks/scan_capture_tb.sv`` holds ``test_mode`` high, ``rst_n`` high and the TAP in reset, and clocks
``core_clk`` at 25 MHz. Each pattern shifts in for the longest chain's length (1,649 cycles) with ``scan_en`` high, is
captured by one clock with ``scan_en`` low, and is unloaded by the next pattern's shift. Inputs change, and the scan
outputs are sampled, 1 ns after each falling edge, so ``scan_en`` falls 19 ns ahead of the capture edge. The whole
input bus takes a fixed pseudo-random word in every cycle. Two patterns make 4,949 cycles. The same testbench runs at
zero delay as the reference, with the options of the zero-delay checks, and the unloads must agree bit for bit, with
no unknown bit, and no timing check may fire from the first shift on.

The 704 registers that take SRAM read data in a capture are left out of the comparison.
``signoff/checks/sram_captures.tcl`` finds them as the ends of the paths from every ``A_DOUT`` pin with ``test_mode`` at
1 and ``scan_en`` at 0 (``coefficient`` in every lane, the spy buffer's ``read_data_held`` and the list buffer's
``read_register``), and places each in its chain. Scan data drive each SRAM's access pins and ``A_BIST_EN`` at random,
and the datasheet forbids an access next to a change of ``A_BIST_EN``, so the words that they capture are not defined.
The simulation shows it: at both corners 48 of the 1,408 left-out bits differ from zero delay, all in ``coefficient`` of
the second pattern, and a slow run from an SDF copy without the SRAMs' timing checks, where the simulator gives the SRAM
model no delayed signals, matched the zero-delay unload in every bit. At zero delay these registers also take unknown
words, because the SRAMs start unknown.

.. list-table::
   :header-rows: 1

   * - Corner
     - Unloads
     - Bits compared
     - Differ
     - Unknown
     - Violations
   * - slow
     - 16
     - 24,976
     - 0
     - 0
     - 0
   * - fast
     - 16
     - 24,976
     - 0
     - 0
     - 0

::

      CHECK scan_timing PASS 2 corners (2)

No timing check fired in either scan run, at power-up included.


Bad input
---------

``tests/faults/late_register.sdf`` gives the BIST sequencer's ``bist_bus[0]`` register, which is also position 309 of
chain 5, a clock-to-output delay of 50 ns, past both the core period and the shift period. The make variable
``TIMING_EXTRA_SDF`` applies such a file after the layout's own at both corners::

      make CPUS=8-11 THREADS=4 SIM_THREADS=4 SIM_DIR=build/timing_sims/bad SDF_DIR=build/timing_sims/sdf \
          TIMING_EXTRA_SDF=tests/faults/late_register.sdf timing_sims

Both checks failed at both corners (7 min 18 s), with no timing check fired, since the late output changes away from
every clock edge. From the slow corner::

      bist_timing: slow IDCODE 17ca1001, status 0fffd, 21000 ns from the start
      bist_timing: slow: BIST failure bits 0fffc
      CHECK bist_timing FAIL 0 corners (2)
      scan_timing: slow pattern 0 chain 5, 439 bits differ
      scan_timing: slow 16 unloads, 24976 bits compared, 1223 differ from zero delay, 2 unknown (zero delay 0), 1408
          SRAM read bits left out (248 differ)
      CHECK scan_timing FAIL 0 corners (2)

Three more inputs of the same form, written in the build folder, went through ``bist_timing`` alone. A setup limit of 7
ns on the same register's ``D`` pin, longer than the core period, made the check fail on 1,538 violations at each corner
and on an unknown status (``0xxxX``), since the violations made the register unknown. A clock-to-output delay of 6.0 or
6.4 ns made every SRAM fail with no timing check fired.


Not checked
-----------

* At the slow corner the simulator could not place the SRAMs' negative setup limits, and how it then checks those
  pins was not examined. The SRAMs' ``A_BIST_CLK`` read delays are those of ``A_CLK``, since the kit gives none.
* The 704 SRAM read registers are not compared in the scan run. When this record was written no mode timed the
  capture cycle, so their capture paths, and every other capture path, had no static timing either, and the earlier
  wording of this item, that static timing covered them, was wrong. The ``shift`` mode has timed capture since release
  1.1 (run record Scan capture timed in mode shift).
* Wires from the ports to the pads have no extracted parasitics (77 nets) and are simulated at 0 ns. The pads' own
  arcs come from their Liberty.
* On-chip variation is not in the delays. The typical corner was not simulated.
* One stimulus was run for each check: the BIST testbench's single March C- run and two scan patterns from one fixed
  word sequence. ``SCAN_PATTERNS`` sets more.
* Violations before reset release in the BIST run, and before the first shift in the scan run, are not counted.
* With the 6.0 and 6.4 ns inputs a setup violation was expected at a register behind ``bist_bus[0]``, and none fired.
  The paths behind that register were not traced.
