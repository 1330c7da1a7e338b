Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner in mode func, hold is the worst hold slack over modes and corners, utilization is standard-cell area over core area less SRAM area. Each row's record gives the reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - trial placement
     - 10
     - placement, ideal clocks
     - -3.19 (outputs only)
     - -46.3
     - not repaired
     - not routed
     - not routed
     - 67.2%
     - Trial synthesis and the lane count
   * - trial placement
     - 9
     - placement, ideal clocks
     - -3.20 (outputs only)
     - -46.5
     - not repaired
     - not routed
     - not routed
     - 60.9%
     - Trial synthesis and the lane count
   * - clock tree
     - 9
     - clock tree and repair
     - -0.19
     - -10.4
     - +0.10
     - not routed
     - not routed
     - 68.4%
     - Trial synthesis and the lane count
   * - clock tree trial
     - 8
     - clock tree and repair
     - -0.32
     - -13.3
     - +0.10
     - not routed
     - not routed
     - 61.3%
     - Trial synthesis and the lane count
   * - ECO round 2
     - 9
     - routed, ECO
     - -0.25
     - -8.24
     - +0.05
     - 1.1% of the die over capacity at global route
     - 0
     - 69.5%
     - Flow from placement to GDS at nine lanes
   * - sign-off dry run
     - 9
     - sign-off without function checks
     - -0.353
     - 
     - +0.095
     - 
     - not judged (stale GDS)
     - 
     - Sign-off dry run on the nine-lane layout
   * - ECO round 4
     - 8
     - routed, ECO, GDS
     - +0.02
     - 0
     - +0.07
     - 4,778 tracks on 2,752 edges at global route, all with free tracks
     - 0
     - 62.1%
     - Flow at eight lanes
   * - first complete sign-off
     - 8
     - sign-off, every group
     - -0.081
     - -0.132
     - +0.055
     - 
     - 0 router violations
     - 62.1%
     - Flow at eight lanes
   * - clock tree trials
     - 8
     - clock tree, before repair
     - -0.25 (150 um hops) to -0.05 (800 um)
     - 
     - not repaired
     - not routed
     - not routed
     - 
     - Clock tree for idle power
   * - trial layout, new tree
     - 8
     - routed, one ECO round, sign-off slack, clocks, electrical
     - +0.061
     - 0
     - +0.074
     - 
     - 0 router violations
     - 
     - Timing correlation and the last repair
   * - trial layout, gate feeds
     - 8
     - routed, one ECO round, idle power
     - 0.00 (flow timer)
     - 0
     - +0.07 (flow timer)
     - 
     - 0 router violations
     - 
     - Clock tree for idle power; idle power 19.22%
   * - gated RTL, two ECO rounds
     - 8
     - sign-off without the decks
     - +0.122
     - 0
     - +0.076
     - 5,877 tracks at global route, channels at the SRAM ends
     - 0 router violations
     - 60.2%
     - Timing correlation and the last repair; idle power 13.35%; electrical failed on one scan enable pin
   * - fill trial
     - 8
     - decks on the trial fill of the first layout
     - 
     - 
     - 
     - 
     - 0 (density included)
     - 
     - Layout fill for the density rules
   * - final sign-off
     - 8
     - sign-off, every group, recorded
     - +0.120
     - 0
     - +0.076
     - 5,877 tracks at global route, channels at the SRAM ends
     - 0
     - 60.2%
     - runs/signoff.csv; SIGNOFF PASS, every own check passes (idle power 13.35%)
   * - release dry run
     - 8
     - clean clone of 00ef033, sign-off with --release, views
     - +0.120
     - 0
     - +0.076
     - 5,877 tracks at global route, channels at the SRAM ends
     - 0
     - 60.2%
     - Release 1.0; SIGNOFF PASS with the lock not applicable, layout identical to the final sign-off's
   * - release 1.0
     - 8
     - clean clone of f829f81, sign-off with --release, views, reports, timing simulations
     - +0.120
     - 0
     - +0.076
     - 5,877 tracks at global route, channels at the SRAM ends
     - 0
     - 60.2%
     - Release 1.0; SIGNOFF PASS, 30 checks passed, every own check and report passes
   * - capture timing on release 1.0
     - 8
     - release 1.0 layout timed in shift with scan_en free (capture report)
     - +0.120
     - 0
     - -0.860 (shift, scan enable, 2,415 pins)
     - 5,877 tracks at global route, channels at the SRAM ends
     - 0
     - 60.2%
     - Scan capture timed in mode shift
   * - capture rebuild
     - 8
     - flow from global placement with scan_en timed, sign-off slack, electrical, clocks, crossings, parasitics
     - +0.121
     - 0
     - +0.075
     - 7,068 tracks at global route, channels at the SRAM ends
     - 0
     - 60.5%
     - Scan capture timed in mode shift; every class of capture path meets hold
   * - first sign-off of 1.1
     - 8
     - sign-off, every group, recorded
     - +0.121
     - 0
     - +0.075
     - 7,068 tracks at global route, channels at the SRAM ends
     - 0
     - 60.5%
     - SIGNOFF PASS; own trunk width check failed on one narrow step (fixed in the ECO), and grounded fill took setup to -0.024 ns (Timing with the metal fill)
   * - fill trials
     - 8
     - stream with 1.0/2.0 and 1.0/1.0 um fill clearance on Metal4/Metal5, fill timing and density report
     - +0.097, +0.076 with fill
     - 0
     - +0.075
     -
     - M5Fil.h missed in 5 windows with 2.0 um; none with 1.0 um
     - 60.5%
     - Timing with the metal fill
   * - final sign-off of 1.1
     - 8
     - sign-off, every group, recorded, with the trunk taper repair and the wider Metal4 and Metal5 fill
     - +0.121
     - 0
     - +0.075
     - 7,068 tracks at global route, channels at the SRAM ends
     - 0
     - 60.5%
     - runs/signoff.csv; SIGNOFF PASS, 29 checks passed
   * - release 1.1
     - 8
     - clean clone of 974fcc7, sign-off with --release, own checks with fill timing, views, reports, timing simulations
     - +0.121
     - 0
     - +0.075
     - 7,068 tracks at global route, channels at the SRAM ends
     - 0
     - 60.5%
     - Release 1.1; SIGNOFF PASS, 30 checks passed, every own check and report passes
   * - first build of 1.2
     - 8
     - spare cells, scan order by domain, tree with a 100 ps limit and trunks at half of it; flow to stream, fill timing, clock slew, idle power
     - +0.178
     - 0
     - +0.068
     - 3,370 tracks at global route, channels at the SRAM ends
     - not run
     - not measured
     - Clock tree slew at the slow corner; every clock pin within 150 ps, idle share 15.77% (fails); Hold cells by mode and class of path
   * - second build of 1.2
     - 8
     - tree without the limit, trunks at half the aim; clock slew, idle power
     - not measured
     - not measured
     - +0.067 (flow)
     - not measured
     - not run
     - not measured
     - Clock tree slew at the slow corner; idle share 15.06% (fails), trunk pins to 324 ps
   * - recorded sign-off of 1.2
     - 8
     - tree sized to the 100 ps aim alone; sign-off, every group, recorded; own checks with fill timing and clock slew
     - +0.250
     - 0
     - +0.069
     - not read
     - 0
     - 61.3%
     - runs/signoff.csv; SIGNOFF PASS, 29 checks passed; every own check passes but the clock slew report (116 trunk and branch pins over 150 ps at the slow corner); idle share 14.45%
   * - release 1.2
     - 8
     - clean clone of 6845561, sign-off with --release, own checks with fill timing and clock slew, views with the spare report, reports, timing simulations, front-end hash
     - +0.250
     - 0
     - +0.069
     - not read
     - 0
     - 61.3%
     - Release 1.2; SIGNOFF PASS, 30 checks passed; every own check passes but the clock slew report
   * - clock distribution by rule, structures A and B
     - 8
     - tree stage on placement estimates, global route; complete builds of B with the fill, clock slew and idle power
     - -0.30 to -0.06 at the global route
     - not read
     - not read
     - not read
     - 0 on the complete builds
     - not read
     - Always-on clock distribution; idle share 11.32% and 11.31%, 4 and 0 clock pins over 150 ps at the slow corner
   * - recorded sign-off of 1.3
     - 8
     - always-on distribution by rule, clock pads facing rows; sign-off, every group, recorded; own checks with fill timing and clock slew
     - +0.132
     - 0
     - +0.075
     - not read
     - 0
     - 64.2%
     - runs/signoff.csv; SIGNOFF PASS, 29 checks passed; every own check passes but floorplan.utilization (64.2%, 63% allowed); idle share 11.31%; clock slew passes
   * - release 1.3
     - 8
     - clean clone of f7071d6 brought to a299143, sign-off with --release, own checks with fill timing and clock slew, views with the spare report and hold cell classes, reports, timing simulations, front-end hash
     - +0.132
     - 0
     - +0.075
     - not read
     - 0
     - 64.2%
     - Release 1.3; SIGNOFF PASS, 30 checks passed; every own check passes but floorplan.utilization
   * - views alone, on release 1.3's structure
     - 8
     - final layout, flow report and sign-off's slack check
     - +0.064 (flow +0.06)
     - 0
     - +0.074
     - not read
     - 0
     - 64.8%
     - Balanced gated branches, scan order by branch and one set of views; the flow's figures now within 4 ps of sign-off's
   * - balanced branches, settings a to f
     - 8
     - tree stage and global route; c, d, e and f to the final layout
     - c +0.25, d -0.61, e -2.07, f -3.35 (flow)
     - not read
     - not read
     - not read
     - 0
     - c 61.4%, e 63.1%, f 63.0%
     - Balanced gated branches, scan order by branch and one set of views; c failed sign-off's port skew and the slow-corner clock slew, d to f rejected
   * - release 1.4, recorded
     - 8
     - layout of 5fa1edb, sign-off with --record, own checks; clean clone built beside it, clock slew, fill timing, views, reports, timing simulations, front-end hash
     - +0.202
     - 0
     - +0.076
     - not read
     - 0
     - 62.4%
     - Balanced gated branches, scan order by branch and one set of views; SIGNOFF PASS, 29 checks; own check trunk_width fails (4 segments), floorplan not run in that folder; release run on the clean clone of 5107a3a: SIGNOFF PASS, 30 checks
   * - release 1.4's RTL and flow, ``rx_clk`` at 12.649 ns
     - 8
     - final layout, flow figures and own check ``floorplan``
     - +0.099 (flow)
     - 0
     - not read
     - not read
     - 0
     - 62.2%
     - Release 1.5; 3,884 hold cells, 2,650 ahead of the compute registers; floorplan.utilization fails at 62.0%
   * - hold repair on missed ends alone, ECO setup margin 150 ps, release 1.4's RTL
     - 8
     - final layout, flow figures; an ECO trial with the repair held to few cells
     - +0.160 (flow); trial +0.096
     - 0
     - not read
     - not read
     - 0
     - 61.9%
     - Release 1.5; 532 hold cells; the first ECO round buffered 2,963 nets
   * - release 1.5, recorded
     - 8
     - layout of 2e178a2, sign-off with --record, own checks with fill timing and clock slew, views, capture report; clean clone built beside it, timing simulations, reports, front-end hash
     - +0.115
     - 0
     - +0.051
     - not read
     - 0
     - 61.4%
     - Release 1.5; SIGNOFF PASS, 29 checks; own checks fill_timing and clock_slew fail
   * - fill round on release 1.5's last ECO database, repeaters halfway along two clock routes, a hop driver sized up
     - 8
     - round timed on release 1.5's fill extraction, own stream, fill and extraction, slow corner read by the flow's scripts
     - +0.074 with the fill
     - 0
     - not read
     - not read
     - not read
     - not read
     - Release 1.6; tree net 163.1 to 74.4 ps; hop behind sg13g2_buf_16 162.3 ps; repeater on a 1,109 um hop route 337.0 ps
   * - release 1.6, recorded
     - 8
     - layout of 42842f0, sign-off with --record, own checks with fill timing and clock slew, views, capture report, timing simulations, reports, front-end hash; clean clone built beside it, release run (SIGNOFF PASS, 30 checks)
     - +0.212
     - 0
     - +0.051
     - not read
     - 0
     - 61.3%
     - Release 1.6; SIGNOFF PASS, 29 checks; every own check passes (+0.103 ns with the fill, worst clock pin 139.9 ps)
   * - release 1.6's stream, rebuilt from b01ebd1, through the kit's decks
     - 8
     - pad ring cut out of the stream, main and extra decks in flat mode; the extra deck on the part around the fill notch; each ordered pair of pad cells abutted, main deck
     - +0.212 (release 1.6)
     - 0
     - +0.051
     - not read
     - pad ring: Cnt.b 289, TV2.b 44; the part: M2Fil.a1 at (1406.383, 1141.560)
     - 61.3%
     - Release 1.7; IOVDD before any pad and two VDD pads may not abut; a 1 um I/O filler clears every pair
   * - first layout of the new pad ring
     - 8
     - layout through the ECO rounds with the fillers between pads and the seal ring 69.5 um from the die edge
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Release 1.7; own check trunk_width fails on a 2.31 um narrow step of core_clock33653 beside another net's wire; the taper cut-back then kept spacing corner to corner (0.70 um)
   * - release 1.7, recorded
     - 8
     - layout of f9a935c, sign-off with --record, own checks with the kit's decks on the pad ring and the whole die, fill timing and clock slew, views, capture report, timing simulations, reports, front-end hash
     - +0.162
     - 0
     - +0.055
     - not read
     - 0; own checks 0 markers on the ring and the die
     - 60.8%
     - Release 1.7; SIGNOFF PASS, 29 checks; every own check passes (+0.082 ns with the fill, worst clock pin 139.4 ps)
