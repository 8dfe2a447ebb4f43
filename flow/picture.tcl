# ------------------------------------------------------------------------------
# picture.tcl  PNG of a placed layout from its DEF
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid and its M8 and M9 pins would hide the cells, and the
# display controls cannot be set without a window, so both are dropped from
# this copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
        odb::dbBTerm_destroy $term
    }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
