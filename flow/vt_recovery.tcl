# ============================================================
# vt_recovery.tcl   slower threshold flavours on the routed database
# ============================================================

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# The fault check raises the guard above any slack through VT_SETUP_GUARD.
# GUARD_ONLY=1 only brings the database back to the guard, after the ECO.
set guard_only [expr {[info exists ::env(GUARD_ONLY)] && $::env(GUARD_ONLY) eq "1"}]
set guard $vt(setup_guard)
if {[info exists ::env(VT_SETUP_GUARD)] && $::env(VT_SETUP_GUARD) ne ""} {
    set guard $::env(VT_SETUP_GUARD)
}
if {![string is double -strict $guard] || $guard < 0} {
    error "vt_recovery: the setup guard '$guard' must be a number of ps, 0 or more"
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# A swap moves no wire, so one extraction serves every batch.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(TOP).spef
read_spef $build/$::env(TOP).spef

# ------------------------------------------------------------
# Flavours and footprints
# ------------------------------------------------------------

set flavour_names {SL SLVT L LVT R RVT}

# Cells by flavour, taps and fill aside
proc flavour_counts {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# Master size and pin shapes
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort $shape]
}

# The wires stay valid only where both flavours share size and pin shapes,
# which holds for the ASAP7 L, R and SL cells, and every swap checks it.
set same_footprint [dict create]
proc swap_cells {cells flavour} {
    global same_footprint
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach name $cells {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$flavour target_name
        set target [$db findMaster $target_name]
        set pair "[$master getName] $target_name"
        if {![dict exists $same_footprint $pair]} {
            dict set same_footprint $pair [expr {$target ne "NULL" && [footprint $master] eq [footprint $target]}]
        }
        if {![dict get $same_footprint $pair]} {
            error "vt_recovery: $name cannot become $target_name, whose size or pins differ from [$master getName]"
        }
        if {![$inst swapMaster $target]} {
            error "vt_recovery: $name refused $target_name"
        }
    }
}

# ------------------------------------------------------------
# Timing and electrical checks
# ------------------------------------------------------------

# Worst slacks in ps
proc worst_slacks {} {
    return [list [worst_slack -max -corner ss] [worst_slack -max -corner ff] \
        [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}

# Slew checks at SS
proc slew_rows {count} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner ss -max_count $count -digits 3
    set rows {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
            lappend rows [list $pin $limit $slew $slack]
        }
    }
    return $rows
}

# Pins over the slew margin at SS
proc slew_margin_pins {} {
    global repair slew_bound
    set count 64
    while 1 {
        set rows [slew_rows $count]
        if {[llength $rows] < $count || [lindex $rows end 3] >= $slew_bound} {
            break
        }
        set count [expr {$count * 4}]
    }
    set pins [dict create]
    foreach row $rows {
        lassign $row pin limit slew
        if {$slew > (1.0 - $repair(slew_margin) / 100.0) * $limit} {
            dict set pins $pin [expr {$slew > $limit}]
        }
    }
    return $pins
}

# Capacitance violators at SS
proc capacitance_pins {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -corner ss -digits 3
    set pins {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# New electrical misses
# The timer's worst slew slack over both corners spares the list of slews
# while no pin comes near its margin.
proc electrical_fault {slews_before capacitances_before} {
    global slew_bound
    if {[sta::max_slew_check_slack] < $slew_bound} {
        dict for {pin over_limit} [slew_margin_pins] {
            if {![dict exists $slews_before $pin]} {
                return [list slew "$pin over the slew margin at SS"]
            }
            if {$over_limit > [dict get $slews_before $pin]} {
                return [list slew "$pin over its slew limit at SS"]
            }
        }
    }
    if {[sta::max_capacitance_violation_count] > 0} {
        foreach pin [capacitance_pins] {
            if {$pin ni $capacitances_before} {
                return [list capacitance "$pin over its capacitance limit at SS"]
            }
        }
    }
    return {}
}

# First failing check
proc recovery_fault {} {
    global guard hold_floor slews_before capacitances_before
    lassign [worst_slacks] setup_ss setup_ff hold_ff hold_ss
    foreach {kind label slack floor} [list setup "setup slack at SS" $setup_ss $guard setup "setup slack at FF" $setup_ff $guard \
                                          hold "hold slack at FF" $hold_ff $hold_floor hold "hold slack at SS" $hold_ss $hold_floor] {
        if {$slack < $floor} {
            return [list $kind [format "%s %.1f ps, under %s ps" $label $slack $floor]]
        }
    }
    return [electrical_fault $slews_before $capacitances_before]
}

# ------------------------------------------------------------
# Figures before
# ------------------------------------------------------------

# Total and macro leakage in W
proc leakage {report} {
    report_power -corner ss -digits 4 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total] ||
        ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
        error "vt_recovery: no leakage in $report"
    }
    return [list $total $macros]
}

