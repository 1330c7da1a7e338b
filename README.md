# Rosetown-TCAL

Rosetown-TCAL is the tau energy calibrator and sorter chip of a Level-1 calorimeter trigger, in IHP SG13G2 with its pad ring. It receives 8 x 12 tower slices on a 48-bit source-synchronous bus, finds the local maxima of each slice, calibrates their energy in eight calibration lanes, each with its own 256 x 48 coefficient SRAM, and sends the eight highest calibrated maxima of every slice on a 12-bit forwarded bus. The core runs at 155 MHz. Four 256 x 64 SRAMs record or play back the last 32 input slices and one more keeps the last 85 output lists; memory BIST and a test access port are part of the design.

<img src="doc/layout.png" width="320" alt="layout of the die">

## Release 1.7

Release 1.7 is the layout of commit `d14ec06`, whose layout inputs last changed at `f9a935c` (`d14ec06` adds the sign-off record and the layout picture). Its recorded sign-off (`make signoff SIGNOFF_ARGS="--record -j 7"`, `runs/signoff.csv`) ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record do not apply), and every own check passed on that build: floorplan with utilization 60.8% of the 62% allowed, trunk width, current density, TopMetal2 spacing, spares, the kit's main and extra DRC decks on the pad ring and the kit's extra rules on the whole die (0 markers each), the simulation checks (reset, scan shift, BIST, idle power at 11.38%), the timing with the metal fill (+0.082 ns of setup at the slow corner with the fill, against +0.05 ns) and the clock slew at the slow corner with the fill (every pin within 150 ps, worst 139.4 ps). The recorded `make signoff` was stopped at the pad ring check, which then misread a marker of the seal ring's cell, and the own checks from there on ran as their own make runs on the same build, the pad ring check with its committed reading. Release 1.7 is signed off, and `signoff/pending` is empty. `make handoff`, `make capture_report`, `make power_reports` and `make timing_sims` passed on the recorded build. No release run from a clean clone of `d14ec06` has been made yet. The SHA-256 of the stream's front-end layers is b056dcd8cf860ea737146dfe7b5b5dff1d373073b1fa49a881099f2414d99e9f (`flow/front_end_hash.py`). The runs are recorded in the run record Release 1.7.

Release 1.7 differs from release 1.6 in its pad ring and its metal fill; the RTL is release 1.6's. Where an IOVDD pad abuts the pad after it, and where two VDD pads abut, the kit's pad cells break its contact space (Cnt.b) and TopVia2 space (TV2.b); the pad ring now has the kit's 1 um I/O filler between each such pair (south slots 16 and 17, west and north 11 and 12, east 1 and 2 and 23 and 24), and the seal ring sits 69.5 um from the die edge instead of 70 um to make room. The fill's own check now trims a fill piece at a width or space marker between two corners, and the stream's build stops on any fill width or space fault left on a layer, so that no Metal2 fill notch under 1 um (M2Fil.a1) remains. Two own checks run the kit's DRC decks where sign-off's DRC does not read: the main and extra decks on the pad ring cut out of the stream, since sign-off takes the kit's pads as black boxes, and the extra deck on the whole die, which sign-off leaves out on a design of over 10,000 cells. On release 1.6's stream the pad ring check fails with 289 Cnt.b and 44 TV2.b markers at the five pad pairs.

## Releases

