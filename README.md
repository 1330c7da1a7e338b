# Rosetown-TCAL

Rosetown-TCAL is the tau energy calibrator and sorter chip of a Level-1 calorimeter trigger, in IHP SG13G2 with its pad ring. It receives 8 x 12 tower slices on a 48-bit source-synchronous bus, finds the local maxima of each slice, calibrates their energy in eight calibration lanes, each with its own 256 x 48 coefficient SRAM, and sends the eight highest calibrated maxima of every slice on a 12-bit forwarded bus. The core runs at 155 MHz. Four 256 x 64 SRAMs record or play back the last 32 input slices and one more keeps the last 85 output lists; memory BIST and a test access port are part of the design.

<img src="doc/layout.png" width="320" alt="layout of the die">

## Release 1.2

Release 1.2 is the layout of commit `6845561`. It is the base on which the next functional fix will be made in the metal layers alone. A clean clone of that commit, with the locked limits beside it, rebuilt the recorded layout bit for bit (every database and the final DEF; the stream differs only in header dates) and `make signoff SIGNOFF_ARGS=--release` ended in **SIGNOFF PASS** (30 checks passed, lock and record included; frozen, rebuilt, levels and faults do not apply), with every figure equal to the recorded sign-off's (`runs/signoff.csv`). Every own check of the same `make signoff` passed but the new slow-corner clock slew report, which fails at 116 inner pins of the clock trunks and gated branches (see Status), so `make signoff` ends with a failure status. `make handoff` (with the spare report and the model comparison), `make capture_report`, `make timing_sims` and `make power_reports` passed on the same build. `signoff/pending` is empty. The SHA-256 of the stream's front-end layers, which a fix in metal must reproduce, is 674ab9c3dbfe706aa8e074df5a3abef5a18ff256706704b418c954680dba9824 (`make front_end_hash`). The run is recorded in the run record Release 1.2.

Release 1.2 differs from release 1.1 in four ways. The flow places 94 groups of spare gates and flops (1,786 cells, 30,017 um2) on a grid over the rows before global placement, tied off and fixed, checked against their plan by the own check `spares` and reported by `make handoff` (run record Spare cells and the base for a fix in metal). The Activ and GatPoly fill now reads the front-end layers alone, so that a change in the metal can't move it, and `make front_end_hash` gives the SHA-256 of the stream's front-end layers, which such a fix must reproduce. The clock tree was rebuilt at its cause: the SRAM capture step had put four read registers of a spy SRAM behind one small buffer spread over 608 um (register clock pin slew 130.7 ps at release 1.1, 65.0 ps now), and every clock pin of a register, SRAM or clock gate is now within 150 ps at the slow corner with the fill (run record Clock tree slew at the slow corner). The scan chains take the receive registers first, so they cross between the clock domains 8 times instead of 267 (run record Hold cells by mode and class of path).

## Releases

| Release | Commit | Date | Verdict | Run record |
|---|---|---|---|---|
| 1.0 | `f829f81` | 2026-12-26 | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.0 |
| 1.1 | `974fcc7` | 2026-12-26 | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.1 |
| 1.2 | `6845561` | 2026-12-27 | SIGNOFF PASS, 30 checks, release run from a clean clone; own clock slew report fails (listed) | Release 1.2 |

## Targets and results

