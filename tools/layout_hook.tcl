# the output bus misses by some 3 ns until the tree puts the tx_clk pad's delay into its reference, and repair
# would otherwise take the clock for out of reach and stop early on every other path
set_opt_config -close_reachable 1

# hold repair pads only the ends that miss its margin: by default it also keeps slack in hand at ends that meet it,
# which put 2,650 buffers ahead of the tower grid's compute registers, whose paths met hold by 0.12 ns without them
set ::hold_repair_options {-hold_missed_only}
