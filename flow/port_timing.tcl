# ============================================================
# port_timing.tcl   port budgets and slacks at one corner
# ============================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set corner $::env(PORT_CORNER)
set table $::env(PORT_TABLE)
file mkdir [file dirname $table]

# ------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
set libs [expr {$corner eq "SS" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib [concat $libs $::env(MACRO_LIB)] {
    read_liberty $lib
}

# ------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------

read_def $::env(FINAL_DEF)
if {$::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
    set ::clock_tree_built 1
} else {
    # a placed design: wires estimated from the placement, clock ideal
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set ::clock_tree_built 0
}

# ------------------------------------------------------------
# Constraints, with every port delay recorded
# ------------------------------------------------------------

# Each set_input_delay and set_output_delay of the constraints is recorded
# with its ports, side, delay and reference pin, and then passed on. An
# option that the recording does not know stops the run, so that no budget
# is resolved wrongly.
set budgets {}
proc record_delay {kind words} {
    set side both
    set clock ""
    set reference ""
    set rest {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -max - -min {
                set side [string range $word 1 end]
            }
            -clock {
                set clock [lindex $words [incr i]]
            }
            -reference_pin {
                set reference [lindex $words [incr i]]
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "port_timing: set_${kind}_delay $word is not handled"
                }
                lappend rest $word
            }
        }
    }
    if {[llength $rest] != 2} {
        error "port_timing: set_${kind}_delay $words has no single delay and port list"
    }
    lassign $rest delay objects
    set ports {}
    foreach object $objects {
        if {[catch {get_full_name $object} name]} {
            foreach port [get_ports $object] {
                lappend ports [get_full_name $port]
            }
        } else {
            lappend ports $name
        }
    }
    set sides [expr {$side eq "both" ? {max min} : $side}]
    foreach one $sides {
        lappend ::budgets [list $kind $one $delay $clock $reference $ports]
    }
}

foreach kind {input output} {
    rename ::set_${kind}_delay ::recorded_set_${kind}_delay
    proc ::set_${kind}_delay {args} [format {
        record_delay %s $args
        uplevel 1 [list ::recorded_set_%s_delay {*}$args]
    } $kind $kind]
}

# The budgets follow the built tree. The constraints are read after the
# parasitics, as in sign-off, because the reference register is chosen
# from the routed clock arrivals.
read_sdc $::env(PORT_SDC)

foreach kind {input output} {
    rename ::set_${kind}_delay {}
    rename ::recorded_set_${kind}_delay ::set_${kind}_delay
}
if {![llength $budgets]} {
    error "port_timing: $::env(PORT_SDC) sets no port delay"
}

# ------------------------------------------------------------
# Budgets resolved against the clock
# ------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
        error "port_timing: no rising $clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Worst path end from or to a port on one side, or nothing
proc port_path {kind side port} {
    set direction [expr {$kind eq "input" ? "-from" : "-to"}]
    return [lindex [find_timing_paths $direction [get_ports $port] -path_delay $side] 0]
}

proc in_ps {seconds} {
    sta::time_sta_ui $seconds
}

# An input delay from a reference pin starts at the pin's clock arrival on
# the same side. An output delay ends at the arrival that the capture side
# takes, and the reconvergence credit between the launch register and the
# reference pin belongs to the budget as well. The figure against clk alone
# then gives every port the same slack.
set insertion {}
set out [open $table w]
set index 0
foreach budget $budgets {
    lassign $budget kind side delay clock reference ports
    incr index
    if {$reference ne ""} {
        set arrival [clock_arrival $clock $reference]
        lappend insertion $arrival
    }
    foreach port $ports {
        set path [port_path $kind $side $port]
        set credit [expr {$path eq "" ? 0.0 : [in_ps [$path check_crpr]]}]
        if {$reference eq ""} {
            set latency 0.0
        } elseif {$kind eq "input"} {
            set latency [lindex $arrival [expr {$side eq "max" ? 1 : 0}]]
        } elseif {$path ne ""} {
            set latency [expr {-[in_ps [$path target_clk_delay]]}]
        } else {
            set latency [expr {-[lindex $arrival [expr {$side eq "max" ? 0 : 1}]]}]
        }
        set resolved [expr {$delay + $latency - $credit}]
        puts $out [format "budget\t%d\t%s\t%s\t%s\t%s\t%.3f" $index $kind $side $delay $port $resolved]
    }
}

foreach arrival [lsort -unique $insertion] {
    puts $out [format "insertion\t%.3f\t%.3f" {*}$arrival]
}

# ------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------

set timed {}
foreach budget $budgets {
    lassign $budget kind side delay clock reference ports
    foreach port $ports {
        dict set timed $port $kind
    }
}
dict for {port kind} $timed {
    set slacks {}
    foreach side {max min} {
        set path [port_path $kind $side $port]
        lappend slacks [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
    }
    puts $out [format "slack\t%s\t%s\t%s\t%s" $port $kind {*}$slacks]
}
close $out

puts "port_timing: $corner, [llength $budgets] port delays, [dict size $timed] ports, $::env(PORT_SDC)"
