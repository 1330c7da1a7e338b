# Rosetown-TCAL

Rosetown-TCAL is the tau energy calibrator and sorter chip of a Level-1 calorimeter trigger, in IHP SG13G2 with its pad ring. It receives 8 x 12 tower slices on a 48-bit source-synchronous bus, finds the local maxima of each slice, calibrates their energy in eight calibration lanes, each with its own 256 x 48 coefficient SRAM, and sends the eight highest calibrated maxima of every slice on a 12-bit forwarded bus. The core runs at 155 MHz. Four 256 x 64 SRAMs record or play back the last 32 input slices and one more keeps the last 85 output lists; memory BIST and a test access port are part of the design.

<img src="doc/layout.png" width="320" alt="layout of the die">

## Targets and results

Figures come from the layout and stream of commit `c15cbf3`, by one whole sign-off run with `--record` (`make signoff SIGNOFF_ARGS=--record`, which ended in SIGNOFF PASS and whose figures are in `runs/signoff.csv`) and by the own checks of that `make signoff`; the runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns), setup uncertainty 0.2 ns, hold 0.05 ns, 5% OCV | +0.120 ns at the slow corner (func, bist), +3.79 ns fast; shift +4.98 ns | sign-off, slack |
| Hold, all modes | slow and fast corner | +0.076 ns worst (fast corner) | sign-off, slack |
| Input bus | 5.8 ns max, 1.0 ns min against rx_clk | met in func and bist | sign-off, slack and sdc |
| Output bus | 5.2 ns against tx_clk, core_clk / 2 | met; port register skew 0.062 ns at the slow corner (0.5 ns allowed) | sign-off, slack and clocks |
| Test pins, TAP | 16 ns in shift at 25 MHz, 40 ns against tap_tck | met | sign-off, slack |
| Clock pin slew | 150 ps at the typical corner | 71.6 ps worst of 13,261 register clock pins | sign-off, clocks |
| Slew, load, fanout | Liberty and SDC limits | met at every corner and mode | sign-off, electrical |
| Throughput | one slice every 64 cycles | 64 cycles, back-to-back slices | testbench `+test=workload` |
| Latency | at most 32 cycles plus one per pass beyond six (34 at eight passes) | 25 cycles | testbench `+test=workload` |
| Outline | square die within 7 mm2 (6,969,600 um2), 62% utilization | 2640 x 2640 um, 6.97 mm2; 60.2% (standard cells over the core less the SRAMs) | sign-off, goals and placement; layout report |
| Cells | about 105,000, 15 SRAMs planned | 103,655 placed cells, 13 SRAMs (8 lanes + 5) | sign-off, placement |
| Static IR drop | 1.6% per rail at the peak workload | 0.194% (2.33 mV) on VDD, 0.136% on VSS | sign-off, ir |
| Supply current density | under half the LEF DC limit at 1.25 times the peak | 40.8% of that limit | own check `current_density` |
| Clock trunks | twice the minimum width from pad to the first gating level | 127 trunk nets on the double-width rule, no default-width step over 2 um (longest 1.47 um) | own check `trunk_width` |
| Idle power | standard cells at most 15% of full load | 13.35% (4.13 of 30.95 mW) | own check `idle_power` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um (the kit's TM2.bR) | 5.00 um, no closer pair | own check `tm2_spacing` |
| Signal layers | Metal1 to Metal5, TopMetal1 and TopMetal2 for power | no signal above Metal5 | sign-off, routing |
| Scan | eight chains on the data pads, 25 MHz shift | 8 chains of 1,649 flops, shifted end to end on the final netlist | own checks `scan_shift`, floorplan |
| Memory BIST | at speed, through the TAP | March C- on all 13 SRAMs passes on the final netlist; injected stuck, coupling and write-recovery faults are found in simulation | own check `bist_run`; testbench `+test=bist_faults` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | sign-off, mutants |
| Power at the peak workload | reported | 41.9 mW at the typical corner, pads included | sign-off, power |
| Coverage | 90% of lines and branches | 100% of lines, 99.76% of branches | sign-off, coverage |
| DRC | kit decks, no waiver | clean: main, front-end, wells and density decks (Activ 39.5%, GatPoly 18.3%, lowest 800 um window 32.5% on Metal2) | sign-off, drc |
| LVS | every pin and port on its database net | clean: no open, short or port fault | sign-off, lvs |

## Status

The design is signed off. One `make signoff SIGNOFF_ARGS=--record` on the layout of commit `c15cbf3` ended in SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels and faults do not apply, and record wrote `runs/signoff.csv`), and every own check of that run passed. `signoff/pending` is empty. The run started from the build folder of the flow, not from a clean checkout: the flow was built stage by stage with the committed scripts, and CI rebuilds it from scratch.

