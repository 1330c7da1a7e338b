# the last repair may spend area for the last picoseconds: at the default price it stopped 77 ps short with
# room to spare (RSZ-9933)
set_opt_config -area_per_period 20

# test_mode, and scan_en outside shift, are held by case analysis, and sign-off still judges the slew on their nets:
# the last repair buffers nets of ports under case analysis too
set ::repair_design_extra {-case_ports}

# the round timed with the fill changes only a few cells at a time, each timed, so that the reroute of what it
# touches stays small: on release 1.5's layout it sized 28 cells for 0.058 ns
set ::fill_repair_options {-few_cells}