Figures come from the release run above and from the targets named in the last column, all on the release build; the runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns), setup uncertainty 0.2 ns, hold 0.05 ns, 5% OCV | +0.250 ns at the slow corner (func, bist), +1.309 ns fast | sign-off, slack |
| Scan shift and capture | 25 MHz in test mode, 16 ns pin budget, `scan_en` timed | setup +3.310 ns slow, +5.668 ns fast; every class of capture path meets hold (scan enable +0.483 ns, shift +0.089 ns, former clock crossings +0.121 ns, SRAM reads +1.652 ns, other capture +0.066 ns at the fast corner) | sign-off, slack; `make capture_report` |
| Hold, all modes | slow and fast corner | +0.069 ns worst (fast corner) | sign-off, slack |
| Input bus | 5.8 ns max, 1.0 ns min against rx_clk | met in func and bist | sign-off, slack and sdc |
| Output bus | 5.2 ns against tx_clk, core_clk / 2 | met; port register skew 0.021 ns at the slow corner (0.5 ns allowed) | sign-off, slack and clocks |
| Test pins, TAP | 16 ns in shift at 25 MHz, 40 ns against tap_tck | met | sign-off, slack |
| Clock pin slew | 150 ps at the typical corner | 65.0 ps worst of 13,261 register clock pins (130.7 ps at release 1.1) | sign-off, clocks |
| Clock slew at the slow corner | every clock tree pin at most 150 ps at the slow corner in every mode, with the fill (release 1.2's own bar) | every register, SRAM and clock gate clock pin, the test clock mux and the forwarded clock within 141.4 ps (registers 105.1 ps); 116 inner pins of the trunks and gated branches over it, worst 234.8 ps, held there by the idle budget; the clock pads' own output nets listed apart (the kit's input pad drives 186 ps at any load, `tap_tck` 407 ps) | `make clock_slew` (fails, listed) |
| Spare cells | groups within about 150 um of every point of the rows, about 1.5 to 2% of the standard-cell area | 94 groups, 1,786 cells, 30,017 um2 (1.75% of 1.720 mm2); every point of the rows within 142.3 um of a spare and within 152.4 um of a spare of each function; all spares where planned and tied off | own check `spares`; `make handoff` spare report |
| Slew, load, fanout | Liberty and SDC limits | met at every corner and mode | sign-off, electrical |
| Timing with the metal fill | the same bars with the stream's fill in the extraction, grounded | setup +0.240 ns at the slow corner (+0.250 ns without), hold +0.069 ns, clock pin slew 67.6 ps | `make fill_timing` |
| Throughput | one slice every 64 cycles | 64 cycles, back-to-back slices | testbench `+test=workload` |
| Latency | at most 32 cycles plus one per pass beyond six (34 at eight passes) | 25 cycles | testbench `+test=workload` |
| Outline | square die within 7 mm2 (6,969,600 um2), 62% utilization | 2640 x 2640 um, 6.97 mm2; 61.3% with the spare cells (standard cells over the core less the SRAMs). The die is pad-limited: its 99 pads take 25 slots a side at 80 um between the corner cells. The next smaller square die, 2560 um with 24 slots a side, would hold only 96 of them, and even with three pads fewer its 1880 um core, inside the same 340 um ring, would need 67.8% utilization (1.697 mm2 of cells in 3.534 mm2 less 1.033 mm2 of SRAMs) | sign-off, goals and placement; layout report |
| Cells | about 105,000, 15 SRAMs planned | 104,602 placed cells with the 1,786 spare cells, 13 SRAMs (8 lanes + 5) | sign-off, placement |
| Static IR drop at the peak | 1.6% per rail at the peak workload (2% at 1.25 times) | 0.193% (2.32 mV) | sign-off, ir |
| Static IR drop, report | 2% at 1.25 times the peak; idle reported | 0.275% at 1.25 times the peak | `make power_reports` |
| Supply current density | under half the LEF DC limit at 1.25 times the peak | 41.5% of that limit on sign-off's currents; 20.6% at 1.25 times the peak on the report's own solve | own check `current_density` |
| Clock trunks | twice the minimum width from pad to the first gating level | 104 trunk nets on the double-width rule, no default-width step over 2 um (longest 1.68 um) | own check `trunk_width` |
| Idle power | standard cells at most 15% of full load | 14.45% (4.46 of 30.90 mW), spare leakage included | own check `idle_power`; `make power_reports` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um (the kit's TM2.bR) | 5.00 um, no closer pair | own check `tm2_spacing` |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for power | no signal above Metal5 | sign-off, routing |
| Scan | eight chains on the data pads, 25 MHz shift | 8 chains of 1,649 flops, shifted end to end on the final netlist; load, capture and unload with the layout's delays at the slow and fast corners equal to zero delay (SRAM read registers excepted) | own checks `scan_shift`, floorplan; `make timing_sims` |
| Memory BIST | at speed, through the TAP | March C- on all 13 SRAMs passes on the final netlist, at zero delay and with the layout's delays at the slow and fast corners; injected stuck, coupling, write-recovery and last-compare faults are found in simulation | own check `bist_run`; `make timing_sims`; testbench `+test=bist_faults` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, from the final database | all built by `make handoff`, with SDF for simulation. The Liberty models (`rosetown_<corner>_<mode>.lib`, func and shift) carry the derates and the `core_clk` to `tx_clk` arc; all 1,293 figures compared with flat timing in func, shift and bist lie within the stated bar, the output bus 0.145 ns pessimistic at the slow corner | `make handoff`, `make model_check` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | sign-off, mutants |
| Power at the peak workload | reported | 41.9 mW at the typical corner, pads included | sign-off, power |
| Coverage | 90% of lines and branches | every line; one branch uncovered (the saturation of the discarded-slice counter) | sign-off, coverage |
| DRC | kit decks, no waiver | clean: main, front-end, wells and density decks (stream's own figures: Activ 38.6%, GatPoly 17.0%, lowest 80 um window 28.2% on Metal5); the extra rules are left out, as at every release of over 10,000 cells | sign-off, drc |
| LVS | every pin and port on its database net | clean: no open, short or port fault | sign-off, lvs |

## Status

Closed: release 1.2 is signed off by its release run (above), with spare cells placed, reported and checked (the check seen to fail on its kept bad case), front-end fill that a metal change can't move and the hash of the stream's front-end layers (run record Spare cells and the base for a fix in metal), the register clock pin slew back to 65.0 ps at its cause (run record Clock tree slew at the slow corner), and the hold cells traced by mode and class of path, with the scan order by clock domain (run record Hold cells by mode and class of path). Scan capture is timed in `shift`, the timing with the metal fill passes, and the timing models are compared with flat timing in all three modes. The integration notes give the views, pad order, supplies, clocks, reset order, test procedures, the use of the spare cells and the known misses.

Open (those that touch integration are also listed in the integration notes as known misses):

- The timing models read the output bus up to 0.145 ns pessimistic (the clock reconvergence credit that flat timing takes and a model can't), and the reset bounds at `rst_n` and `tap_trst_n`, which ignore the clock latency, can't be carried by an arc: a user times them by the flat figures that the integration notes give. The models' late clock-to-output arcs lie up to 7 ps above flat timing for a cause not found, and their `IOVDD` voltage map reads the core voltage.
- Release 1.2's own slow-corner clock slew bar is missed at 116 inner pins of the clock trunks and gated branches (up to 234.8 ps), and `make clock_slew`, which `make signoff` runs, fails on them. Holding them within 150 ps took the idle share of the standard-cell power to 15.77%, over the specification's 15%, and the specification's target was kept. The clock pads' own output nets are over the bar too: the kit's input pad drives 186 ps at any load at the slow corner, and the `tap_tck` pad, 170 um from the nearest row past an SRAM, reads 407 ps.
- The spare check holds the layout to the plan that the same build wrote, so a fault of the spare stage that the plan repeats is not caught. The spare grid is even over the free rows rather than denser over the logic, since the logic fills the free rows evenly and the 150 um reach already takes 94 groups.
- The fill is extracted as grounded metal, the worse case the rules allow; floating fill and crosstalk are not analysed.
- The flow's own timing reads the kit's newer cell views and sign-off the platform's, so the flow reads setup about 0.07 ns below sign-off on the same layout.
- OpenROAD and sign-off count each flop's unconditional internal power at full duty, the layout tool does not; by the layout tool's figure the idle share would be higher. SRAM power is an estimate (at most 1.84 mW at the peak by enabled cycles, against 0.06 mW from the models).
- The simulation delays carry no on-chip variation, the SRAMs' BIST-clock read delays are copies of their functional ones, and the 704 SRAM read registers are left out of the scan capture comparison.
- The global route still overflows the channels at the SRAM ends by a few tracks, which the detailed route clears.
- The testbench and sign-off's function checks simulate the SRAMs with the testbench's own model, which follows the kit's model unless a run injects a fault; the own simulation checks on the netlists use the kit's model.

The RTL was frozen at commit `b24f618` and changed once after it, in commit `6a752a9`, for idle power (clock gates on the spy and list collars and the spy control registers), as the idle power check called for.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, testbench, mutants, coverage), the flow at full size from synthesis through both ECO rounds with its checks and the equivalence proof, the sign-off command's early check on the placed design, the floorplan and scan target check, and the formal proofs of the clock gates. `make signoff` builds the layout to GDS and runs the whole sign-off and the own checks, the timing with the metal fill (`make fill_timing`) among them (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars). `make handoff` writes the hand-off views into `build/handoff/` and compares the timing models with flat timing in every mode, `make capture_report` gives the shift-mode timing by class of path, `make power_reports` writes the power, drop and current density reports into `build/reports/power/`, and `make timing_sims` runs BIST and scan capture on the final netlist with the layout's delays. `make clock_slew` reads the slew at every clock pin with the fill, `make front_end_hash` prints the SHA-256 of the stream's front-end layers, `make handoff` also writes the spare cell report, and `flow/spare_nearest.py` lists the free spares nearest to an instance or a point.

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `PDK_ROOT`, the OpenROAD flow platform files under `FLOW_HOME`, OpenROAD, KLayout, Verilator and SymbiYosys. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` holds every generated file and is not committed.

## Documents

The specification, the interface (ports, frames, registers, resets and the outcome wherever requests meet), the design review table and the integration notes are in `doc/`. Constraints by mode are in `constraints/`, the flow's stage scripts in `flow/`, the sign-off configuration, its open items and the own checks in `signoff/`, the formal proofs in `tests/formal/`, and the run records in `runs/`.
