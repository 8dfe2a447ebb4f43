# ------------------------------------------------------------------------------
# settings.tcl  Settings of the 1.50 GHz grade, read after flow/settings.tcl
# ------------------------------------------------------------------------------
# Only what differs from release 1.0's block stands here.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The grade drops into the outline of release 1.0 and revision 1.1: the die
# is frozen, and the core keeps the margin of flow/settings.tcl.
set die_size        {206.928 268.920}

# Cell-area budget, cells after scan as the floorplan counts them. Revision
# 1.1's layout is release 1.0's netlist, 15,466.9 um2 after scan (61.83% of
# the core less the keep-out, with the macros), which routed at 16,161.5 um2
# of cells with 87 gcell edges over the router's reserve, none short of
# tracks, at the corners of the work-buffer channels. The grade may take 3%
# more at the floorplan, 63.7% with the macros: its extra cells land in the
# same channels, and a larger share would crowd the corners that are already
# over reserve. The floorplan stops when the budget is exceeded.
set cell_area_budget 15930.0

# ------------------------------------------------------------------------------
# Clock tree stage
# ------------------------------------------------------------------------------
# In the grade's first layout, repair hung a functional gate on the buffer
# that drives scan_out[1], and the views could not be written. Each scan_out
# port whose net has other loads gets a buffer of its own after the repairs.
set scan_out_buffer BUFx2_ASAP7_75t_L
