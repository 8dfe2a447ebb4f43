# ------------------------------------------------------------------------------
# block.mk  Block setup of release 1.4, read by the Makefile in its copy
#           when BLOCK=grade/g150_r14
# ------------------------------------------------------------------------------

# clk_dsp at 667 ps, as the grade.
export CDCS_DSP_PERIOD_PS := 667

# The base's settings, then release 1.4's own.
export CDCS_BLOCK_SETUP := $(abspath grade/g150_r14/settings.tcl)

BLOCK_FILES := grade/g150_r14/block.mk grade/g150_r14/settings.tcl grade/g150_base/settings.tcl \
               grade/g150_base/spares.tcl grade/g150/settings.tcl
