// ----------------------------------------------------------------------------
// periph_handshake.f  Sources of the periph_handshake testbench
// ----------------------------------------------------------------------------
--timescale 1ps/1ps
rtl/cdcs_sync.sv
rtl/cdcs_reset_sync.sv
rtl/cdcs_ahb_regs.sv
rtl/cdcs_cdc.sv
tb/unit/periph_handshake.sv
