# ============================================================
# model_readback.tcl   block timing model timed on a small top
# ============================================================

set corner $::env(MODEL_CORNER)
set table $::env(PORT_TABLE)
set work [file dirname $table]
file mkdir $work

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

# The corner's cells give the port driver of the constraints.
foreach lib [expr {$corner eq "SS" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}] {
    read_liberty $lib
}
read_liberty $::env(MODEL_LIB)

set faults {}
set cell [get_lib_cells -quiet */$::env(TOP)]
if {[llength $cell] != 1} {
    puts "model_readback: FAIL $::env(MODEL_LIB) holds [llength $cell] cells named $::env(TOP)"
    exit 1
}

# ------------------------------------------------------------
# Pins of the block
# ------------------------------------------------------------

set ports {}
set channel [open $::env(MODEL_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name direction
    set pin [get_lib_pins -quiet [list */$::env(TOP)/$name]]
    if {[llength $pin] != 1} {
        lappend faults "pin $name missing from the model"
    } elseif {[get_property $pin direction] ne $direction} {
        lappend faults "pin $name is [get_property $pin direction] in the model, $direction in the netlist"
    }
    lappend ports $name $direction
}
close $channel
foreach fault $faults {
    puts "model_readback: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}

# ------------------------------------------------------------
# Top and its constraints
# ------------------------------------------------------------

read_verilog $::env(MODEL_TOP)
link_design $::env(TOP)_top

# The hand-off budgets apply to the top's ports, which carry the block's
# names. Derates stay out, since the model's arcs were written with them.
set sdc_in [open $::env(MODEL_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set top_sdc [file join $work top_$corner.sdc]
set sdc_out [open $top_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match "*get_lib_cells*" $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
read_sdc $top_sdc

# ------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set out [open $table w]
set timed 0
foreach {name direction} $ports {
    if {$name in $clock_ports} {
        continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths $option [get_ports $name] -path_delay $side] 0]
        lappend slacks [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
    }
    puts $out [format "slack\t%s\t%s\t%s\t%s" $name $direction {*}$slacks]
    incr timed
}
close $out

puts "model_readback: $corner, $timed ports timed on $::env(MODEL_LIB)"
