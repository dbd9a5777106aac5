# ============================================================
# hold_paths.tcl   hold paths at FF ahead of hold repair
# ============================================================

# Reads the clock tree database (STAGE_INPUT_DB), which holds no hold cells
# yet, and for every endpoint listed in HOLD_ENDPOINTS writes the worst hold
# path at FF into HOLD_TABLE: its startpoint, the derated clock arrivals at
# launch and capture, the common-path credit, the uncertainty, the library
# hold time, the data path delay and the slack (ps).

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]

set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

set endpoints {}
set channel [open $::env(HOLD_ENDPOINTS)]
foreach line [split [read $channel] \n] {
    if {$line ne ""} {
        lappend endpoints $line
    }
}
close $channel
if {[llength $endpoints] == 0} {
    error "hold_paths: no endpoints in $::env(HOLD_ENDPOINTS)"
}

set table [open $::env(HOLD_TABLE) w]
puts $table "endpoint\tpath_end\tstartpoint\tlaunch_clock\tcapture_clock\tcommon_credit\tuncertainty\thold_time\tdata_delay\tslack"
set unparsed 0
foreach endpoint $endpoints {
    set end_pins [get_pins -quiet $endpoint]
    if {[llength $end_pins] == 0} {
        set end_pins [get_ports -quiet $endpoint]
    }
    if {[llength $end_pins] == 0} {
        error "hold_paths: $endpoint is no pin or port of the database"
    }
    # A hold cell ahead of a gate serves the paths through that gate's input.
    set through -to
    if {![get_property $end_pins is_port]} {
        set cell [get_cells -of_objects $end_pins]
        if {![get_property [get_lib_cells -of_objects $cell] is_sequential]
            && [get_property [get_lib_cells -of_objects $cell] name] ne $tech(macro_master)} {
            set through -through
        }
    }
    with_output_to_variable text [list report_checks -path_delay min -corner ff $through $end_pins \
        -format full_clock_expanded -digits 3]

    # The launch clock ends at the line before the startpoint's output,
    # the capture clock at the endpoint's clock pin.
    if {![regexp {Startpoint: (\S+)} $text -> startpoint]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]
        || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]
        || (![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold_time]
            && ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> hold_time])} {
        incr unparsed
        puts "hold_paths: no hold path parsed at $endpoint"
        continue
    }
    set credit 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
    set sections [split $text \n]
    regexp {Endpoint: (\S+)} $text -> path_end
    set end_inst [string range $path_end 0 [expr {[string last / $path_end] - 1}]]
    if {[string last / $path_end] < 0} {
        set end_inst $path_end
    }
    set launch 0.0
    set capture 0.0
    set half launch
    set previous 0.0
    foreach line $sections {
        if {[regexp {data arrival time} $line]} {
            set half capture
            set previous 0.0
            continue
        }
        if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            continue
        }
        if {$half eq "launch"} {
            if {$pin eq $startpoint || [string first "$startpoint/" $pin] == 0} {
                if {[string match */CLK $pin] || [string match */rclk $pin] || [string match */wclk $pin]} {
                    set launch $time
                } elseif {$launch == 0.0} {
                    set launch $previous
                }
            }
            set previous $time
        } elseif {[string first "$end_inst/" $pin] == 0} {
            set capture $time
        }
    }
    if {$capture == 0.0 && [llength [get_ports -quiet $endpoint]] == 0} {
        incr unparsed
        puts "hold_paths: no capture clock parsed at $endpoint"
        continue
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $endpoint $path_end $startpoint \
        $launch $capture [expr {-$credit}] $uncertainty $hold_time [expr {$arrival - $launch}] $slack]
}
close $table
if {$unparsed} {
    error "hold_paths: $unparsed endpoints without a parsed hold path"
}
puts "hold_paths: [llength $endpoints] endpoints timed"
