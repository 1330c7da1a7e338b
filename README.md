# Rosetown-TCAL

Rosetown-TCAL is the tau energy calibrator and sorter chip of a Level-1 calorimeter trigger, in IHP SG13G2 with its pad ring. It receives 8 x 12 tower slices on a 48-bit source-synchronous bus, finds the local maxima of each slice, calibrates their energy in eight calibration lanes, each with its own 256 x 48 coefficient SRAM, and sends the eight highest calibrated maxima of every slice on a 12-bit forwarded bus. The core runs at 155 MHz. Four 256 x 64 SRAMs record or play back the last 32 input slices and one more keeps the last 85 output lists; memory BIST and a test access port are part of the design.

<img src="doc/layout.png" width="320" alt="layout of the die">

## Release 1.4

Release 1.4 is the layout of commit `5107a3a`, whose layout inputs last changed at `5fa1edb`. It replaces release 1.3 as the base on which the next functional fix will be made in the metal layers alone. A clean clone of `5fa1edb`, brought to `5107a3a` (which adds the sign-off record and the layout picture alone), with the locked limits beside it, built the layout that the recorded sign-off passed (every database and the final DEF equal to the recorded build's; the stream differs only in 396 header date records of 21,308,246), and `make handoff` (with the spare report, the hold cell classes and the model comparison), `make capture_report`, `make timing_sims`, `make power_reports` and `make front_end_hash` passed on that build. Its `make signoff SIGNOFF_ARGS=--release` ended in **SIGNOFF PASS** (30 checks passed, lock and record included; frozen, rebuilt, levels and faults do not apply), with every recorded figure within the record's bar. Release 1.4 is not signed off: the own checks `trunk_width` (4 segments of a trunk at the default width) and `floorplan.utilization` (62.4% against the 62% the outline is planned at) fail, and both stand in `signoff/pending` with their figures; every other own check passed (clock slew, timing with the fill, idle power, current density, spares and the simulation checks). The recorded sign-off of the same layout ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record do not apply), and the own checks of its `make signoff` passed (the clock slew report, the timing with the fill, idle power at 10.98%, current density, TopMetal2 spacing, spares and the simulation checks) but `trunk_width`, which fails on 4 segments (see Status), and `floorplan`, which could not run in that build's folder. The SHA-256 of the stream's front-end layers, which a fix in metal must reproduce, is 707e113e1a1abfac0873bef29b1930a90fc5d861217ee01dab5410543bfa424b (`make front_end_hash`). The runs are recorded in the run records Balanced gated branches, scan order by branch and one set of views, and Release 1.4.

Release 1.4 differs from release 1.3 in three ways (*Rosetown-TCAL specification*, Clock structure and Test). Every gate's tree is brought to one insertion delay, the latest gate's mean register latency, by buffers right behind the earlier gates, where they switch only while the gate is open; the ungated registers' tree reaches the same latency through a chain of buffers alone, and the receive bus's capture registers are brought to it too. The tree builder's cells are set to size 4 and sized up only where a net reads over its aim, which gave back most of the area that the 100 ps clock path limit had cost. The scan chains keep each gated branch's registers together (104 links between branches, against 6,063 for the order by location). And synthesis, every layout stage, every own check and the hand-off views read one set of Liberty views, sign-off's, named once in `flow/views.mk`, so the flow's setup figure now lies within a few ps of sign-off's where it lay 0.14 ns below. The hold and input delay cells fell from 9,288 to 1,765 (5,511 at release 1.2), the receive bus's port register skew from 0.480 to 0.234 ns at the slow corner, the output bus's from 0.196 to 0.045 ns, and the idle share is 10.98%. Three targets of release 1.4 are missed and listed under Status: the final layout reads 62.4% utilization against the 62% planned, the slow-corner setup margin is +0.202 ns (+0.159 ns with the fill) against release 1.2's +0.250 ns (+0.240 ns), and the receive bus's port register skew is 0.234 ns against release 1.2's 0.203 ns. The routed layout read -0.546 ns before the first ECO round, which took 3,443 setup repair buffers; the setup repair cells of the layout take 0.141 mm2 against 0.103 mm2 at release 1.3.

## Releases

| Release | Commit | Date | Signed off | Verdict | Run record |
|---|---|---|---|---|---|
| 1.0 | `f829f81` | 2026-12-26 | yes | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.0 |
| 1.1 | `974fcc7` | 2026-12-26 | yes | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.1 |
| 1.2 | `6845561` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own clock slew report fails (listed) | Release 1.2 |
| 1.3 | `a299143` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own check `floorplan.utilization` fails (listed) | Release 1.3 |
| 1.4 | `5107a3a` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own checks `trunk_width` and `floorplan.utilization` (62.4% against 62%) fail, setup margin and receive port skew targets missed (listed) | Balanced gated branches, scan order by branch and one set of views |

