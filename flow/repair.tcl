# ============================================================
# repair.tcl   setup at SS and hold at FF behind the tree
# ============================================================

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $build/setup_worst_before.txt
report_worst_slack -min -digits 1 > $build/hold_worst_before.txt

# ------------------------------------------------------------
# Delay cells at the inputs
# ------------------------------------------------------------

# An input may change at the registers' mean clock arrival, since its
# minimum delay is 0, so a path from it needs tens of ps of delay at FF.
# Hold repair put that delay behind the input muxes, on the path that
# tri_valid shares with every data bit, which cost that path its setup
# slack. The delay goes at the pin instead, where it delays that input
# alone, in as many delay cells as its hold slack asks for and its setup
# slack allows. Hold repair tops up the rest, and the cells are kept from
# the repairs, which would take them for removable buffers.
set delay_master [[ord::get_db] findMaster $repair(input_delay_cell)]
set delayed_ports 0
set delay_cells 0
set kept {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $repair(unbuffered_ports)} {
        continue
    }
    set port [get_ports [$bterm getName]]
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup] || $hold >= $repair(hold_margin)} {
        continue
    }
    set wanted [expr {round(($repair(hold_margin) - $hold) / $repair(input_delay_ff))}]
    set allowed [expr {int(floor(($setup - $repair(input_setup_keep)) / $repair(input_delay_ss)))}]
    set count [expr {max(0, min($wanted, $allowed))}]
    if {$count == 0} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$delay_master getWidth])}]
    set y [expr {min(max([$pin yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$delay_master getHeight])}]
    for {set index 0} {$index < $count} {incr index} {
        set name "input_delay_${delayed_ports}_$index"
        set cell [odb::dbInst_create $block $delay_master $name]
        set inner [odb::dbNet_create $block "${name}_net"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $inner
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend kept $cell
        incr delay_cells
    }
    incr delayed_ports
}
foreach cell $kept {
    $cell setDoNotTouch 1
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "inputs: $delay_cells delay cells at $delayed_ports inputs"

# ------------------------------------------------------------
# Electrical limits, setup, hold
# ------------------------------------------------------------

repair_design

set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $repair(setup_margin)

# Hold buffers beside the macros go into the channels, whose rows were
# planned with room for them.
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_percent)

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
# Timing, SS setup and FF hold
# ------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/setup_worst.txt
report_tns -digits 1 > $build/setup_tns.txt
report_worst_slack -min -digits 1 > $build/hold_worst.txt
report_tns -min -digits 1 > $build/hold_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/hold_paths.txt
report_units $build/setup_by_unit.tsv 2000
report_design_area > $build/area.txt
run_hook repair_reports

write_db  $build/$::env(TOP).odb
write_def $build/$::env(TOP).def
write_verilog -remove_cells $tech(tap_master) $build/$::env(TOP).v
