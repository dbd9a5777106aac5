# ============================================================
# register_slacks.tcl   slack of every register input and port
# ============================================================

# Reads a stage database (STAGE_INPUT_DB) and writes into SLACK_TABLE the
# hold slack at FF (SLACK_CHECK = hold) of every data input of the
# registers and macros, or the setup slack at SS (SLACK_CHECK = setup) of
# those inputs and of every port. The parasitics are those that the
# stage's own repair used (PARASITICS = placement or global_route) or the
# extraction of a routed database (extracted).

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
        error "register_slacks: PARASITICS must be placement, global_route or extracted"
    }
}

switch $::env(SLACK_CHECK) {
    hold {
        set property slack_min
        set column slack_ff
    }
    setup {
        set property slack_max
        set column slack_ss
    }
    default {
        error "register_slacks: SLACK_CHECK must be hold or setup"
    }
}

set table [open $::env(SLACK_TABLE) w]
puts $table "pin\t$column"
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
        puts $table "[get_full_name $pin]\t[get_property $pin $property]"
        incr count
    }
}

# Ports, setup only: an input's worst path to a register, an output's own
if {$::env(SLACK_CHECK) eq "setup"} {
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port eq "clk"} {
            continue
        }
        puts $table "$port\t[get_property [get_ports $port] slack_max]"
        incr count
    }
}
close $table
if {$count == 0} {
    error "register_slacks: no register inputs found"
}
puts "register_slacks: $count pins, $::env(SLACK_CHECK), $::env(PARASITICS) parasitics"
