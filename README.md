# Rosetown-TCAL

Rosetown-TCAL is the tau energy calibrator and sorter chip of a Level-1 calorimeter trigger, in IHP SG13G2 with its pad ring. It receives 8 x 12 tower slices on a 48-bit source-synchronous bus, finds the local maxima of each slice, calibrates their energy in eight calibration lanes, each with its own 256 x 48 coefficient SRAM, and sends the eight highest calibrated maxima of every slice on a 12-bit forwarded bus. The core runs at 155 MHz. Four 256 x 64 SRAMs record or play back the last 32 input slices and one more keeps the last 85 output lists; memory BIST and a test access port are part of the design.

<img src="doc/layout.png" width="320" alt="layout of the die">

## Release 1.3

Release 1.3 is the layout of commit `a299143`, whose layout inputs last changed at `f7071d6`. It replaces release 1.2 as the base on which the next functional fix will be made in the metal layers alone. A clean clone of `f7071d6`, brought to `a299143` (which adds the sign-off record and documents alone), with the locked limits beside it, rebuilt the recorded layout bit for bit (every database and the final DEF; the stream differs only in its header dates), and `make handoff` (with the spare report, the hold cell classes and the model comparison, 1,293 figures within the bar), `make capture_report`, `make timing_sims`, `make power_reports` and `make front_end_hash` passed on that build. Its `make signoff SIGNOFF_ARGS=--release` ended in **SIGNOFF PASS** (30 checks passed, lock and record included; frozen, rebuilt, levels and faults do not apply), with every figure equal to the recorded sign-off's (`runs/signoff.csv`) but the simulator's run time. The recorded sign-off of the same layout ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record do not apply), and every own check of its `make signoff` passed, the slow-corner clock slew report included, but `floorplan.utilization`, which reads 64.2% against the 63% it allows (see Status). `signoff/pending` is empty. The SHA-256 of the stream's front-end layers, which a fix in metal must reproduce, is 308c88b259a6967cd052da05f70f7fd3fb4306a376b4d54cb542e3574e50010b (`make front_end_hash`). The runs are recorded in the run records Always-on clock distribution and Release 1.3.

Release 1.3 differs from release 1.2 in its clock distribution. The always-on part, from each clock pad to the clock gates, the test clock mux and the registers that no gate covers, is now laid out by rule in the tree stage before the tree builder runs: a feed cell beside each pad, sets of taps halved by place until one cell drives each, the gates gathered beside it, repeaters every 600 um along routes taken round the SRAMs, and cells sized from the routed and filled RC of release 1.2's trunks and the slow Liberty tables (*Rosetown-TCAL specification*, Clock structure). The ungated registers hang on a second tree delayed to the gated registers' median latency, and the tree builder works behind the gates alone. Every clock pin is within 150 ps at the slow corner with the fill, and the idle share of the standard-cell power fell from 14.45% to 11.31%, where release 1.2's trunk alone took 2.24 mW in idle (run record Idle power by part on the release 1.2 layout). The `tap_tck` pad moved to south slot 11, beside `core_clk`, so every clock pad faces rows; `test_mode` took its slot 19. The spare cells are as planned at release 1.2, and the spare check now compares the layout with the committed plan of release 1.2 (`flow/spares_plan.csv`) as well as with its own build's. The price is in hold cells and area: the gated branches are no longer padded against each other through an always-on trunk, so the layout carries 9,288 hold and input delay cells against 5,511, at 64.2% utilization against 61.3%, and the setup margin at the slow corner is +0.132 ns against 0.250 ns.

## Releases

| Release | Commit | Date | Verdict | Run record |
|---|---|---|---|---|
| 1.0 | `f829f81` | 2026-12-26 | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.0 |
| 1.1 | `974fcc7` | 2026-12-26 | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.1 |
| 1.2 | `6845561` | 2026-12-27 | SIGNOFF PASS, 30 checks, release run from a clean clone; own clock slew report fails (listed) | Release 1.2 |
| 1.3 | `a299143` | 2026-12-27 | SIGNOFF PASS, 30 checks, release run from a clean clone; own check `floorplan.utilization` fails (listed) | Release 1.3 |

## Targets and results

