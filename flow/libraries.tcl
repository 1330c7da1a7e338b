set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# the platform's views, which sign-off reads too
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# corners
# the kit's fast SRAM view is characterized at -55 C, the nearest to the fast corner's -40 C
set fast_libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
set slow_libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

set typical_libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]

# the slow views are read last, so that a session without scenes times the slow corner
foreach library [concat $typical_libraries $fast_libraries $slow_libraries] {
    read_liberty $library
}
