// ----------------------------------------------------------------------------
// periph_ahb_regs.f  Sources of the periph_ahb_regs testbench
// ----------------------------------------------------------------------------
--timescale 1ps/1ps
rtl/cdcs_ahb_regs.sv
tb/unit/periph_ahb_regs.sv
