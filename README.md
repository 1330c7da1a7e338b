# Rosetown-TCAL

Rosetown-TCAL is the tau energy calibrator and sorter chip of a Level-1 calorimeter trigger, in IHP SG13G2 with its pad ring. It receives 8 x 12 tower slices on a 48-bit source-synchronous bus, finds the local maxima of each slice, calibrates their energy in eight calibration lanes, each with its own 256 x 48 coefficient SRAM, and sends the eight highest calibrated maxima of every slice on a 12-bit forwarded bus. The core runs at 155 MHz. Four 256 x 64 SRAMs record or play back the last 32 input slices and one more keeps the last 85 output lists; memory BIST and a test access port are part of the design.

<img src="doc/layout.png" width="320" alt="layout of the die">

## Release 1.6

Release 1.6 is the layout of commit `fdf32d6`, whose layout inputs last changed at `42842f0` (`fdf32d6` adds the sign-off record and the layout picture). Its recorded sign-off (`make signoff SIGNOFF_ARGS="--record -j 7"`, `runs/signoff.csv`) ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record do not apply), and every own check of that `make signoff` passed: floorplan with utilization 61.3% of the 62% allowed, trunk width, current density, TopMetal2 spacing, spares, the simulation checks (reset, scan shift, BIST, idle power at 11.21%), the timing with the metal fill (+0.103 ns of setup at the slow corner with the fill, against +0.05 ns) and the clock slew at the slow corner with the fill (every pin within 150 ps, worst 139.9 ps). Release 1.6 is signed off, and `signoff/pending` is empty. `make handoff`, `make capture_report`, `make power_reports` and `make timing_sims` passed on the recorded build. A clean clone of `fdf32d6`, built at 7 threads beside it, gave the same databases and final DEF, and its release run (`make signoff SIGNOFF_ARGS="--release -j 7"`) ended in **SIGNOFF PASS** with 30 checks, the record included, and every own check passed. The SHA-256 of the stream's front-end layers is 8f28a271da6a4f222ec023106b7edf33bc19a1919b9224443bc39b3c26b0762c (`make front_end_hash`). The runs are recorded in the run record Release 1.6.

Release 1.6 differs from release 1.5 in its RTL and its flow. A read of a lane is no longer lost when a write header reaches the decoder in the next core cycle: a header now waits one cycle at the head of the FIFO while the decoder starts a lane read, so the read's strobe meets the select that it loaded (*Rosetown-TCAL specification*, Configuration, spy and readback). The testbench's `back_to_back` run sends such pairs at every phase against `core_clk` at the fast `rx_clk` limit; it fails on the release 1.5 RTL and passes at every lane count from 4 to 12. The clock distribution places its hop repeaters along a route that keeps clear of the SRAMs, the ECO rounds repair clock nets over the slew aim on extracted wires (a long route by a repeater halfway along it), and a third ECO round is timed with the metal fill of a draft stream, which closed the two own checks that release 1.5 missed.

## Releases

| Release | Commit | Date | Signed off | Verdict | Run record |
|---|---|---|---|---|---|
| 1.0 | `f829f81` | 2026-12-26 | yes | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.0 |
| 1.1 | `974fcc7` | 2026-12-26 | yes | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.1 |
| 1.2 | `6845561` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own clock slew report fails (listed) | Release 1.2 |
| 1.3 | `a299143` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own check `floorplan.utilization` fails (listed) | Release 1.3 |
| 1.4 | `5107a3a` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own checks `trunk_width` and `floorplan.utilization` (62.4% against 62%) fail | Balanced gated branches, scan order by branch and one set of views |
| 1.5 | `591c490` | 2026-12-28 | no | SIGNOFF PASS, 29 checks, recorded run; own checks `fill_timing` (+0.017 ns against +0.05 ns) and `clock_slew` (2 pins at 185.8 and 163.0 ps) fail | Release 1.5 |
| 1.6 | `fdf32d6` | 2026-12-28 | yes | SIGNOFF PASS, 30 checks, release run from a clean clone; every own check passes | Release 1.6 |

## Targets and results

