set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# the platform's views, which sign-off reads too
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# corners, in the one set of views that sign-off reads
source $::env(ROOT)/flow/views.tcl
set fast_libraries [corner_views fast]
set slow_libraries [corner_views slow]
set typical_libraries [corner_views typical]

# the slow views are read last, so that a session without scenes times the slow corner
foreach library [concat $typical_libraries $fast_libraries $slow_libraries] {
    read_liberty $library
}
