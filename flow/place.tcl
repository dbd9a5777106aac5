# ============================================================
# place.tcl   slices, global placement and placed timing
# ============================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------
# Slices and global placement
# ------------------------------------------------------------

source [file join [file dirname [info script]] slices.tcl]

# The channel in front of each macro's pin edge keeps room for pin access
# and the hold buffers of the macro inputs, which placement otherwise fills
# with other logic. The blockages hold for global placement alone, since
# the legalizer takes any cell under one for a fault.
set channel_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(macro_master)} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $floorplan(macro_halo)}]
    lappend channel_blockages [create_blockage -region [list [expr {$x1 - $floorplan(channel)}] [expr {[$box yMin] / double($dbu)}] \
        $x1 [expr {[$box yMax] / double($dbu)}]] -max_density $floorplan(channel_density)]
}

# The adders of the coverage sums crowd around their register columns,
# whose flops block M2, and the global route overflowed along them.
lassign [lmap value $coverage_stripe {expr {$value / double($dbu)}}] stripe_x0 stripe_y0 stripe_x1 stripe_y1
set slice_height [expr {($stripe_y1 - $stripe_y0) / 16.0}]
foreach {first last density} $floorplan(coverage_density) {
    lappend channel_blockages [create_blockage -region [list $stripe_x0 [expr {$stripe_y0 + $first * $slice_height}] \
        $stripe_x1 [expr {$stripe_y0 + ($last + 1) * $slice_height}]] -max_density $density]
}

# Ports and clocks are ideal until the tree is built.
global_placement {*}$place(options) -density $place(density) -random_seed $place(seed)
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $build/check_setup.txt
check_chains $build/scan_chains.tsv

# ------------------------------------------------------------
# Placed timing, slow corner, ideal clock
# ------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/setup_worst.txt
report_tns -digits 1 > $build/setup_tns.txt
report_worst_slack -min -digits 1 > $build/hold_worst.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/hold_paths.txt
report_units $build/setup_by_unit.tsv 2000
run_hook place_reports

# ------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------

# Placed cells leave out taps, end caps and the macros.
set unit_cells [dict create]
set unit_area [dict create]
set unit_x [dict create]
set placed_cells 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tech(tap_master)} {
        continue
    }
    set unit top
    regexp {^(u_[A-Za-z0-9_]+)[./]} [string map {\\ {}} [$inst getName]] -> unit
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr unit_cells $unit
    set box [$inst getBBox]
    dict set unit_x $unit [expr {([dict exists $unit_x $unit] ? [dict get $unit_x $unit] : 0.0) + ([$box xMin] + [$box xMax]) / 2.0}]
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
    incr placed_cells
    set placed_area [expr {$placed_area + $area}]
}
set units_file [open $build/units.tsv w]
puts $units_file "unit\tcells\tarea_um2\tcentre_x_um"
foreach unit [lsort [dict keys $unit_cells]] {
    set cells [dict get $unit_cells $unit]
    puts $units_file [format "%s\t%d\t%.2f\t%.1f" $unit $cells [dict get $unit_area $unit] \
        [expr {[dict get $unit_x $unit] / $cells / double($dbu)}]]
}
close $units_file
puts [format "placed: %d cells, %.1f um2, taps and macros aside" $placed_cells $placed_area]

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

write_db  $build/$::env(TOP).odb
write_def $build/$::env(TOP).def
write_verilog -remove_cells $tech(tap_master) $build/$::env(TOP).v
