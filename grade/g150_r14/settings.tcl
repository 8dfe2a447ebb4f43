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