| Release | Commit | Date | Signed off | Verdict | Run record |
|---|---|---|---|---|---|
| 1.0 | `f829f81` | 2026-12-26 | yes | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.0 |
| 1.1 | `974fcc7` | 2026-12-26 | yes | SIGNOFF PASS, 30 checks, release run from a clean clone | Release 1.1 |
| 1.2 | `6845561` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own clock slew report fails (listed) | Release 1.2 |
| 1.3 | `a299143` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own check `floorplan.utilization` fails (listed) | Release 1.3 |
| 1.4 | `5107a3a` | 2026-12-27 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; own checks `trunk_width` and `floorplan.utilization` (62.4% against 62%) fail | Balanced gated branches, scan order by branch and one set of views |
| 1.5 | `591c490` | 2026-12-28 | no | SIGNOFF PASS, 29 checks, recorded run; own checks `fill_timing` (+0.017 ns against +0.05 ns) and `clock_slew` (2 pins at 185.8 and 163.0 ps) fail | Release 1.5 |
| 1.6 | `fdf32d6` | 2026-12-28 | no | SIGNOFF PASS, 30 checks, release run from a clean clone; every own check of that release passes, but its stream breaks the kit's Cnt.b and TV2.b at five pad pairs and M2Fil.a1 at one fill piece, which sign-off's DRC does not read (the checks that find them came after it) | Release 1.6; Release 1.7 |
| 1.7 | `d14ec06` | 2026-12-29 | yes | SIGNOFF PASS, 29 checks, recorded run; every own check passes on that build | Release 1.7 |

Releases before 1.6 were not run through the two DRC checks that release 1.7 adds, so whether their streams break the kit's rules at their pads or in their fill is not known.

## Targets and results

