# ============================================================
# hold_slacks.tcl   hold slack at FF of every register input
# ============================================================

# Reads a stage database (STAGE_INPUT_DB) and writes the hold slack at FF
# of every data input of the registers and macros into SLACK_TABLE, on the
# parasitics that the stage's own repair used (PARASITICS = placement or
# global_route) or on the extraction of a routed database (extracted).

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]

switch $::env(PARASITICS) {
    placement {
        set_wire_rc -clock -layer $cts(wire_layer)
        estimate_parasitics -placement
    }
    global_route {
        set_wire_rc -clock -layer $cts(wire_layer)
        global_route -start_incremental
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $build/extracted.spef
        read_spef $build/extracted.spef
    }
    default {
        error "hold_slacks: PARASITICS must be placement, global_route or extracted"
    }
}

set table [open $::env(SLACK_TABLE) w]
puts $table "pin\tslack_ff"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin_name in {CLK SE rclk wclk}} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [$inst getName]]/$pin_name]
        puts $table "[get_full_name $pin]\t[get_property $pin slack_min]"
        incr count
    }
}
close $table
if {$count == 0} {
    error "hold_slacks: no register inputs found"
}
puts "hold_slacks: $count register inputs, $::env(PARASITICS) parasitics"
