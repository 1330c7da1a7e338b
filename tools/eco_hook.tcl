# the last repair may spend area for the last picoseconds: at the default price it stopped 77 ps short with
# room to spare (RSZ-9933)
set_opt_config -area_per_period 20
