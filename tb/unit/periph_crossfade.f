// ----------------------------------------------------------------------------
// periph_crossfade.f  Sources of the periph_crossfade testbench
// ----------------------------------------------------------------------------
--timescale 1ps/1ps
tb/models/fakeram7_128x64.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/cdcs_sram_128x64.sv
rtl/cdcs_clock_gate.sv
rtl/cdcs_reset_sync.sv
rtl/cdcs_bank_memory.sv
rtl/cdcs_crossfade.sv
tb/unit/periph_crossfade.sv
