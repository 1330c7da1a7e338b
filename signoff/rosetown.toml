include = "signoff/rosetown.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/rosetown.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# kit macros, simulated by the bench's model so that a run can inject SRAM faults
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# pad timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.macro_pin]]
name = ["g_pad_tx_data*.u_pad/pad", "g_pad_tx_ctrl*.u_pad/pad", "u_pad_tx_clk/pad", "u_pad_tap_tdo/pad"]
reason = "the output pads' own capacitance limit lies below the 5 pF board load that their tables cover"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.write_gray", "u_core.u_rx_fifo.read_gray", "u_core.u_tap.mbist_start", "u_core.u_mbist.busy", "u_core.u_mbist.done"]
reason = "Gray-coded FIFO pointers between rx_clk and core_clk, the BIST start level from the TAP, and the BIST busy and done levels back to it as one pair whose bits change a core cycle apart"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.g_entry[*].stored"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail_any", "u_core.u_mbist.fail_bits"]
to = ["u_core.u_tap.fail_capture"]
reason = "the failure bits stand still once done is set, and the TAP loads them only while its synchronized done is clear, last at the edge where it rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_core_reset_synchronizer.stage_2"]
modes = ["func", "bist"]
reason = "the chip reset is released in each domain by a reset synchronizer, the receive side after the core side"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously on TRST; the host releases it with TMS high, so the TAP stays in Test-Logic-Reset whichever TCK edge sees the release first"

# pad and bond-pad views, which the layout holds besides the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[decks]
# the main rules, as at a release of over 10,000 cells; the extra rules would take over an hour on this die
extra_rules = false
