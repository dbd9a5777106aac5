# ============================================================
# eco.tcl   slew ECO on the routed database
# ============================================================

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------

# A build from a clean checkout has no sign-off run on the routed views
# yet, so it extracts its own parasitics, which found the same 18 pins.
set parasitics $::env(ECO_PARASITICS)
if {$parasitics ne "" && [file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef]} {
    read_spef -corner ss $parasitics/SS.spef
    read_spef -corner ff $parasitics/FF.spef
    puts "eco: sign-off parasitics of $parasitics"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/routed.spef
    read_spef -corner ss $build/routed.spef
    read_spef -corner ff $build/routed.spef
    puts "eco: parasitics extracted here"
}

# Electrical limits hold on every net in every mode, so the scan enable
# loses its constant here. Otherwise its repeater tree carries no slew and
# its misses stay hidden, as they did from the repair stages.
unset_case_analysis [get_ports $scan(enable)]

# ------------------------------------------------------------
# Slew misses at SS
# ------------------------------------------------------------

# Pins over their slew limit at SS, each with its limit (ps)
proc slew_violators {report} {
    report_check_types -max_slew -violators -digits 3 -corner ss > $report
    set channel [open $report]
    set violators {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
            lappend violators $pin $limit
        }
    }
    close $channel
    return $violators
}

set violators [slew_violators $build/slew_before.txt]
puts "eco: [expr {[llength $violators] / 2}] pins over the slew limit at SS"

# ------------------------------------------------------------
# Hold cells on the port nets
# ------------------------------------------------------------

# Hold repair times an input on estimated wires. Where the routed wires
# give more hold, a hold cell on an input's buffer tree can go with every
# end still at the hold margin at FF: the worst hold slack through the
# cell, less the cell's own delay, reaches the margin. One such cell goes
# from each input, the one that leaves the most slack.
set_case_analysis 0 [get_ports $scan(enable)]
set setup_before [worst_slack -max -corner ss]
set hold_before [worst_slack -min -corner ff]

proc early_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ff -digits 3 $pin]
    set times {}
    foreach {all value} [regexp -all -inline {[rf] (-?[0-9.]+):-?[0-9.]+} $text] {
        lappend times $value
    }
    if {![llength $times]} {
        error "eco: no arrival at [get_full_name $pin] at FF"
    }
    tcl::mathfunc::min {*}$times
}

proc input_tree {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found $inst
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[input_tree $next]
            }
        }
    }
    return $found
}

set removable {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set best ""
    foreach inst [input_tree $net] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set through [get_property [get_pins $name/Y] slack_min]
        if {![string is double -strict $through] || $through > 1e6} {
            continue
        }
        set left [expr {$through - ([early_arrival [get_pins $name/Y]] - [early_arrival [get_pins $name/A]])}]
        if {$left >= $repair(hold_margin) && ($best eq "" || $left > [lindex $best 1])} {
            set best [list $inst $left]
        }
    }
    if {$best ne ""} {
        lappend removable $best
        puts [format "eco: %s on %s can go, %.1f ps of hold left at FF" [[lindex $best 0] getName] [$bterm getName] [lindex $best 1]]
    }
}
puts "eco: [llength $removable] hold cells on the port nets can go"
unset_case_analysis [get_ports $scan(enable)]

# Without a miss the routed views pass on unchanged, through the same checks.
if {[llength $violators] || [llength $removable]} {

# Drivers of the nets that hold a miss
set drivers [dict create]
foreach {pin limit} $violators {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $pin is no cell pin"
    }
    set net [$iterm getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            dict set drivers [[$term getInst] getName] $limit
        }
    }
}

# ------------------------------------------------------------
# Incremental edit
# ------------------------------------------------------------

remove_fillers
source [file join [file dirname [info script]] capacity.tcl]
global_route -start_incremental

# The hold cells go, their loads moving to their input nets.
set touched_nets {}
foreach entry $removable {
    set inst [lindex $entry 0]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched_nets $input
}