Figures come from the recorded sign-off of the layout of commit `42842f0` (`runs/signoff.csv`, committed at `fdf32d6`) and from the targets named in the last column. `make handoff`, `make capture_report`, `make power_reports` and `make timing_sims` ran on the recorded build. The runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns), setup uncertainty 0.2 ns, hold 0.05 ns, 5% OCV | +0.212 ns at the slow corner (func, bist), +1.065 ns fast (+0.115 ns at release 1.5, +0.202 ns at release 1.4) | sign-off, slack |
| Receive clock | `rx_clk` within 2% of half the `core_clk` frequency, timed at its shortest period | 12.649 ns in func and bist; every `rx_clk` path met | sign-off, slack and sdc |
| Scan shift and capture | 25 MHz in test mode, 16 ns pin budget, `scan_en` timed | setup +4.064 ns slow, +5.639 ns fast; every class of capture path meets hold (scan enable +0.275 ns, shift +0.053 ns, former clock crossings +0.101 ns, SRAM reads +1.642 ns, other capture +0.051 ns at the fast corner) | sign-off, slack; `make capture_report` |
| Hold, all modes | slow and fast corner | +0.051 ns worst (fast corner; +0.051 ns at release 1.5) | sign-off, slack |
| Input bus | 5.8 ns max, 1.0 ns min against `rx_clk`; port register skew at most 0.5 ns | met in func and bist; port register skew 0.332 ns at the slow corner (0.321 ns at release 1.5) | sign-off, slack and clocks |
| Output bus | 5.2 ns against `tx_clk`, `core_clk` / 2; port register skew at most 0.5 ns | met; port register skew 0.035 ns at the slow corner (0.093 ns at release 1.5) | sign-off, slack and clocks |
| Test pins, TAP | 16 ns in shift at 25 MHz, 40 ns against `tap_tck` | met | sign-off, slack |
| Clock pin slew | 150 ps at the typical corner | 71.7 ps worst of 13,259 register clock pins | sign-off, clocks |
| Clock slew at the slow corner | every clock network pin at most 150 ps at the slow corner in every mode, with the fill; each clock pad's own output net within its pad cell's slow-corner table figure at the net's load and 10 ps for the wire | every pin within 150 ps, worst 139.9 ps at `clkbuf_5_1_0__000768_/A` (185.8 ps at release 1.5); pad nets 186.3 of 197.8 ps (`core_clk`), 178.5 of 189.2 ps (`rx_clk`), 184.0 of 195.2 ps (`tap_tck`). The kit's input pad drives no faster than about 186 ps at any load | `make clock_slew` |
| Spare cells | groups within about 150 um of every point of the rows, about 1.5 to 2% of the standard-cell area | as planned at release 1.2: 94 groups, 1,786 cells, 30,017 um2; all spares where the committed plan of release 1.2 and the build's own plan place them, tied off | own check `spares` (items `spares`, `spares.committed`); `make handoff` spare report |
| Slew, load, fanout | Liberty and SDC limits | met at every corner and mode | sign-off, electrical |
| Timing with the metal fill | the same bars with the stream's fill in the extraction, grounded; setup at least +0.05 ns at the slow corner | setup +0.103 ns at the slow corner (+0.212 ns without; +0.017 ns at release 1.5); hold +0.054 ns, clock pin slew 72.8 ps at the typical corner | `make fill_timing` |
| Throughput | one slice every 64 cycles | 64 cycles, back-to-back slices | testbench `+test=workload` |
| Latency | at most 32 cycles plus one per pass beyond six (34 at eight passes) | 25 cycles | testbench `+test=workload` |
| Readback | a frame within 200 cycles of its read, whatever slices follow | at most 40 cycles after the read at 4 lanes, 33 at 8 and 30 at 12, with `rx_clk` at half `core_clk` and 2% either side | testbench `+test=back_to_back`; `make lane_runs` |
| Outline | square die within 7 mm2 (6,969,600 um2), 62% utilization | 2640 x 2640 um, 6.97 mm2; the final layout reads 61.3% (1.7178 mm2 of standard cells, spare, tree and hold cells included, over the core less the SRAMs; 61.4% at release 1.5). The die is pad-limited: its 99 pads take 25 slots a side at 80 um between the corner cells | own check `floorplan.utilization`; placed design: `make check_floorplan_placed` |
| Cells | about 105,000, 15 SRAMs planned | 102,651 placed cells with the 1,786 spare cells and 816 hold and input delay cells (891 at release 1.5), 13 SRAMs (8 lanes + 5) | sign-off, placement; `make handoff` hold_classes.rpt |
| Static IR drop at the peak | 1.6% per rail at the peak workload (2% at 1.25 times) | 0.188% (2.25 mV) | sign-off, ir |
| Static IR drop, report | 2% at 1.25 times the peak; idle reported | 0.266% at 1.25 times the peak | `make power_reports` |
| Supply current density | under half the LEF DC limit at 1.25 times the peak | 38.0% of that limit on sign-off's currents; 25.7% at 1.25 times the peak on the report's own solve | own check `current_density`; `make power_reports` |
| Clock trunks | twice the minimum width from pad to the first gating level | 759 segments on 40 trunk nets at twice the minimum width or wider, pin tapers up to 1.89 um | own check `trunk_width` |
| Idle power | standard cells at most 15% of full load | 11.21% (3.413 of 30.457 mW), spare leakage included (11.48% at release 1.5) | `make power_reports`; own check `idle_power` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um (the kit's TM2.bR) | 5.00 um, no closer pair | own check `tm2_spacing` |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for power | no signal above Metal5 | sign-off, routing |
| Scan | eight chains on the data pads, 25 MHz shift | 8 chains of 1,648 to 1,649 flops, shifted end to end on the final netlist; load, capture and unload with the layout's delays at the slow and fast corners equal to zero delay (SRAM read registers excepted) | own checks `scan_shift`, floorplan; `make timing_sims` |
| Memory BIST | at speed, through the TAP | March C- on all 13 SRAMs passes on the final netlist, at zero delay and with the layout's delays at the slow and fast corners; injected stuck, coupling, write-recovery and last-compare faults are found in simulation | own check `bist_run`; `make timing_sims`; testbench `+test=bist_faults` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, from the final database | all built by `make handoff`, with SDF for simulation. The Liberty models (`rosetown_<corner>_<mode>.lib`, func and shift) carry the derates and the `core_clk` to `tx_clk` arc; all 1,293 figures compared with flat timing in func, shift and bist lie within the stated bar, the output bus 0.034 ns pessimistic at the slow corner; hold and input delay cells counted by class (hold_classes.rpt) | `make handoff`, `make model_check` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | sign-off, mutants |
| Power at the peak workload | reported | 40.2 mW at the typical corner, pads included | sign-off, power |
| Coverage | 90% of lines and branches | every line; one branch uncovered (the saturation of the discarded-slice counter) | sign-off, coverage |
| DRC | kit decks, no waiver | clean: main, front-end, wells and density decks (stream's own figures: Activ 38.7%, GatPoly 17.0%, lowest 80 um window 27.9% on Metal5); the extra rules are left out, as at every release of over 10,000 cells | sign-off, drc |
| LVS | every pin and port on its database net | clean: no open, short or port fault | sign-off, lvs |

## Status

Release 1.6 is signed off: its recorded `make signoff` gave **SIGNOFF PASS** and every own check of that run passed; `signoff/pending` is empty.

Closed: a lane read followed in the next core cycle by a write header is answered (the `back_to_back` run fails on the release 1.5 RTL and passes at every lane count from 4 to 12, `make lane_runs`, part of `make ci`), and the specification states the configuration bus timing and the packet word rate as built. Timing with the metal fill and the clock slew at the slow corner with the fill, the two misses of release 1.5, are met by the flow that builds the layout. The five port faults of release 1.4 stay fixed, with their tests in the `back_to_back`, `bist` and `bist_faults` runs.

Open (those that touch integration are also listed in the integration notes as known misses):

- Figures worse than release 1.5's, each in the run record Release 1.6 with its cause where it was traced: the receive bus's port register skew, 0.332 ns against 0.321 ns, the register clock pin slew at the typical corner, 71.7 ps against 71.5 ps, sign-off's static drop, 0.188% against 0.185%, and the power report's current density, 25.7% against 19.8%, each within its limit.
- The timing models read the output bus pessimistic by the clock reconvergence credit that flat timing takes and a model can't, and the reset bounds at `rst_n` and `tap_trst_n`, which ignore the clock latency, can't be carried by an arc: a user times them by the flat figures that the integration notes give. The models' late clock-to-output arcs lie a few ps above flat timing for a cause not found, and their `IOVDD` voltage map reads the core voltage.
- The spare grid is even over the free rows rather than denser over the logic, since the logic fills the free rows evenly and the 150 um reach already takes 94 groups.
- The fill is extracted as grounded metal, the worse case the rules allow; floating fill and crosstalk are not analysed.
- OpenROAD and sign-off count each flop's unconditional internal power at full duty, the layout tool does not; by the layout tool's figure the idle share would be higher. SRAM power is an estimate (at most 1.84 mW at the peak by enabled cycles, against 0.06 mW from the models).
- The simulation delays carry no on-chip variation, the SRAMs' BIST-clock read delays are copies of their functional ones, and the 704 SRAM read registers are left out of the scan capture comparison.
- The global route still overflows the channels at the SRAM ends by a few tracks, which the detailed route clears.
- The testbench and sign-off's function checks simulate the SRAMs with the testbench's own model, which follows the kit's model unless a run injects a fault; the own simulation checks on the netlists use the kit's model.
- Two sorter mutants survive (`sorted_valid` stuck at 1, seed key bit 2 stuck at 0), which fresh entries' higher seeds seem to make unreachable; no test was written for them. The MBIST status ordering rests on the crossing bound of one core period and on the design argument, since simulation shows no metastability. A read of the spy control directly behind its write is not tested. The `back_to_back` run counts the header pairs that meet one core cycle apart at the pins (two in each sweep of 51); the count at the decoder itself came from a probe outside the committed testbench, since sign-off's design check keeps the bench from reaching inside the design.

The RTL was frozen at commit `b24f618` and changed after it in commit `6a752a9`, for idle power, for release 1.5 in commits `0ee4d24` (readback, packet word rate and spy state) and `932843c` (MBIST status and start bit), and for release 1.6 in commit `34d3e5d` (a header waits behind a lane read).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, testbench, mutants, coverage), the testbench's `back_to_back` run at every lane count from 4 to 12 (`make lane_runs`), the flow at full size from synthesis through the three ECO rounds (the third after a draft stream with its metal fill) with its checks and the equivalence proof, the sign-off command's early check on the placed design, the floorplan and scan target check, and the formal proofs of the clock gates. `make signoff` builds the layout to GDS and runs the whole sign-off and the own checks, the timing with the metal fill (`make fill_timing`) among them (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars). `make handoff` writes the hand-off views into `build/handoff/` and compares the timing models with flat timing in every mode, `make capture_report` gives the shift-mode timing by class of path, `make power_reports` writes the power, drop and current density reports into `build/reports/power/`, and `make timing_sims` runs BIST and scan capture on the final netlist with the layout's delays. `make clock_slew` reads the slew at every clock pin with the fill, `make front_end_hash` prints the SHA-256 of the stream's front-end layers, `make handoff` also writes the spare cell report, and `flow/spare_nearest.py` lists the free spares nearest to an instance or a point.

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `PDK_ROOT`, the OpenROAD flow platform files under `FLOW_HOME`, OpenROAD, KLayout, Verilator and SymbiYosys. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` holds every generated file and is not committed.

## Documents

The specification, the interface (ports, frames, registers, resets and the outcome wherever requests meet), the design review table and the integration notes are in `doc/`. Constraints by mode are in `constraints/`, the flow's stage scripts in `flow/`, the sign-off configuration, its open items and the own checks in `signoff/`, the formal proofs in `tests/formal/`, and the run records in `runs/`.
