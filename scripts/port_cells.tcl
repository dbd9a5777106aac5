# ============================================================
# port_cells.tcl   delay and hold cells on the port nets
# ============================================================

# Reads the final database (STAGE_INPUT_DB) with its extraction and walks
# each port's buffer tree: from an input pin through the buffers and delay
# cells that it drives, from an output pin back through the buffers that
# drive it. Every delay cell and hold cell found there is timed at FF, and
# it could go when the worst hold slack through it, less its own delay,
# still reaches the hold margin (HOLD_MARGIN). An input with delay cells
# must also keep the planned setup reserve at SS (SETUP_KEEP). The table
# goes to PORT_TABLE, and any such cell or input fails the check. FAULT_CELL
# names a hold buffer put at the quad_ready pin first, which must fail it.

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]

set margin $::env(HOLD_MARGIN)
set keep $::env(SETUP_KEEP)

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/extracted.spef
read_spef $build/extracted.spef

# ------------------------------------------------------------
# Fault
# ------------------------------------------------------------

# The cell goes in after the extraction, which refuses a net that its
# wires no longer join, so its two nets carry no wire.
if {[info exists ::env(FAULT_CELL)] && $::env(FAULT_CELL) ne ""} {
    set net [[$block findBTerm quad_ready] getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $::env(FAULT_CELL)]
    set inner [odb::dbNet_create $block "$::env(FAULT_CELL)_net"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $inner
    set first [lindex [$inner getITerms] 0]
    $cell setLocation {*}[[$first getInst] getLocation]
    $cell setPlacementStatus PLACED
    puts "port_cells: fault, $::env(FAULT_CELL) put at the quad_ready pin"
}

# ------------------------------------------------------------
# Buffer trees of the ports
# ------------------------------------------------------------

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Buffers and delay cells that an input pin's net reaches through buffers
proc input_tree {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
            continue
        }
        lappend found $inst
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
            lappend found {*}[input_tree $next]
        }
    }
    return $found
}

# Buffers that drive an output pin's net, back to the first other cell
proc output_tree {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_buffer $inst]} {
            set previous [[$inst findITerm A] getNet]
            return [concat [list $inst] [expr {$previous eq "NULL" ? {} : [output_tree $previous]}]]
        }
    }
    return {}
}

# Earliest arrival at a pin at FF over both edges, in ps
proc early_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ff -digits 3 $pin]
    set times {}
    foreach {all value} [regexp -all -inline {[rf] (-?[0-9.]+):-?[0-9.]+} $text] {
        lappend times $value
    }
    if {![llength $times]} {
        error "port_cells: no arrival at [get_full_name $pin] at FF"
    }
    tcl::mathfunc::min {*}$times
}

proc pin_of {inst name} {
    get_pins [string map {\\ {}} [$inst getName]]/$name
}

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

set table [open $::env(PORT_TABLE) w]
puts $table "port\tdirection\tdelay_cells\thold_cells\tport_buffers\tsetup_ss\thold_ff\tremovable"
set failures {}
set untimed {}
set totals [dict create delay 0 hold 0 buffer 0 delayed 0]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    set cells [expr {$direction eq "input" ? [input_tree $net] : [output_tree $net]}]
    set port [get_ports $name]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set counts [dict create delay 0 hold 0 buffer 0]
    set removable {}
    foreach inst $cells {
        set cell_name [$inst getName]
        if {[regexp {^input_delay_\d+_\d+$} $cell_name]} {
            dict incr counts delay
        } elseif {[regexp {^hold} $cell_name] || $cell_name eq [expr {[info exists ::env(FAULT_CELL)] ? $::env(FAULT_CELL) : ""}]} {
            dict incr counts hold
        } else {
            if {[string match port_buffer_* $cell_name]} {
                dict incr counts buffer
            }
            continue
        }
        set output [pin_of $inst Y]
        set through [get_property $output slack_min]
        if {![string is double -strict $through] || $through > 1e6} {
            lappend untimed $cell_name
            continue
        }
        set delay [expr {[early_arrival $output] - [early_arrival [pin_of $inst A]]}]
        if {$through - $delay >= $margin} {
            lappend removable [format "%s(%.1f-%.1f)" $cell_name $through $delay]
            lappend failures "$name: $cell_name could go, [format %.1f $through] ps of hold at FF through it and [format %.1f $delay] ps of delay"
        }
    }
    dict for {kind count} $counts {
        dict incr totals $kind $count
    }
    if {[dict get $counts delay] > 0} {
        dict incr totals delayed
        if {$setup < $keep} {
            lappend failures [format "%s: %.1f ps of setup at SS with delay cells, under %s ps" $name $setup $keep]
        }
    }
    puts $table [format "%s\t%s\t%d\t%d\t%d\t%.1f\t%.1f\t%s" $name $direction [dict get $counts delay] [dict get $counts hold] \
        [dict get $counts buffer] $setup $hold [join $removable ,]]
}
close $table

puts [format "port_cells: %d delay cells at %d inputs, %d hold cells and %d port buffers on the port nets" \
    [dict get $totals delay] [dict get $totals delayed] [dict get $totals hold] [dict get $totals buffer]]
if {[llength $untimed]} {
    puts "port_cells: [llength $untimed] delay or hold cells on no timed hold path, not judged: [join $untimed {, }]"
}
foreach failure $failures {
    puts "port_cells: FAIL $failure"
}
if {[llength $failures]} {
    error "port_cells: [llength $failures] port cells or inputs fail"
}
puts "port_cells: pass, no delay or hold cell at a port could go and every delayed input keeps $keep ps of setup"
