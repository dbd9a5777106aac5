# ============================================================
# flow_faults.tcl   each flow check caught on a bad input
# ============================================================

# FAULT names one damage to the placed design or its constraints. The run
# passes only when the check that guards against it stops with its error.

set fault $::env(FAULT)
set flow [file join [file dirname [info script]] .. flow]

proc expect {check script} {
    if {![catch {uplevel #0 $script} message]} {
        error "flow_faults: $::fault was not caught"
    }
    if {![string match "*$check*" $message]} {
        error "flow_faults: $::fault stopped with another error: $message"
    }
    puts "flow_faults: $::fault caught: $message"
}

switch $fault {
    unmatched {
        expect "match nothing" [list source [file join $flow setup.tcl]]
        exit
    }
    unconstrained {
        source [file join $flow setup.tcl]
        source [file join $flow checks.tcl]
        expect check_constraints [list check_constraints $build/fault_check_setup.txt]
        exit
    }
}

source [file join $flow setup.tcl]
source [file join $flow checks.tcl]
set dbu [$block getDbUnitsPerMicron]

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "flow_faults: no instance of $pattern"
}

switch $fault {
    macro_off_grid {
        set macro [first_inst {^fakeregfile_64x64$}]
        lassign [$macro getLocation] x y
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {$x + 20}] $y
        $macro setPlacementStatus FIRM
        expect check_macros check_macros
    }
    macro_overlap {
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros $inst
            }
        }
        set other [[lindex $macros 1] getBBox]
        set macro [lindex $macros 0]
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {[$other xMax] + round($dbu * 1.08)}] [$other yMin]
        $macro setPlacementStatus FIRM
        expect check_macros check_macros
    }
    supply {
        [[first_inst {^(NAND2|NOR2|INV)x}] findITerm VDD] disconnect
        expect check_supplies {check_supplies 1}
    }
    chain {
        set flop [first_inst {^SDFH}]
        [$flop findITerm SI] disconnect
        expect check_chains [list check_chains $build/fault_chains.tsv]
    }
    default {
        error "flow_faults: unknown fault $fault"
    }
}