## Targets and results

Figures come from the recorded sign-off of the layout of commit `5fa1edb` (`runs/signoff.csv`, committed at `5107a3a`) and from the targets named in the last column, run on the clean clone's build of the same layout, whose databases and final DEF equal the recorded build's; the runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns), setup uncertainty 0.2 ns, hold 0.05 ns, 5% OCV; setup at least release 1.2's +0.250 ns | +0.202 ns at the slow corner (func, bist), +3.662 ns fast (+0.132 ns at release 1.3, +0.250 ns at release 1.2): missed, listed | sign-off, slack |
| Scan shift and capture | 25 MHz in test mode, 16 ns pin budget, `scan_en` timed | setup +5.398 ns slow, +6.046 ns fast; every class of capture path meets hold (scan enable +0.230 ns, shift +0.109 ns, former clock crossings +0.150 ns, SRAM reads +1.633 ns, other capture +0.076 ns at the fast corner) | sign-off, slack; `make capture_report` |
| Hold, all modes | slow and fast corner | +0.076 ns worst (fast corner) | sign-off, slack |
| Input bus | 5.8 ns max, 1.0 ns min against rx_clk; port register skew at most release 1.2's 0.203 ns | met in func and bist; port register skew 0.234 ns at the slow corner (0.5 ns allowed; 0.480 ns at release 1.3, 0.203 ns at release 1.2): missed, listed | sign-off, slack and clocks |
| Output bus | 5.2 ns against tx_clk, core_clk / 2 | met; port register skew 0.045 ns at the slow corner (0.5 ns allowed; 0.196 ns at release 1.3) | sign-off, slack and clocks |
| Test pins, TAP | 16 ns in shift at 25 MHz, 40 ns against tap_tck | met | sign-off, slack |
| Clock pin slew | 150 ps at the typical corner | 74.6 ps worst of 13,261 register clock pins (60.6 ps at release 1.3, whose tree builder kept its larger cells) | sign-off, clocks |
| Clock slew at the slow corner | every clock network pin at most 150 ps at the slow corner in every mode, with the fill; each clock pad's own output net within its pad cell's slow-corner table figure at the net's load and 10 ps for the wire | every pin within 150 ps, worst 139.3 ps (the `core_clk` feed cell's input; worst tree builder pin 133.4 ps); pad nets 185.7 of 197.1 ps (`core_clk`), 178.1 of 188.7 ps (`rx_clk`), 177.5 of 188.2 ps (`tap_tck`). The kit's input pad drives no faster than about 186 ps at any load | `make clock_slew` |
| Spare cells | groups within about 150 um of every point of the rows, about 1.5 to 2% of the standard-cell area | as planned at release 1.2: 94 groups, 1,786 cells, 30,017 um2 (1.67% of 1.799 mm2); every point of the rows within 142.3 um of a spare and within 152.4 um of a spare of each function; all spares where the committed plan of release 1.2 and the build's own plan place them, tied off | own check `spares` (items `spares`, `spares.committed`); `make handoff` spare report |
| Slew, load, fanout | Liberty and SDC limits | met at every corner and mode | sign-off, electrical |
| Timing with the metal fill | the same bars with the stream's fill in the extraction, grounded; setup at least release 1.2's +0.240 ns | setup +0.159 ns at the slow corner (+0.202 ns without), hold +0.077 ns, clock pin slew 74.9 ps: the bar of +0.05 ns is met, release 1.2's figure missed, listed | `make fill_timing` |
| Throughput | one slice every 64 cycles | 64 cycles, back-to-back slices | testbench `+test=workload` |
| Latency | at most 32 cycles plus one per pass beyond six (34 at eight passes) | 25 cycles | testbench `+test=workload` |
| Outline | square die within 7 mm2 (6,969,600 um2), 62% utilization | 2640 x 2640 um, 6.97 mm2. The final layout reads 62.4% (1.7484 mm2 of standard cells, spare, tree and hold cells included, over the core less the SRAMs), over the 62% planned (64.2% at release 1.3, 61.3% at release 1.2): missed, pending row `floorplan.utilization`. The die is pad-limited: its 99 pads take 25 slots a side at 80 um between the corner cells, so the area is unchanged | own check `floorplan.utilization`; placed design: `make check_floorplan_placed` |
| Cells | about 105,000, 15 SRAMs planned | 105,925 placed cells with the 1,786 spare cells and 1,765 hold and input delay cells (9,288 at release 1.3, 5,511 at release 1.2), 13 SRAMs (8 lanes + 5) | sign-off, placement; `make handoff` hold_classes.rpt |
| Static IR drop at the peak | 1.6% per rail at the peak workload (2% at 1.25 times) | 0.199% (2.39 mV) | sign-off, ir |
| Static IR drop, report | 2% at 1.25 times the peak; idle reported | 0.280% at 1.25 times the peak (0.270% at release 1.3) | `make power_reports` |
| Supply current density | under half the LEF DC limit at 1.25 times the peak | 43.9% of that limit on sign-off's currents (41.5% at release 1.3); 19.8% at 1.25 times the peak on the report's own solve | own check `current_density`; `make power_reports` |
| Clock trunks | twice the minimum width from pad to the first gating level | 40 trunk nets from the pads to the gates on the double-width rule, but 4 segments of `core_clock31685` routed at the default width: missed, listed | own check `trunk_width` (fails) |
| Idle power | standard cells at most 15% of full load | 10.98% (3.442 of 31.362 mW), spare leakage included (11.31% at release 1.3) | `make power_reports`; own check `idle_power` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um (the kit's TM2.bR) | 5.00 um, no closer pair | own check `tm2_spacing` |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for power | no signal above Metal5 | sign-off, routing |
| Scan | eight chains on the data pads, 25 MHz shift | 8 chains of 1,649 flops, shifted end to end on the final netlist; load, capture and unload with the layout's delays at the slow and fast corners equal to zero delay (SRAM read registers excepted) | own checks `scan_shift`, floorplan; `make timing_sims` |
| Memory BIST | at speed, through the TAP | March C- on all 13 SRAMs passes on the final netlist, at zero delay and with the layout's delays at the slow and fast corners; injected stuck, coupling, write-recovery and last-compare faults are found in simulation | own check `bist_run`; `make timing_sims`; testbench `+test=bist_faults` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, from the final database | all built by `make handoff`, with SDF for simulation. The Liberty models (`rosetown_<corner>_<mode>.lib`, func and shift) carry the derates and the `core_clk` to `tx_clk` arc; all 1,293 figures compared with flat timing in func, shift and bist lie within the stated bar, the output bus 0.035 ns pessimistic at the slow corner; hold and input delay cells counted by class (hold_classes.rpt) | `make handoff`, `make model_check` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | sign-off, mutants |
| Power at the peak workload | reported | 42.7 mW at the typical corner, pads included | sign-off, power |
| Coverage | 90% of lines and branches | every line; one branch uncovered (the saturation of the discarded-slice counter) | sign-off, coverage |
| DRC | kit decks, no waiver | clean: main, front-end, wells and density decks (stream's own figures: Activ 38.8%, GatPoly 16.8%, lowest 80 um window 27.5% on Metal5); the extra rules are left out, as at every release of over 10,000 cells | sign-off, drc |
| LVS | every pin and port on its database net | clean: no open, short or port fault | sign-off, lvs |

## Status

Release 1.4 is not signed off. Its release run (**SIGNOFF PASS**, 30 checks, on a clean clone of `5107a3a`) and its recorded sign-off (29 checks, `runs/signoff.csv`) passed every check of the sign-off command, but the own checks `trunk_width` and `floorplan.utilization` fail and stand in `signoff/pending`. Every gate's tree is brought to one insertion delay behind the gates, the ungated registers' tree and the receive bus's capture registers to the same, and the tree builder's cells are sized down and back up by their nets (run record Balanced gated branches, scan order by branch and one set of views); the hold and input delay cells fell to 1,765 (9,288 at release 1.3, 5,511 at release 1.2), each class below release 1.2's but the receive inputs' delay cells (238 against 189; the capture registers now sit at the common latency). The scan chains keep each gated branch together (104 links between branches), and the scan shift hold cells fell from 3,812 to 25. One set of Liberty views, sign-off's, named in `flow/views.mk`, is read by synthesis, every layout stage, every own check and the hand-off views; the flow's setup figure lies within a few ps of sign-off's. On the clean clone's identical build every clock pin is within 150 ps at the slow corner with the fill, the timing with the fill passes, the idle share is 10.98%, `make handoff` (1,293 model figures within the bar), `make capture_report`, `make timing_sims` and `make power_reports` pass, and the front-end hash is recorded. The integration notes give release 1.4's model figures.

Open (those that touch integration are also listed in the integration notes as known misses):

- The own check `trunk_width` fails on the recorded layout: 4 segments of the `core_clk` trunk net `core_clock31685` on Metal5, near (1483, 861) um, were routed at the default width, where the detailed router reported wire of 5 nets that could not keep its non-default rule away from pins and wrote it as taper. The design review (R12) asks for every trunk at twice the minimum width, so `make signoff` ends with a failure status (pending row `trunk_width`).
- The final layout reads 62.4% utilization, over the 62% that the outline is planned at, so the own check `floorplan.utilization` fails (pending row `floorplan.utilization`).
- The slow-corner setup margin is +0.202 ns (+0.159 ns with the fill) against release 1.2's +0.250 ns (+0.240 ns), and the receive bus's port register skew 0.234 ns against release 1.2's 0.203 ns. The setup repair after routing took 3,443 buffers in the first ECO round and the layout's setup repair cells take 0.141 mm2 against 0.103 mm2 at release 1.3; larger setup margins in the ECO rounds cost area (63.0% with 300 ps in hand) and broke a later round. One structure, a common latency by delay behind the gates, was carried through with its settings; a second (gates assigned by data flow, or one latency reached by the tree builder's own balancing) was not built.
- The router sets aside the trunk rule of a `tap_tck` hop net for its guides where it runs through the crowded channel at an SRAM's east end; the flow now prints such nets instead of stopping, and the rule stays on the net.
- The timing models read the output bus pessimistic by the clock reconvergence credit that flat timing takes and a model can't, and the reset bounds at `rst_n` and `tap_trst_n`, which ignore the clock latency, can't be carried by an arc: a user times them by the flat figures that the integration notes give. The models' late clock-to-output arcs lie a few ps above flat timing for a cause not found, and their `IOVDD` voltage map reads the core voltage.
- The spare grid is even over the free rows rather than denser over the logic, since the logic fills the free rows evenly and the 150 um reach already takes 94 groups.
- The fill is extracted as grounded metal, the worse case the rules allow; floating fill and crosstalk are not analysed.
- OpenROAD and sign-off count each flop's unconditional internal power at full duty, the layout tool does not; by the layout tool's figure the idle share would be higher. SRAM power is an estimate (at most 1.84 mW at the peak by enabled cycles, against 0.06 mW from the models).
- The simulation delays carry no on-chip variation, the SRAMs' BIST-clock read delays are copies of their functional ones, and the 704 SRAM read registers are left out of the scan capture comparison.
- The global route still overflows the channels at the SRAM ends by a few tracks, which the detailed route clears.
- The testbench and sign-off's function checks simulate the SRAMs with the testbench's own model, which follows the kit's model unless a run injects a fault; the own simulation checks on the netlists use the kit's model.

The RTL was frozen at commit `b24f618` and changed once after it, in commit `6a752a9`, for idle power (clock gates on the spy and list collars and the spy control registers), as the idle power check called for.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, testbench, mutants, coverage), the testbench's `back_to_back` run at every lane count from 4 to 12 (`make lane_runs`), the flow at full size from synthesis through both ECO rounds with its checks and the equivalence proof, the sign-off command's early check on the placed design, the floorplan and scan target check, and the formal proofs of the clock gates. `make signoff` builds the layout to GDS and runs the whole sign-off and the own checks, the timing with the metal fill (`make fill_timing`) among them (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars). `make handoff` writes the hand-off views into `build/handoff/` and compares the timing models with flat timing in every mode, `make capture_report` gives the shift-mode timing by class of path, `make power_reports` writes the power, drop and current density reports into `build/reports/power/`, and `make timing_sims` runs BIST and scan capture on the final netlist with the layout's delays. `make clock_slew` reads the slew at every clock pin with the fill, `make front_end_hash` prints the SHA-256 of the stream's front-end layers, `make handoff` also writes the spare cell report, and `flow/spare_nearest.py` lists the free spares nearest to an instance or a point.

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `PDK_ROOT`, the OpenROAD flow platform files under `FLOW_HOME`, OpenROAD, KLayout, Verilator and SymbiYosys. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` holds every generated file and is not committed.

## Documents

The specification, the interface (ports, frames, registers, resets and the outcome wherever requests meet), the design review table and the integration notes are in `doc/`. Constraints by mode are in `constraints/`, the flow's stage scripts in `flow/`, the sign-off configuration, its open items and the own checks in `signoff/`, the formal proofs in `tests/formal/`, and the run records in `runs/`.
