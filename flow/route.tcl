# ============================================================
# route.tcl   detailed route, antennas, fill and final views
# ============================================================

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------
# Global route without overflow
# ------------------------------------------------------------

# The global route stage keeps a route with overflow for its reports, so
# detailed routing starts only from one whose count is zero.
set channel [open $::env(GROUTE_DIR)/overflow.txt]
set overflow [string trim [read $channel]]
close $channel
if {![string is integer -strict $overflow] || $overflow != 0} {
    error "route: the global route has '$overflow' overflowing gcell edges"
}
puts "route: global route without overflow"

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

lassign [split $tech(signal_layers) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route(end_iteration) -droute_time_limit $route(time_limit) \
    -output_drc $build/route_drc.rpt -verbose 1

# ------------------------------------------------------------
# Antennas
# ------------------------------------------------------------

# The router cures the violations it finds, so any that are left stop the
# flow. The kit's LEFs state no antenna rules, so the count is zero here
# and the check holds for a kit that has them.
set antennas [check_antennas -report_file $build/antenna.rpt]
set channel [open $build/antennas.txt w]
puts $channel $antennas
close $channel
if {$antennas > 0} {
    error "route: $antennas antenna violations"
}
puts "route: no antenna violations"

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

# Plain fillers only, since decaps laid after routing can break spacing to
# the wires over them.
filler_placement $route(fillers)
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $build/check_setup.txt
check_chains $build/scan_chains.tsv

# The router's own count of violations left, zero for a clean route.
set violations 0
if {[file exists $build/route_drc.rpt]} {
    set channel [open $build/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set channel [open $build/drc_count.txt w]
puts $channel $violations
close $channel
if {$violations > 0} {
    error "route: $violations routing violations"
}
puts "route: no routing violations"

# A gap in a row breaks the wells and the rails, so every row must be full.
set cells_at [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set spans [expr {[dict exists $cells_at [$box yMin]] ? [dict get $cells_at [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span lx ux
        if {$ux <= $x || $lx >= [$box xMax]} {
            continue
        }
        if {$lx > $x} {
            break
        }
        set x $ux
    }
    if {$x < [$box xMax]} {
        if {$gaps < 20} {
            puts [format "route: row %s not filled from x %.3f um" [$row getName] [expr {$x / double([$block getDbUnitsPerMicron])}]]
        }
        incr gaps
    }
}
if {$gaps} {
    error "route: $gaps rows are not filled"
}
puts "route: every row filled"

# ------------------------------------------------------------
# Final views
# ------------------------------------------------------------

# The database and the DEF are written before any extraction, which drops
# the router's patches.
set final $::env(FINAL_DIR)
file mkdir $final
write_db  $build/$::env(TOP).odb
write_def $final/$::env(TOP).def
write_verilog -remove_cells [concat $tech(tap_master) $route(fillers)] $final/$::env(TOP).v
write_sdc $final/$::env(TOP).sdc

# ------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(TOP).spef
read_spef $build/$::env(TOP).spef
report_worst_slack -max -digits 1 > $build/setup_worst.txt
report_tns -digits 1 > $build/setup_tns.txt
report_worst_slack -min -digits 1 > $build/hold_worst.txt
report_tns -min -digits 1 > $build/hold_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/hold_paths.txt
report_clock_skew -digits 1 > $build/clock_skew.txt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/electrical.txt
report_design_area > $build/area.txt
run_hook route_reports