Figures come from the release run of commit `a299143` above and from the targets named in the last column, all on the release build, whose figures equal the recorded sign-off's; the runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns), setup uncertainty 0.2 ns, hold 0.05 ns, 5% OCV | +0.132 ns at the slow corner (func, bist), +1.064 ns fast (+0.250 and +1.309 ns at release 1.2) | sign-off, slack |
| Scan shift and capture | 25 MHz in test mode, 16 ns pin budget, `scan_en` timed | setup +1.877 ns slow, +4.631 ns fast; every class of capture path meets hold (scan enable +0.265 ns, shift +0.100 ns, former clock crossings +0.163 ns, SRAM reads +1.644 ns, other capture +0.074 ns at the fast corner) | sign-off, slack; `make capture_report` |
| Hold, all modes | slow and fast corner | +0.075 ns worst (fast corner) | sign-off, slack |
| Input bus | 5.8 ns max, 1.0 ns min against rx_clk | met in func and bist; port register skew 0.480 ns at the slow corner (0.5 ns allowed; 0.203 ns at release 1.2) | sign-off, slack and clocks |
| Output bus | 5.2 ns against tx_clk, core_clk / 2 | met; port register skew 0.196 ns at the slow corner (0.5 ns allowed; 0.021 ns at release 1.2) | sign-off, slack and clocks |
| Test pins, TAP | 16 ns in shift at 25 MHz, 40 ns against tap_tck | met | sign-off, slack |
| Clock pin slew | 150 ps at the typical corner | 60.6 ps worst of 13,261 register clock pins | sign-off, clocks |
| Clock slew at the slow corner | every clock network pin at most 150 ps at the slow corner in every mode, with the fill; each clock pad's own output net within its pad cell's slow-corner table figure at the net's load and 10 ps for the wire | every pin within 150 ps, worst 144.8 ps (a tree buffer behind a lane gate; release 1.2: 116 pins over, up to 234.8 ps); pad nets 185.3 of 196.7 ps (`core_clk`), 184.2 of 195.3 ps (`rx_clk`), 177.6 of 188.2 ps (`tap_tck`, 407.3 ps at release 1.2). The kit's input pad drives no faster than about 186 ps at any load | `make clock_slew` |
| Spare cells | groups within about 150 um of every point of the rows, about 1.5 to 2% of the standard-cell area | as planned at release 1.2: 94 groups, 1,786 cells, 30,017 um2 (1.67% of 1.799 mm2); every point of the rows within 142.3 um of a spare and within 152.4 um of a spare of each function; all spares where the committed plan of release 1.2 and the build's own plan place them, tied off | own check `spares` (items `spares`, `spares.committed`); `make handoff` spare report |
| Slew, load, fanout | Liberty and SDC limits | met at every corner and mode | sign-off, electrical |
| Timing with the metal fill | the same bars with the stream's fill in the extraction, grounded | setup +0.061 ns at the slow corner (+0.132 ns without), hold +0.075 ns, clock pin slew 64.2 ps | `make fill_timing` |
| Throughput | one slice every 64 cycles | 64 cycles, back-to-back slices | testbench `+test=workload` |
| Latency | at most 32 cycles plus one per pass beyond six (34 at eight passes) | 25 cycles | testbench `+test=workload` |
| Outline | square die within 7 mm2 (6,969,600 um2), 62% utilization | 2640 x 2640 um, 6.97 mm2. The final layout reads 64.2% (1.7987 mm2 of standard cells, spare, tree and hold cells included, over the core less the SRAMs), over the own check's 63% and the 62% planned (61.3% at release 1.2; the placed design reads 56.9%). The die is pad-limited: its 99 pads take 25 slots a side at 80 um between the corner cells, so the area is unchanged | own check `floorplan.utilization` (fails, listed under Status); placed design: `make check_floorplan_placed` |
| Cells | about 105,000, 15 SRAMs planned | 108,869 placed cells with the 1,786 spare cells and 9,288 hold and input delay cells (104,602 and 5,511 at release 1.2), 13 SRAMs (8 lanes + 5) | sign-off, placement; `make handoff` hold_classes.rpt |
| Static IR drop at the peak | 1.6% per rail at the peak workload (2% at 1.25 times) | 0.191% (2.29 mV) | sign-off, ir |
| Static IR drop, report | 2% at 1.25 times the peak; idle reported | 0.270% at 1.25 times the peak | `make power_reports` |
| Supply current density | under half the LEF DC limit at 1.25 times the peak | 41.5% of that limit on sign-off's currents; 20.2% at 1.25 times the peak on the report's own solve | own check `current_density` |
| Clock trunks | twice the minimum width from pad to the first gating level | 40 trunk nets from the pads to the gates on the double-width rule (the rest of the always-on distribution routed on it too), no default-width step over 2 um (longest 1.89 um) | own check `trunk_width` |
| Idle power | standard cells at most 15% of full load | 11.31% (3.65 of 32.27 mW), spare leakage included (14.45% at release 1.2) | own check `idle_power`; `make power_reports` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um (the kit's TM2.bR) | 5.00 um, no closer pair | own check `tm2_spacing` |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for power | no signal above Metal5 | sign-off, routing |
| Scan | eight chains on the data pads, 25 MHz shift | 8 chains of 1,649 flops, shifted end to end on the final netlist; load, capture and unload with the layout's delays at the slow and fast corners equal to zero delay (SRAM read registers excepted) | own checks `scan_shift`, floorplan; `make timing_sims` |
| Memory BIST | at speed, through the TAP | March C- on all 13 SRAMs passes on the final netlist, at zero delay and with the layout's delays at the slow and fast corners; injected stuck, coupling, write-recovery and last-compare faults are found in simulation | own check `bist_run`; `make timing_sims`; testbench `+test=bist_faults` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, from the final database | all built by `make handoff`, with SDF for simulation. The Liberty models (`rosetown_<corner>_<mode>.lib`, func and shift) carry the derates and the `core_clk` to `tx_clk` arc; all 1,293 figures compared with flat timing in func, shift and bist lie within the stated bar, the output bus 0.038 ns pessimistic at the slow corner; hold and input delay cells counted by class (hold_classes.rpt) | `make handoff`, `make model_check` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | sign-off, mutants |
| Power at the peak workload | reported | 43.4 mW at the typical corner, pads included | sign-off, power |
| Coverage | 90% of lines and branches | every line; one branch uncovered (the saturation of the discarded-slice counter) | sign-off, coverage |
| DRC | kit decks, no waiver | clean: main, front-end, wells and density decks (stream's own figures: Activ 38.8%, GatPoly 16.8%, lowest 80 um window 27.5% on Metal5); the extra rules are left out, as at every release of over 10,000 cells | sign-off, drc |
| LVS | every pin and port on its database net | clean: no open, short or port fault | sign-off, lvs |

## Status

Closed: release 1.3 is signed off by its release run (above). The always-on clock distribution is laid out by rule from the pads, the gates and the ungated registers, with every clock pin within 150 ps at the slow corner with the fill and the idle share at 11.31% (run record Always-on clock distribution), after the idle power was broken down by part on release 1.2 (run record Idle power by part on the release 1.2 layout). Every clock pad faces rows, and `make clock_slew` judges each pad's own net against its pad cell's table, failing on its kept bad case (`make clock_slew_pad_test`). The spare check compares the layout with the committed plan of release 1.2 as well as its own build's, failing on the kept bad plans (`make check_spares_test`). The own check `floorplan.utilization` reads the final layout's cells, where it read the placed design (56.9% against the 61.3% of the release 1.2 layout report). Scan capture is timed in `shift`, the timing with the metal fill passes, and the timing models are compared with flat timing in all three modes. The integration notes give the views, pad order, supplies, clocks, reset order, test procedures, the use of the spare cells and the known misses.

Open (those that touch integration are also listed in the integration notes as known misses):

- The final layout's utilization is 64.2%, over the 62% planned and the 63% that the own check `floorplan.utilization` allows, so that check fails and `make signoff` ends with a failure status. The tree builder now works behind the gates alone and no longer pads the shallow gated branches against the deep ones through an always-on trunk, so the branches differ in latency and the hold cells rose from 5,511 to 9,288 (0.046 mm2 more), and the 100 ps clock path limit behind the gates added 0.040 mm2 of tree cells. The die is pad-limited and unchanged. Clock-aware scan stitching and tree cells without the limit are the next steps (run record Always-on clock distribution).
- The setup margin at the slow corner is +0.132 ns (+0.061 ns with the fill), against +0.250 ns at release 1.2, and the input bus's capture registers spread by 0.480 ns of the 0.5 ns allowed, for the same cause.
- The timing models read the output bus pessimistic by the clock reconvergence credit that flat timing takes and a model can't, and the reset bounds at `rst_n` and `tap_trst_n`, which ignore the clock latency, can't be carried by an arc: a user times them by the flat figures that the integration notes give. The models' late clock-to-output arcs lie a few ps above flat timing for a cause not found, and their `IOVDD` voltage map reads the core voltage.
- The spare grid is even over the free rows rather than denser over the logic, since the logic fills the free rows evenly and the 150 um reach already takes 94 groups.
- The fill is extracted as grounded metal, the worse case the rules allow; floating fill and crosstalk are not analysed.
- The flow's repairs read the kit's newer cell views and sign-off the platform's, so the flow's own timing reads setup about 0.1 ns below sign-off on the same layout (-0.01 against +0.132 ns at the slow corner on release 1.3); the flow check of continuous integration times with the platform's views, as sign-off does.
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
