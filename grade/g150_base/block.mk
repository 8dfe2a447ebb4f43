# ------------------------------------------------------------------------------
# block.mk  Block setup of the ECO-ready base of the 1.50 GHz grade, read by
#           the Makefile in the base's copy when BLOCK=grade/g150_base
# ------------------------------------------------------------------------------

# clk_dsp at 667 ps, as the grade.
export CDCS_DSP_PERIOD_PS := 667

# The base's settings: the grade's, then the spare plan.
export CDCS_BLOCK_SETUP := $(abspath grade/g150_base/settings.tcl)

BLOCK_FILES := grade/g150_base/block.mk grade/g150_base/settings.tcl grade/g150_base/spares.tcl \
               grade/g150/settings.tcl
