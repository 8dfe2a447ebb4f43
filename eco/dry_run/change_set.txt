# ------------------------------------------------------------------------------
# change_set.txt  Registers that the dry run changes or adds
# ------------------------------------------------------------------------------
# hclk: DONE waits for BUSY to fall after a finished handshake
register u_ahb_regs.done$_SDFF_PP0_
new u_ahb_regs.finish_pending$_SDFF_PP0_
# clk_dsp: write enables of work-buffer macros A3, B1 and B3, held back by
# write_ready in the first cycle after reset release
register u_work_memory.pin_we[0][3]$_DFF_P_
register u_work_memory.pin_we[1][1]$_DFF_P_
register u_work_memory.pin_we[1][3]$_DFF_P_
new u_work_memory.write_ready$_DFF_P_
# Version 0x03: the tie cell of bit 0, u_ahb_regs.gen_version[0].u_bit, turns
# from TIELOx1 to TIEHIx1. No register and no output cone changes.
