# ------------------------------------------------------------------------------
# block.mk  Block setup of the 1.50 GHz grade, read by the Makefile in the
#           grade's copy when BLOCK=grade/g150
# ------------------------------------------------------------------------------

# clk_dsp at 667 ps; every SDC of the grade reads it from here.
export CDCS_DSP_PERIOD_PS := 667

# The grade's settings, read after flow/settings.tcl.
export CDCS_BLOCK_SETUP := $(abspath grade/g150/settings.tcl)

BLOCK_FILES := grade/g150/block.mk grade/g150/settings.tcl