Figures come from the recorded sign-off of the layout of commit `f9a935c` (`runs/signoff.csv`, committed at `d14ec06`) and from the targets named in the last column. `make handoff`, `make capture_report`, `make power_reports` and `make timing_sims` ran on the recorded build. The runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns), setup uncertainty 0.2 ns, hold 0.05 ns, 5% OCV | +0.162 ns at the slow corner (func, bist), +1.263 ns fast (+0.212 ns at release 1.6) | sign-off, slack |
| Receive clock | `rx_clk` within 2% of half the `core_clk` frequency, timed at its shortest period | 12.649 ns in func and bist; every `rx_clk` path met | sign-off, slack and sdc |
| Scan shift and capture | 25 MHz in test mode, 16 ns pin budget, `scan_en` timed | setup +4.066 ns slow, +5.572 ns fast; every class of capture path meets hold (scan enable +0.339 ns, shift +0.076 ns, former clock crossings +0.103 ns, SRAM reads +1.588 ns, other capture +0.055 ns at the fast corner) | sign-off, slack; `make capture_report` |
| Hold, all modes | slow and fast corner | +0.055 ns worst (fast corner; +0.051 ns at release 1.6) | sign-off, slack |
| Input bus | 5.8 ns max, 1.0 ns min against `rx_clk`; port register skew at most 0.5 ns | met in func and bist; port register skew 0.298 ns at the slow corner (0.332 ns at release 1.6) | sign-off, slack and clocks |
| Output bus | 5.2 ns against `tx_clk`, `core_clk` / 2; port register skew at most 0.5 ns | met; port register skew 0.314 ns at the slow corner (0.035 ns at release 1.6) | sign-off, slack and clocks |
| Test pins, TAP | 16 ns in shift at 25 MHz, 40 ns against `tap_tck` | met | sign-off, slack |
| Clock pin slew | 150 ps at the typical corner | 86.7 ps worst of 13,259 register clock pins (71.7 ps at release 1.6) | sign-off, clocks |
| Clock slew at the slow corner | every clock network pin at most 150 ps at the slow corner in every mode, with the fill; each clock pad's own output net within its pad cell's slow-corner table figure at the net's load and 10 ps for the wire | every pin within 150 ps, worst 139.4 ps at `core_clock_feed35441/A` and `clkbuf_6_1_0__000710_/A` (139.9 ps at release 1.6); pad nets 185.9 of 197.3 ps (`core_clk`), 184.3 of 195.3 ps (`rx_clk`), 184.8 of 196.0 ps (`tap_tck`). The kit's input pad drives no faster than about 186 ps at any load | `make clock_slew` |
| Spare cells | groups within about 150 um of every point of the rows, about 1.5 to 2% of the standard-cell area | as planned at release 1.2: 94 groups, 1,786 cells, 30,017 um2; all spares where the committed plan of release 1.2 and the build's own plan place them, tied off | own check `spares` (items `spares`, `spares.committed`); `make handoff` spare report |
| Slew, load, fanout | Liberty and SDC limits | met at every corner and mode | sign-off, electrical |
| Timing with the metal fill | the same bars with the stream's fill in the extraction, grounded; setup at least +0.05 ns at the slow corner | setup +0.082 ns at the slow corner (+0.162 ns without; +0.103 ns at release 1.6); hold +0.055 ns, clock pin slew 88.4 ps at the typical corner | `make fill_timing` |
| Throughput | one slice every 64 cycles | 64 cycles, back-to-back slices | testbench `+test=workload` |
| Latency | at most 32 cycles plus one per pass beyond six (34 at eight passes) | 25 cycles | testbench `+test=workload` |
| Readback | a frame within 200 cycles of its read, whatever slices follow | at most 40 cycles after the read at 4 lanes, 33 at 8 and 30 at 12, with `rx_clk` at half `core_clk` and 2% either side | testbench `+test=back_to_back`; `make lane_runs` |
| Outline | square die within 7 mm2 (6,969,600 um2), 62% utilization | 2640 x 2640 um, 6.97 mm2; the final layout reads 60.8% (1.7055 mm2 of standard cells, spare, tree and hold cells included, over the core less the SRAMs; 61.3% at release 1.6). The die is pad-limited: its 99 pads take 25 slots a side at 80 um between the corner cells, with a 1 um I/O filler between each pair of pads that may not abut | own check `floorplan.utilization`; placed design: `make check_floorplan_placed` |
| Cells | about 105,000, 15 SRAMs planned | 101,682 placed cells with the 1,786 spare cells and 847 hold and input delay cells (816 at release 1.6), 13 SRAMs (8 lanes + 5) | sign-off, placement; `make handoff` hold_classes.rpt |
| Static IR drop at the peak | 1.6% per rail at the peak workload (2% at 1.25 times) | 0.185% (2.22 mV) | sign-off, ir |
| Static IR drop, report | 2% at 1.25 times the peak; idle reported | 0.283% at 1.25 times the peak (0.266% at release 1.6) | `make power_reports` |
| Supply current density | under half the LEF DC limit at 1.25 times the peak | 37.5% of that limit on sign-off's currents; 21.8% at 1.25 times the peak on the report's own solve | own check `current_density`; `make power_reports` |
| Clock trunks | twice the minimum width from pad to the first gating level | 761 segments on 42 trunk nets at twice the minimum width or wider, pin tapers up to 1.89 um | own check `trunk_width` |
| Idle power | standard cells at most 15% of full load | 11.38% (3.488 of 30.638 mW), spare leakage included (11.21% at release 1.6) | `make power_reports`; own check `idle_power` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um (the kit's TM2.bR) | 5.00 um, no closer pair | own check `tm2_spacing` |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for power | no signal above Metal5 | sign-off, routing |
| Scan | eight chains on the data pads, 25 MHz shift | 8 chains of 1,648 to 1,649 flops, shifted end to end on the final netlist; load, capture and unload with the layout's delays at the slow and fast corners equal to zero delay (SRAM read registers excepted) | own checks `scan_shift`, floorplan; `make timing_sims` |
| Memory BIST | at speed, through the TAP | March C- on all 13 SRAMs passes on the final netlist, at zero delay and with the layout's delays at the slow and fast corners; injected stuck, coupling, write-recovery and last-compare faults are found in simulation | own check `bist_run`; `make timing_sims`; testbench `+test=bist_faults` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, from the final database | all built by `make handoff`, with SDF for simulation. The Liberty models (`rosetown_<corner>_<mode>.lib`, func and shift) carry the derates and the `core_clk` to `tx_clk` arc; all 1,293 figures compared with flat timing in func, shift and bist lie within the stated bar, the output bus 0.034 ns pessimistic at the slow corner; hold and input delay cells counted by class (hold_classes.rpt) | `make handoff`, `make model_check` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | sign-off, mutants |
| Power at the peak workload | reported | 40.4 mW at the typical corner, pads included | sign-off, power |
| Coverage | 90% of lines and branches | every line; one branch uncovered (the saturation of the discarded-slice counter) | sign-off, coverage |
| DRC | kit decks, no waiver | clean: main, front-end, wells and density decks (stream's own figures: Activ 38.77%, GatPoly 17.19%, lowest 80 um window 27.38% on Metal5). Sign-off's DRC takes the kit's pads as black boxes and leaves out the extra rules on a design of over 10,000 cells; the own checks run them there: the main and extra decks on the pad ring cut out of the stream, 345 um from the die edge inward, and the extra deck on the whole die, each with 0 markers. Both note apart the kit's recommended bond pad rules that the kit's bond pad on its I/O cell breaks by itself (Pad.fR, Pad.kR, Pad.d1R: 15,493 on the ring, 14,375 on the die), as sign-off's DRC notes its 1,118 Pad.fR markers | sign-off, drc; own checks `pad_ring_drc`, `extra_rules` |
| LVS | every pin and port on its database net | clean: no open, short or port fault | sign-off, lvs |

## Status

Release 1.7 is signed off: its recorded sign-off gave **SIGNOFF PASS** and every own check passed on that build; `signoff/pending` is empty.

Closed: the contact space (Cnt.b) and TopVia2 space (TV2.b) faults where the kit's supply pads abutted another pad, which release 1.6's stream had at five pad pairs, and the Metal2 fill notch under 1 um (M2Fil.a1) at (1406.383, 1141.560) um; the own checks `pad_ring_drc` and `extra_rules` run the kit's decks where sign-off's DRC does not read, and `make check_kit_drc_test`, part of `make ci`, sees the deck check fail on two abutted pad cells and pass with the filler between them. The items closed at release 1.6 stay closed: a lane read followed in the next core cycle by a write header is answered (`make lane_runs`, part of `make ci`), and the timing with the metal fill and the clock slew at the slow corner with the fill are met.

Open (those that touch integration are also listed in the integration notes as known misses):

- The kit's bond pad (`bondpad_70x70`) on its I/O cell, placed as the kit's flow places it, breaks three of the kit's recommended rules by itself: the exit length of the pad's metal (Pad.fR), no TopVia2 under the pad (Pad.kR) and the pad's space to the I/O cell's Activ (Pad.d1R). The own DRC checks count these apart and print them (on the pad ring: Pad.d1R 119, Pad.fR 1,118, Pad.kR 14,256), and sign-off's DRC notes the 1,118 Pad.fR markers the same way; they are not mended.
- Figures worse than release 1.6's, each in the run record Release 1.7 with its cause where it was traced, each within its limit: the output bus's port register skew, 0.314 ns against 0.035 ns (0.5 ns allowed), since the flow brings only the receive bus's registers to a common latency; the register clock pin slew at the typical corner, 86.7 ps against 71.7 ps (150 ps), on a tree leaf of 5 loads over 321 um; setup at the slow corner, +0.162 ns against +0.212 ns, and +0.082 ns against +0.103 ns with the fill (+0.05 ns required); the power report's static drop, 0.283% against 0.266% (2%); 847 hold and input delay cells against 816; and the idle share, 11.38% against 11.21% (15%).
- A stage is run again when the content of its inputs changes, except the extractions of the routed and ECO databases, which run again when their database or the extraction script is newer; an extraction's date line then changes the content that the next ECO round hashes, so that round and all after it run again, with the same result.
- The timing models read the output bus pessimistic by the clock reconvergence credit that flat timing takes and a model can't, and the reset bounds at `rst_n` and `tap_trst_n`, which ignore the clock latency, can't be carried by an arc (the models read `rst_n` up to 2.78 ns optimistic): a user times them by the flat figures that the integration notes give. The models' late clock-to-output arcs lie a few ps above flat timing for a cause not found, and their `IOVDD` voltage map reads the core voltage.
- The spare grid is even over the free rows rather than denser over the logic, since the logic fills the free rows evenly and the 150 um reach already takes 94 groups.
- The fill is extracted as grounded metal, the worse case the rules allow; floating fill and crosstalk are not analysed.
- OpenROAD and sign-off count each flop's unconditional internal power at full duty, the layout tool does not; by the layout tool's figure the idle share would be higher. SRAM power is an estimate (at most 1.84 mW at the peak by enabled cycles, against 0.06 mW from the models).
- The simulation delays carry no on-chip variation, the SRAMs' BIST-clock read delays are copies of their functional ones, and the 704 SRAM read registers are left out of the scan capture comparison.
- The global route still overflows the channels at the SRAM ends by a few tracks, which the detailed route clears.
- The testbench and sign-off's function checks simulate the SRAMs with the testbench's own model, which follows the kit's model unless a run injects a fault; the own simulation checks on the netlists use the kit's model.
- Two sorter mutants survive (`sorted_valid` stuck at 1, seed key bit 2 stuck at 0), which fresh entries' higher seeds seem to make unreachable; no test was written for them. The MBIST status ordering rests on the crossing bound of one core period and on the design argument, since simulation shows no metastability. A read of the spy control directly behind its write is not tested. The `back_to_back` run counts the header pairs that meet one core cycle apart at the pins (two in each sweep of 51); the count at the decoder itself came from a probe outside the committed testbench, since sign-off's design check keeps the bench from reaching inside the design.
- The extra deck was not run on the whole of release 1.6's stream; its M2Fil.a1 marker was seen on the part around the notch.

The RTL was frozen at commit `b24f618` and changed after it in commit `6a752a9`, for idle power, for release 1.5 in commits `0ee4d24` (readback, packet word rate and spy state) and `932843c` (MBIST status and start bit), and for release 1.6 in commit `34d3e5d` (a header waits behind a lane read); release 1.7 did not change it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, testbench, mutants, coverage), the testbench's `back_to_back` run at every lane count from 4 to 12 (`make lane_runs`), the flow at full size from synthesis through the three ECO rounds (the third after a draft stream with its metal fill) with its checks and the equivalence proof, the sign-off command's early check on the placed design, the floorplan and scan target check, the formal proofs of the clock gates, and the test of the own DRC check on two pad cells, abutted and with the kit's I/O filler between them (`make check_kit_drc_test`). `make signoff` builds the layout to GDS and runs the whole sign-off and the own checks, among them the kit's DRC decks on the pad ring and the extra rules on the whole die (`make check_pad_ring_drc`, about 35 minutes, and `make check_extra_rules`, about 80 minutes, at 7 threads) and the timing with the metal fill (`make fill_timing`) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars). `make handoff` writes the hand-off views into `build/handoff/` and compares the timing models with flat timing in every mode, `make capture_report` gives the shift-mode timing by class of path, `make power_reports` writes the power, drop and current density reports into `build/reports/power/`, and `make timing_sims` runs BIST and scan capture on the final netlist with the layout's delays. `make clock_slew` reads the slew at every clock pin with the fill, `make front_end_hash` prints the SHA-256 of the stream's front-end layers, `make handoff` also writes the spare cell report, and `flow/spare_nearest.py` lists the free spares nearest to an instance or a point.

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `PDK_ROOT`, the OpenROAD flow platform files under `FLOW_HOME`, OpenROAD, KLayout, Verilator and SymbiYosys. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` holds every generated file and is not committed.

## Documents

The specification, the interface (ports, frames, registers, resets and the outcome wherever requests meet), the design review table and the integration notes are in `doc/`. Constraints by mode are in `constraints/`, the flow's stage scripts in `flow/`, the sign-off configuration, its open items and the own checks in `signoff/`, the formal proofs in `tests/formal/`, and the run records in `runs/`.
