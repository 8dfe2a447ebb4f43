# ------------------------------------------------------------------------------
# settings.tcl  Settings of release 1.4
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. g150_base settings.tcl]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The held request's registers pull the crossing's hclk synchronizers toward
# the snapshot, and four hclk clusters left one 29.4 um from every cluster
# (27.2 um from a spare flip-flop, against the reach of 24), so up to six
# may be laid.
set spare_hclk_clusters 6

# ------------------------------------------------------------------------------
# Clock trim
# ------------------------------------------------------------------------------
# The tree stage left the macro branch 11 ps late of the SS plan on average
# (BUFx6f root and one delay buffer), and routing put two macros 0.3 ps past
# its edge. The func round may give the trunk's last buffer, which drives the
# register trees and not the macro branch, another threshold flavor.
set clock_trim_cells {clk_trunk_end*}