Closed in this round, each at its cause (run records in `runs/`):

- Idle power fell from 35.9% to 13.35%. The measurement now takes every clock pin's activity from the simulation on extracted wires. The tree builder had padded every shallow branch ahead of its gate to the deepest gated branch (759 cells running in idle); the tree is now built with long hops and held once built (183 cells ahead of the gates on the trial layout). The spy buffer's control registers and the BIST collars of the spy and list SRAMs gained clock gates, which are proved formally to change no output (`make formal`).
- Setup: the flow extracts every routed stage as sign-off does and reads sign-off's corner scaling of capacitance, so its last repair closes against sign-off's figures. Two ECO rounds on the routed database, with SRAM capture skew on the routes, end at +0.120 ns at sign-off.
- Clock pin slew and capacitance: the skew buffers are sized for their load, the clock gates at the far ends of long tree wires get their own buffer, every repair keeps 10 to 15% of the limits in hand, and the ECO buffers scan enable, which case analysis had kept from repair.
- Clock trunk tapers: a scripted stage widens the default-width steps into pins on trunk nets where spacing allows.
- Density: a fill of the project's own puts Activ and GatPoly outside every cell and metal into the free space of each layer; every density rule passes.
- Mutants: new runs with injected SRAM faults and a test-mode run catch the former survivors; three that no test can reach are explained in the testbench record.

Known weaknesses, not measured by any check: the metal fill lies 0.42 um from signal wires and sign-off extracts the DEF without it; the testbench and sign-off's function checks simulate the SRAMs with the testbench's own model, which follows the kit's model unless a run injects a fault, while the own simulation checks on the netlists use the kit's model; a BIST fault at the last address of the last read element is not exercised; the global route still overflows the channels at the SRAM ends by a few tracks, which the detailed route clears; the design review's R21 (slew at the inputs of the clock gate feed buffers) is not measured.

Open: release 1.0 (a sign-off run with `--release` from a clean checkout), IR drop and current density at idle as well as at the peak, the BIST and scan simulations of the final netlist with the layout's delays (they run without delays now), and a comparison of the hand-off timing models with flat timing at the ports. `make handoff` builds every hand-off view from the final database; the views themselves are not yet checked against flat timing.

The RTL was frozen at commit `b24f618` and changed once after it, in commit `6a752a9`, for idle power (clock gates on the spy and list collars and the spy control registers), as the idle power check called for.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, testbench, mutants, coverage), the flow at full size from synthesis through both ECO rounds with its checks and the equivalence proof, the sign-off command's early check on the placed design, the floorplan and scan target check, and the formal proofs of the clock gates. `make signoff` builds the layout to GDS and runs the whole sign-off and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); `make handoff` writes the hand-off views into `build/handoff/`.

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `PDK_ROOT`, the OpenROAD flow platform files under `FLOW_HOME`, OpenROAD, KLayout, Verilator and SymbiYosys. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` holds every generated file and is not committed.

## Documents

The specification, the interface (ports, frames, registers, resets and the outcome wherever requests meet), the design review table and the integration notes are in `doc/`. Constraints by mode are in `constraints/`, the flow's stage scripts in `flow/`, the sign-off configuration, its open items and the own checks in `signoff/`, the formal proofs in `tests/formal/`, and the run records in `runs/`.