set counts_before [flavour_counts]
set leakage_before [leakage $build/power_before.txt]
set slacks_before [worst_slacks]

# Hold may not fall under the repairs' margin, or under the routed slack
# where routing has already taken a path under it.
set hold_floor [expr {min($repair(hold_margin), [lindex $slacks_before 2], [lindex $slacks_before 3])}]

# Detailed routing moves the worst slack by several ps either way from the
# global route, so a path that routing left under the guard, by no more
# than the reserve, first takes faster flavours, which need no new wires,
# until it reaches the guard.
set flavours_before [dict create]
foreach inst [$block getInsts] {
    dict set flavours_before [$inst getName] [[$inst getMaster] getName]
}
set routed_setup [expr {min([lindex $slacks_before 0], [lindex $slacks_before 1])}]
if {$routed_setup < $guard && $routed_setup >= $guard - $vt(setup_reserve)} {
    repair_timing -setup -sequence vt_swap -setup_margin $guard -skip_last_gasp
}
set raised 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set before [dict get $flavours_before [$inst getName]]
    if {$master ne $before} {
        if {[regsub {_ASAP7_75t_[A-Z]+$} $master ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $before ""]} {
            error "vt_recovery: $before became $master, not a flavour of it"
        }
        incr raised
    }
}
set slacks_raised [worst_slacks]
puts [format "vt_recovery: %d cells took a faster flavour for the guard, setup at SS %.1f to %.1f ps" \
    $raised [lindex $slacks_before 0] [lindex $slacks_raised 0]]

# The stage may go on only from a database that keeps every check.
lassign $slacks_raised setup_ss setup_ff hold_ff hold_ss
if {min($setup_ss, $setup_ff) < $guard || min($hold_ff, $hold_ss) < max(0, $hold_floor)} {
    error [format "vt_recovery: the routed database misses the guard of %s ps or the hold floor of %.1f ps, with setup %.1f ps (SS) and %.1f ps (FF) and hold %.1f ps (FF) and %.1f ps (SS)" \
        $guard $hold_floor $setup_ss $setup_ff $hold_ff $hold_ss]
}

# The margin is read down to a quarter of the cells' input limit (80 ps of
# slack at 320 ps). An output with a larger limit, such as the 4000 ps of
# the SIMPLE cells, passes its margin only long after the inputs it drives.
set input_limit 0
foreach row [slew_rows 10000000] {
    lassign $row pin limit
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
        set input_limit [expr {max($input_limit, $limit)}]
    }
}
set slew_bound [expr {$repair(slew_margin) / 100.0 * $input_limit}]
set slews_before [slew_margin_pins]
set capacitances_before [capacitance_pins]

# The slew ECO checks every net with the scan enable free, where func
# holds it constant and its nets carry no slew.
unset_case_analysis [get_ports $scan(enable)]
set free_slews_before [slew_margin_pins]
set free_capacitances_before [capacitance_pins]
set_case_analysis 0 [get_ports $scan(enable)]

puts [format "vt_recovery: hold floor %.1f ps" $hold_floor]
puts [format "vt_recovery: guard %s ps, slew margin %s%% under an input limit of %.0f ps, %d pins over it before (%d with the scan enable free)" \
    $guard $repair(slew_margin) $input_limit [dict size $slews_before] [dict size $free_slews_before]]

