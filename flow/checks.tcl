# ============================================================
# checks.tcl   stage checks that stop the flow
# ============================================================

# Every macro is placed and fixed, inside the core, on the site grid, in the
# planned orientation, with no overlap of the macros and their halos.
proc check_macros {} {
    global tech floorplan
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($floorplan(macro_halo) * $dbu)}]
    set site_width [expr {round($tech(site_width) * $dbu)}]
    set row_height [expr {round($tech(row_height) * $dbu)}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tech(macro_master)} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
            continue
        }
        set box [$inst getBBox]
        set lx [$box xMin]
        set ly [$box yMin]
        set ux [$box xMax]
        set uy [$box yMax]
        if {$lx - $halo < [$core xMin] || $ly - $halo < [$core yMin] || $ux + $halo > [$core xMax] || $uy + $halo > [$core yMax]} {
            lappend faults "$name or its halo lies outside the core"
        }
        if {($lx - [$core xMin]) % $site_width || ($ly - [$core yMin]) % $row_height} {
            lappend faults "$name is off the site grid at ([expr {$lx / double($dbu)}], [expr {$ly / double($dbu)}])"
        }
        if {[$inst getOrient] ne $floorplan(macro_orient)} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach {other olx oly oux ouy} $boxes {
            if {$lx - $halo < $oux && $olx - $halo < $ux && $ly - $halo < $ouy && $oly - $halo < $uy} {
                lappend faults "$name and $other overlap within their halos"
            }
        }
        lappend boxes $name $lx $ly $ux $uy
    }
    if {[llength $boxes] == 0} {
        lappend faults "no macro of master $tech(macro_master) found"
    }
    foreach fault $faults {
        puts "check_macros: $fault"
    }
    if {[llength $faults]} {
        error "check_macros: [llength $faults] illegal macro placements"
    }
    puts "check_macros: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin is on a supply net of its kind, and each supply net
# reaches its block pins without floating parts.
proc check_supplies {{placed 0}} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$faults < 20} {
                    puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr faults
            }
        }
    }
    foreach net {VDD VSS} {
        set options [list -net $net]
        if {!$placed} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid {*}$options} message]} {
            puts "check_supplies: $net: $message"
            incr faults
        }
    }
    if {$faults} {
        error "check_supplies: $faults unconnected supply pins or nets"
    }
    puts "check_supplies: every supply pin connected, VDD and VSS grids whole"
}

# The constraints time every endpoint and clock every register.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "check_constraints: check_setup reports gaps, see $report"
    }
    puts "check_constraints: every endpoint constrained"
}

# The port that drives a net through buffers and an even number of
# inverters, or nothing.
proc driven_by_port {net} {
    global port_of_net
    set visited {}
    set inversions 0
    set found {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists port_of_net($name)]} {
            lassign $port_of_net($name) found parity
            set inversions [expr {$inversions + $parity}]
            break
        }
        lappend visited $name $inversions
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set found [[lindex $ports 0] getName]
            break
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName] -> kind]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                if {$kind in {INV CKINV}} {
                    incr inversions
                }
            }
        }
        set net $next
    }
    foreach {name before} $visited {
        set port_of_net($name) [list $found [expr {($inversions - $before) % 2}]]
    }
    if {$inversions % 2} {
        return {}
    }
    return $found
}

# SI pins and ports that a net reaches, directly or through buffers and
# pairs of inverters, which timing repair puts into the chains.
proc chain_reach {net} {
    set flops {}
    set ports {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net parity]
        if {!$parity} {
            lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {!$parity} {
                    lappend flops $inst
                }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output [expr {$kind in {INV CKINV} ? !$parity : $parity}]
                }
            }
        }
    }
    list $flops $ports
}

# Every scan flop sits in exactly one chain, each chain runs from its
# scan_in through SI and QN to its scan_out, and the chains are balanced.
proc check_chains {listing} {
    global scan
    set block [ord::get_db_block]
    set faults {}
    set seen [dict create]
    set lengths {}
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            lassign [chain_reach $net] next ends
            if {[llength $next] == 0} {
                break
            }
            if {[llength $next] > 1} {
                lappend faults "chain $chain forks at net [$net getName]"
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $seen [$inst getName]]} {
                lappend faults "chain $chain loops at [$inst getName]"
                break
            }
            dict set seen [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {"scan_out\[$chain\]" ni $ends} {
            lappend faults "chain $chain ends at net [$net getName], not at scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            incr flops
            if {![dict exists $seen [$inst getName]]} {
                if {[llength $faults] < 20} {
                    lappend faults "[$inst getName] is in no chain"
                }
            }
            if {[driven_by_port [[$inst findITerm SE] getNet]] ne $scan(enable)} {
                if {[llength $faults] < 20} {
                    lappend faults "[$inst getName] has SE off the scan enable"
                }
            }
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 1} {
        lappend faults "chains are unbalanced: $lengths"
    }
    foreach fault $faults {
        puts "check_chains: $fault"
    }
    if {[llength $faults]} {
        error "check_chains: [llength $faults] faults"
    }
    puts "check_chains: $flops flops in $scan(chains) chains of $shortest to $longest"
}

# Worst setup endpoints with the units that launch and capture them.
proc report_units {report count} {
    proc unit_name {pin} {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
            return $unit
        }
        return top
    }
    set channel [open $report w]
    puts $channel "slack_ps\tstart_unit\tend_unit\tstartpoint\tendpoint"
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $channel [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] \
            [unit_name $start] [unit_name $end] [get_full_name $start] [get_full_name $end]]
    }
    close $channel
}