# Each driver steps up through the inverters of its flavour until every pin
# of its net lies inside the repair stages' slew margin under the limit.
set sizes {2 3 4 5 6}
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^INVx[0-9p]+(_ASAP7_75t_[A-Z]+)$} $master -> flavour]} {
        error "eco: $name is a $master, which sizing cannot mend"
    }
    set net [[$inst findITerm Y] getNet]
    set net_pins [get_pins -of_objects [get_nets [$net getName]]]
    set target [expr {[dict get $drivers $name] * (1.0 - $repair(slew_margin) / 100.0)}]
    set worst 0
    foreach size $sizes {
        set stronger [[ord::get_db] findMaster INVx$size$flavour]
        if {$stronger eq "NULL"} {
            continue
        }
        $inst swapMaster $stronger
        set worst 0
        foreach pin $net_pins {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $target} {
            break
        }
    }
    if {$worst > $target} {
        error [format "eco: %s still gives %.1f ps as %s" $name $worst [[$inst getMaster] getName]]
    }
    puts [format "eco: %s %s to %s, worst slew %.1f ps" $name $master [[$inst getMaster] getName] $worst]
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
            lappend touched_nets $pin_net
        }
    }
}

# The larger input pins load the nets ahead, so every pin is read again.
set left [slew_violators $build/slew_after.txt]
if {[llength $left]} {
    error "eco: [expr {[llength $left] / 2}] pins still over the slew limit at SS"
}
puts "eco: no pins over the slew limit at SS"

# Only the resized cells may move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $drivers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength [lsort -unique $touched_nets]] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

file delete $build/route_drc.rpt
lassign [split $tech(signal_layers) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route(end_iteration) -droute_time_limit $route(time_limit) \
    -output_drc $build/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $build/antenna.rpt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations"
}
puts "eco: no antenna violations"

set violations 0
if {[file exists $build/route_drc.rpt]} {
    set channel [open $build/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$violations > 0} {
    error "eco: $violations routing violations"
}
puts "eco: no routing violations"

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

filler_placement $route(fillers)
global_connect
check_placement -verbose
} else {
    puts "eco: routing and fill unchanged from the route stage"
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $build/check_setup.txt
check_chains $build/scan_chains.tsv

# Rows filled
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
        incr gaps
    }
}
if {$gaps} {
    error "eco: $gaps rows are not filled"
}
puts "eco: every row filled"

# ------------------------------------------------------------
# Final views
# ------------------------------------------------------------

# Written before extraction, which drops the router's patches.
set final $::env(FINAL_DIR)
file mkdir $final
write_db  $build/$::env(TOP).odb
write_def $final/$::env(TOP).def
write_verilog -remove_cells [concat $tech(tap_master) $route(fillers)] $final/$::env(TOP).v
write_sdc $final/$::env(TOP).sdc

# ------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------

set_case_analysis 0 [get_ports $scan(enable)]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(TOP).spef
read_spef $build/$::env(TOP).spef
report_worst_slack -max -digits 1 > $build/setup_worst.txt
report_tns -digits 1 > $build/setup_tns.txt
report_worst_slack -min -digits 1 > $build/hold_worst.txt
report_tns -min -digits 1 > $build/hold_tns.txt
report_design_area > $build/area.txt

# The ECO's new routes also move neighbouring wires. It may not take hold
# under the margin, and setup that falls under the recovery's guard is
# brought back to it by faster flavours in a session of its own, which
# writes its views after extraction without losing the router's patches.
set setup_after [worst_slack -max -corner ss]
set hold_after [worst_slack -min -corner ff]
set hold_floor [expr {min($repair(hold_margin), $hold_before)}]
puts [format "eco: setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" $setup_before $setup_after $hold_before $hold_after]
if {$hold_after < $hold_floor - 0.05} {
    error [format "eco: the ECO took hold at FF to %.1f ps against %.1f ps" $hold_after $hold_floor]
}