# ------------------------------------------------------------
# Candidates
# ------------------------------------------------------------

# Cells on the port paths keep their flavour. Their slack is part of the
# budgets that the parent plans with, and the hand-off views read those
# paths up to 4.2 ps below the layout tool (run r13), more than any other.
set port_cells [dict create]
set inputs [get_ports $vt(port_inputs)]
set outputs [get_ports $vt(port_outputs)]
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
        dict set port_cells [$inst getName] 1
    }
}
if {[dict size $port_cells] == 0} {
    error "vt_recovery: no cell found on the port paths of $vt(port_inputs) $vt(port_outputs)"
}
puts "vt_recovery: [dict size $port_cells] cells on the paths of [llength $inputs] inputs and [llength $outputs] outputs keep their flavour"

# Cells left as they are
proc excluded {inst} {
    global port_cells
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $port_cells [$inst getName]] ||
        [regexp {^(clkbuf|spare)_} [$inst getName]] ||
        [regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Candidates by slack, then name
# A pin's slack_max is its worst over both corners, which is the one at SS.
# A cell on no timed path stays, since no check here would see its swap.
proc candidates {flavour} {
    global untimed
    set block [ord::get_db_block]
    set untimed 0
    set cells {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {![string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]] || [excluded $inst]} {
            continue
        }
        set worst ""
        foreach pin [get_pins -of_objects $cell] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            incr untimed
            continue
        }
        lappend cells [list $name $worst]
    }
    set cells [lsort -real -decreasing -index 1 [lsort -index 0 $cells]]
    return [lmap cell $cells {lindex $cell 0}]
}

# ------------------------------------------------------------
# Passes
# ------------------------------------------------------------

# Batch trial, halved on failure
proc try_swap {cells from to {fault {}}} {
    global checks kept
    if {$fault eq ""} {
        swap_cells $cells $to
        incr checks
        set fault [recovery_fault]
        if {$fault eq ""} {
            return [llength $cells]
        }
        swap_cells $cells $from
    }
    if {[llength $cells] == 1} {
        dict set kept [lindex $cells 0] [lindex $fault 0]
        return 0
    }
    set half [expr {[llength $cells] / 2}]
    set first_half [lrange $cells 0 $half-1]
    set second_half [lrange $cells $half end]
    set swapped [try_swap $first_half $from $to]

    # With the whole first half in, the second half would rebuild the batch
    # that failed, so it is split without a check.
    if {$swapped == [llength $first_half]} {
        incr swapped [try_swap $second_half $from $to $fault]
    } else {
        incr swapped [try_swap $second_half $from $to]
    }
    return $swapped
}

# One pass over the candidates
# A batch that passes whole doubles the next one, up to vt(batch), and one
# that fails halves it, because failures gather at the end of the order.
proc recovery_pass {cells from to} {
    global vt checks kept
    set checks 0
    set kept [dict create]
    set swapped 0
    set size $vt(batch)
    set first 0
    while {$first < [llength $cells]} {
        set batch [lrange $cells $first [expr {$first + $size - 1}]]
        set done [try_swap $batch $from $to]
        incr swapped $done
        incr first [llength $batch]
        set size [expr {$done == [llength $batch] ? min(2 * $size, $vt(batch)) : max($size / 2, 1)}]
    }
    return $swapped
}

