# the last repair may spend area for the last picoseconds: at the default price it stopped 77 ps short with
# room to spare (RSZ-9933)
set_opt_config -area_per_period 20

# test_mode, and scan_en outside shift, are held by case analysis, and sign-off still judges the slew on their nets:
# the last repair buffers nets of ports under case analysis too
set ::repair_design_extra {-case_ports}
