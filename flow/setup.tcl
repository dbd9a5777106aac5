# ============================================================
# setup.tcl   libraries, design and constraints for a stage
# ============================================================

source [file join [file dirname [info script]] settings.tcl]

# Steps in a tool's own commands stand in tools/hooks/NAME.tcl.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook [file join $::env(FLOW_HOOKS) $name.tcl]
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

set_thread_count $::env(THREADS)
set build $::env(STAGE_DIR)
file mkdir $build

# ------------------------------------------------------------
# Libraries, slow corner or both corners
# ------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}

# Stages behind the clock tree time setup at SS and hold at FF. The macro
# has a typical view only, so both corners read it.
if {[info exists timing_corners]} {
    lassign $timing_corners slow fast
    define_corners $slow $fast
    foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB)] {
        read_liberty -corner $slow $lib
    }
    foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIB)] {
        read_liberty -corner $fast $lib
    }
} else {
    foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB)] {
        read_liberty $lib
    }
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
set block [ord::get_db_block]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# A query that matches nothing in the constraints stops the flow: the
# constraint it belongs to would silently constrain nothing. Each pattern of
# a query counts alone, so one bus name misspelt beside a good one is found.
set unmatched {}
proc strict_query {command args} {
    set found [uplevel 1 [list ::flow_query::$command {*}$args]]
    if {"-quiet" in $args} {
        return $found
    }
    if {[llength $found] == 0} {
        lappend ::unmatched "$command $args"
    } elseif {"-of_objects" ni $args && "-filter" ni $args && [llength $args] >= 1} {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
            if {[llength [uplevel 1 [list ::flow_query::$command -quiet {*}$options $pattern]]] == 0} {
                lappend ::unmatched "$command $pattern"
            }
        }
    }
    return $found
}
namespace eval flow_query {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename ::$query ::flow_query::$query
    interp alias {} ::$query {} strict_query $query
}
read_sdc $::env(SDC_FUNC)
foreach query $queries {
    interp alias {} ::$query {}
    rename ::flow_query::$query ::$query
}
if {[llength $unmatched]} {
    foreach query $unmatched {
        puts "constraint matches nothing: $query"
    }
    error "[llength $unmatched] constraint queries match nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
if {[$block getRows] ne ""} {
    set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
}