# The last pass tries once more the LVT cells that pass 2 kept on hold,
# slew or capacitance, which the swaps after them can have relieved, as
# slower cells add hold slack and load their inputs less. Cells kept on
# setup stay, because those swaps took setup slack from nearly all of them.
# A retry of all 15,605 of them swapped 108, in five minutes.
set passes {}
if {!$guard_only} {
    foreach {from to} {SL L L R L R} {
        set pass [expr {[llength $passes] + 1}]
        set label "pass $pass, [dict get $flavour_names $from] to [dict get $flavour_names $to]"
        set start [clock seconds]
        set cells [candidates $from]
        if {$pass == 3} {
            set retried {}
            foreach cell $cells {
                if {[dict exists $kept $cell] && [dict get $kept $cell] ne "setup"} {
                    lappend retried $cell
                }
            }
            set cells $retried
        }
        set swapped [recovery_pass $cells $from $to]
        set reasons {}
        foreach kind {setup hold slew capacitance} {
            set count [llength [lsearch -all -exact [dict values $kept] $kind]]
            if {$count} {
                lappend reasons "$count on $kind"
            }
        }
        set reasons [expr {[llength $reasons] ? [join $reasons ", "] : "none"}]
        lappend passes [list $label [llength $cells] $swapped $checks $reasons]
        puts [format "vt_recovery: %s, %d of %d candidates swapped, %d checks, %d s, kept %s, %d untimed cells left" \
            $label $swapped [llength $cells] $checks [expr {[clock seconds] - $start}] $reasons $untimed]
    }
}

# ------------------------------------------------------------
# Final checks
# ------------------------------------------------------------

set fault [recovery_fault]
if {$fault ne ""} {
    error "vt_recovery: after the passes, [lindex $fault 1]"
}

# Scan enable free
unset_case_analysis [get_ports $scan(enable)]
set fault [electrical_fault $free_slews_before $free_capacitances_before]
if {$fault ne ""} {
    error "vt_recovery: with the scan enable free, [lindex $fault 1]"
}
set_case_analysis 0 [get_ports $scan(enable)]
puts "vt_recovery: no new slew or capacitance miss at SS, with the scan enable held or free"

check_macros
check_supplies 1
check_constraints $build/check_setup.txt
check_chains $build/scan_chains.tsv

# ------------------------------------------------------------
# Figures after
# ------------------------------------------------------------

set counts_after [flavour_counts]
set leakage_after [leakage $build/power_after.txt]
set slacks_after [worst_slacks]

# Record
set lines {}
set total_before [tcl::mathop::+ {*}[dict values $counts_before]]
set total_after [tcl::mathop::+ {*}[dict values $counts_after]]
lappend lines [format "%-28s %16s %16s" "" before after]
foreach flavour {SL L R} {
    set before [dict get $counts_before $flavour]
    set after [dict get $counts_after $flavour]
    lappend lines [format "%-28s %8d %6.1f%% %8d %6.1f%%" "[dict get $flavour_names $flavour] cells" \
        $before [expr {100.0 * $before / $total_before}] $after [expr {100.0 * $after / $total_after}]]
}
lappend lines [format "%-28s %16.4f %16.4f" "leakage at SS (mW)" \
    [expr {1e3 * [lindex $leakage_before 0]}] [expr {1e3 * [lindex $leakage_after 0]}]]
lappend lines [format "%-28s %16.4f %16.4f" "  standard cells (mW)" \
    [expr {1e3 * ([lindex $leakage_before 0] - [lindex $leakage_before 1])}] \
    [expr {1e3 * ([lindex $leakage_after 0] - [lindex $leakage_after 1])}]]
foreach label {"setup slack at SS (ps)" "setup slack at FF (ps)" "hold slack at FF (ps)" "hold slack at SS (ps)"} \
        before $slacks_before after $slacks_after {
    lappend lines [format "%-28s %16.2f %16.2f" $label $before $after]
}
foreach entry $passes {
    lassign $entry label tried swapped checks reasons
    lappend lines [format "%-28s %8d of %d swapped, %d checks, kept %s" $label $swapped $tried $checks $reasons]
}

set channel [open $build/vt_recovery.txt w]
foreach line $lines {
    puts $channel $line
    puts "vt_recovery: $line"
}
close $channel

# ------------------------------------------------------------
# Stage views
# ------------------------------------------------------------

write_db  $build/$::env(TOP).odb
write_def $build/$::env(TOP).def
write_verilog -remove_cells [concat $tech(tap_master) $route(fillers)] $build/$::env(TOP).v

# ------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------

report_worst_slack -max -digits 1 > $build/setup_worst.txt
report_tns -digits 1 > $build/setup_tns.txt
report_worst_slack -min -digits 1 > $build/hold_worst.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/electrical.txt
report_design_area > $build/area.txt
