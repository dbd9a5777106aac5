# ============================================================
# picture.tcl   layout picture from a DEF
# ============================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the grid; supply nets and fill stay hidden.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Congestion or DRC markers in the router's report format, when given.
if {[info exists ::env(PICTURE_MARKERS)] && [file exists $::env(PICTURE_MARKERS)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] markers $::env(PICTURE_MARKERS)]
    gui::select_marker_category $markers
}

# The view has no extent of its own offscreen, so the die is named.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
