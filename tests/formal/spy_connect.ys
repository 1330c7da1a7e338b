# sram 0
connect -set ungated.g_sram[0].u_sram.u_macro.read_port sram_data_0
connect -set gated.g_sram[0].u_sram.u_macro.read_port sram_data_0
connect -set ungated_access_0 ungated.g_sram[0].u_sram.u_macro.access_seen
connect -set gated_access_0 gated.g_sram[0].u_sram.u_macro.access_seen
connect -set ungated_sram_clock[0] ungated.g_sram[0].u_sram.u_macro.macro_clock
connect -set gated_sram_clock[0] gated.g_sram[0].u_sram.u_macro.macro_clock

# sram 1
connect -set ungated.g_sram[1].u_sram.u_macro.read_port sram_data_1
connect -set gated.g_sram[1].u_sram.u_macro.read_port sram_data_1
connect -set ungated_access_1 ungated.g_sram[1].u_sram.u_macro.access_seen
connect -set gated_access_1 gated.g_sram[1].u_sram.u_macro.access_seen
connect -set ungated_sram_clock[1] ungated.g_sram[1].u_sram.u_macro.macro_clock
connect -set gated_sram_clock[1] gated.g_sram[1].u_sram.u_macro.macro_clock

# sram 2
connect -set ungated.g_sram[2].u_sram.u_macro.read_port sram_data_2
connect -set gated.g_sram[2].u_sram.u_macro.read_port sram_data_2
connect -set ungated_access_2 ungated.g_sram[2].u_sram.u_macro.access_seen
connect -set gated_access_2 gated.g_sram[2].u_sram.u_macro.access_seen
connect -set ungated_sram_clock[2] ungated.g_sram[2].u_sram.u_macro.macro_clock
connect -set gated_sram_clock[2] gated.g_sram[2].u_sram.u_macro.macro_clock

# sram 3
connect -set ungated.g_sram[3].u_sram.u_macro.read_port sram_data_3
connect -set gated.g_sram[3].u_sram.u_macro.read_port sram_data_3
connect -set ungated_access_3 ungated.g_sram[3].u_sram.u_macro.access_seen
connect -set gated_access_3 gated.g_sram[3].u_sram.u_macro.access_seen
connect -set ungated_sram_clock[3] ungated.g_sram[3].u_sram.u_macro.macro_clock
connect -set gated_sram_clock[3] gated.g_sram[3].u_sram.u_macro.macro_clock

# control registers
connect -set ungated_control ungated.state,ungated.capturing,ungated.record_slot,ungated.slots_recorded,ungated.slices_recorded,ungated.play_slot,ungated.play_loading,ungated.play_timer,ungated.stream_access,ungated.stream_write,ungated.stream_address,ungated.read_pending,ungated.read_address_held,ungated.read_access,ungated.clock_enable,ungated.play_stage_a,ungated.play_stage_b,ungated.play_stage_c,ungated.play_index_a,ungated.play_index_b,ungated.play_index_c,ungated.read_stage_b,ungated.read_stage_c
connect -set gated_control gated.state,gated.capturing,gated.record_slot,gated.slots_recorded,gated.slices_recorded,gated.play_slot,gated.play_loading,gated.play_timer,gated.stream_access,gated.stream_write,gated.stream_address,gated.read_pending,gated.read_address_held,gated.read_access,gated.clock_enable,gated.play_stage_a,gated.play_stage_b,gated.play_stage_c,gated.play_index_a,gated.play_index_b,gated.play_index_c,gated.read_stage_b,gated.read_stage_c

# first collar
connect -set ungated_collar ungated.g_sram[0].u_collar.mode,ungated.g_sram[0].u_collar.access,ungated.g_sram[0].u_collar.write,ungated.g_sram[0].u_collar.read,ungated.g_sram[0].u_collar.data,ungated.g_sram[0].u_collar.check,ungated.g_sram[0].u_collar.expect_value,ungated.g_sram[0].u_collar.address,ungated.g_sram[0].u_collar.check_delay,ungated.g_sram[0].u_collar.expect_delay,ungated.g_sram[0].u_collar.mode_previous,ungated.g_sram[0].u_collar.fail
connect -set gated_collar gated.g_sram[0].u_collar.mode,gated.g_sram[0].u_collar.access,gated.g_sram[0].u_collar.write,gated.g_sram[0].u_collar.read,gated.g_sram[0].u_collar.data,gated.g_sram[0].u_collar.check,gated.g_sram[0].u_collar.expect_value,gated.g_sram[0].u_collar.address,gated.g_sram[0].u_collar.check_delay,gated.g_sram[0].u_collar.expect_delay,gated.g_sram[0].u_collar.mode_previous,gated.g_sram[0].u_collar.fail
