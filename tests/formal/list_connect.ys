connect -set ungated.u_sram.u_macro.read_port sram_data
connect -set gated.u_sram.u_macro.read_port sram_data
connect -set ungated_access ungated.u_sram.u_macro.access_seen
connect -set gated_access gated.u_sram.u_macro.access_seen
connect -set ungated_sram_clock ungated.u_sram.u_macro.macro_clock
connect -set gated_sram_clock gated.u_sram.u_macro.macro_clock
