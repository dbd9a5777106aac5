# ============================================================
# check_floorplan.tcl   floorplan and scan targets of a layout
# ============================================================

# Holds a placed layout (DEF) and the flow's settings to the floorplan and
# scan targets: outline and utilization, macro keep-outs, orientation and
# channels, pin sides, routing layers and scan chains. Any fault fails it.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    expr {$value / double($::dbu)}
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "check_floorplan: FAULT $text"
}
proc note {text} {
    puts "check_floorplan: $text"
}

# ------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------

set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set core_area  [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
if {abs($die_width / $die_height - $floorplan(aspect)) > 0.005 * $floorplan(aspect)} {
    fault [format "die is %.3f x %.3f um, not %.1f times as wide as tall" $die_width $die_height $floorplan(aspect)]
}

# Starting utilization: the synthesized cells and the macros over the core.
set units [open $::env(SYNTH_DIR)/units.tsv]
gets $units
set synthesized 0.0
while {[gets $units line] >= 0} {
    set synthesized [expr {$synthesized + [lindex [split $line \t] 2]}]
}
close $units
set starting [expr {$synthesized / $core_area}]
if {abs($starting - $floorplan(utilization)) > 0.015} {
    fault [format "starting utilization %.3f, planned %.3f" $starting $floorplan(utilization)]
}

set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
note [format "die %.3f x %.3f um, starting utilization %.3f, placed utilization %.3f" \
    $die_width $die_height $starting [expr {$placed_area / $core_area}]]

# ------------------------------------------------------------
# Macros: orientation, keep-outs and channels
# ------------------------------------------------------------

set halo [expr {round($floorplan(macro_halo) * $dbu)}]
if {[llength $macros] != 6} {
    fault "[llength $macros] macros, expected 6"
}
foreach macro $macros {
    set name [$macro getName]
    if {[[$macro getMaster] getName] ne $tech(macro_master)} {
        fault "$name is a [[$macro getMaster] getName]"
    }
    if {[$macro getOrient] ne $floorplan(macro_orient)} {
        fault "$name has orientation [$macro getOrient], planned $floorplan(macro_orient)"
    }
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]

    # nothing else inside the halo
    foreach inst [$block getInsts] {
        if {$inst eq $macro} continue
        set other [$inst getBBox]
        if {[$other xMin] < $ux && $lx < [$other xMax] && [$other yMin] < $uy && $ly < [$other yMax]} {
            fault "[$inst getName] lies inside the halo of $name"
        }
    }
    foreach row [$block getRows] {
        set other [$row getBBox]
        if {[$other xMin] < $ux && $lx < [$other xMax] && [$other yMin] < $uy && $ly < [$other yMax]} {
            fault "row [$row getName] runs into the halo of $name"
            break
        }
    }

    # the pin edge faces standard-cell rows, never another macro
    set pin_edge_west [expr {$floorplan(macro_orient) in {R0 MX}}]
    set reach [expr {round($floorplan(channel) * $dbu)}]
    if {$pin_edge_west} {
        set strip [list [expr {$lx - $reach}] [$box yMin] $lx [$box yMax]]
    } else {
        set strip [list $ux [$box yMin] [expr {$ux + $reach}] [$box yMax]]
    }
    lassign $strip slx sly sux suy
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $macro && [$obox xMin] < $sux && $slx < [$obox xMax] && [$obox yMin] < $suy && $sly < [$obox yMax]} {
            fault "the pin edge of $name faces [$other getName]"
        }
    }
    set row_cover 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] >= $sly && [$rbox yMax] <= $suy} {
            set overlap [expr {min([$rbox xMax], $sux) - max([$rbox xMin], $slx)}]
            if {$overlap > 0} {
                set row_cover [expr {$row_cover + $overlap * ([$rbox yMax] - [$rbox yMin])}]
            }
        }
    }
    set share [expr {$row_cover / double(($sux - $slx) * ($suy - $sly))}]
    if {$share < 0.7} {
        fault [format "the pin edge of %s faces %.0f%% rows in its channel" $name [expr {100 * $share}]]
    }
}

# ------------------------------------------------------------
# Pins: sides, layers and bit order
# ------------------------------------------------------------

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
proc side_of {pin} {
    global die
    lassign $pin lx ly ux uy
    if {$lx <= [$die xMin]} { return west }
    if {$ux >= [$die xMax]} { return east }
    if {$ly <= [$die yMin]} { return south }
    if {$uy >= [$die yMax]} { return north }
    return inside
}
set sides {
    {^tri_}                                west  west_layers
    {^quad_}                               east  east_layers
    {^(clk|rst_n|scan_en|scan_in|scan_out)} south south_layers
}
set order [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin [pin_box $bterm]
    if {$pin eq ""} {
        fault "port $name has no placed pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set matched 0
    foreach {pattern side layers} $sides {
        if {[regexp $pattern $name]} {
            set matched 1
            if {[side_of $pin] ne $side} {
                fault "port $name is on the [side_of $pin] edge, planned $side"
            }
            if {[lindex $pin 4] ni $pins($layers)} {
                fault "port $name is on [lindex $pin 4], planned $pins($layers)"
            }
        }
    }
    if {!$matched} {
        fault "port $name has no planned side"
    }
    if {[regexp {^(tri_data|quad_data)\[([0-9]+)\]$} $name -> bus bit]} {
        dict set order $bus $bit [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]
    }
}
dict for {bus bits} $order {
    set previous -1
    foreach bit [lsort -integer [dict keys $bits]] {
        if {[dict get $bits $bit] <= $previous} {
            fault "$bus\[$bit\] breaks the bit order along its edge"
        }
        set previous [dict get $bits $bit]
    }
}

# clk near the centre of the register mass
set flop_x 0.0
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        set flop_x [expr {$flop_x + ([$box xMin] + [$box xMax]) / 2.0}]
        incr flops
    }
}
set clock_pin [pin_box [$block findBTerm clk]]
if {$flops && $clock_pin ne ""} {
    set centre [expr {$flop_x / $flops}]
    set clock_x [expr {([lindex $clock_pin 0] + [lindex $clock_pin 2]) / 2.0}]
    note [format "clk at x %.1f um, register mass centre at x %.1f um" [um $clock_x] [um $centre]]
    if {abs($clock_x - $centre) > 0.1 * ([$die xMax] - [$die xMin])} {
        fault "clk is more than a tenth of the die width from the centre of the register mass"
    }
}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

set limits [open $::env(LIMITS)]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> limit_signal] ||
    ![regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> limit_supply]} {
    error "check_floorplan: no routing layers in $::env(LIMITS)"
}
set tech_db [ord::get_db_tech]
set top_level [[$tech_db findLayer $limit_signal] getRoutingLevel]
if {$tech(top_signal) ne $limit_signal} {
    fault "flow settings put signals up to $tech(top_signal), the limit is $limit_signal"
}
foreach range [list $tech(signal_layers) $tech(clock_layers)] {
    set upper [lindex [split $range -] end]
    if {[[$tech_db findLayer $upper] getRoutingLevel] > $top_level} {
        fault "flow settings route up to $upper, above $limit_signal"
    }
}
foreach bterm [$block getBTerms] {
    set pin [pin_box $bterm]
    if {$pin eq ""} continue
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lindex $pin 4] ne $limit_supply} {
            fault "supply port [$bterm getName] is on [lindex $pin 4], planned $limit_supply"
        }
    } elseif {[[$tech_db findLayer [lindex $pin 4]] getRoutingLevel] > $top_level} {
        fault "port [$bterm getName] is on [lindex $pin 4], above $limit_signal"
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    dict set supply_layers [$layer getName] 1
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "signal net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}
foreach layer [list M8 $limit_supply] {
    if {![dict exists $supply_layers $layer]} {
        fault "no supply straps on $layer"
    }
}
note "signals up to $tech(top_signal), supply straps on [lsort [dict keys $supply_layers]]"

# ------------------------------------------------------------
# Scan chains, when stitched
# ------------------------------------------------------------

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set stitched 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] eq "NULL" && ![[$inst getMaster] isBlock]
        && ![string match ICG* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fault "$plain_flops flops have no scan twin"
}
if {$stitched} {
    set lengths {}
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fault "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set ends {}
        while {$net ne "NULL"} {
            lassign [chain_reach $net] next ends
            if {[llength $next] != 1} {
                if {[llength $next] > 1} {
                    fault "chain $chain forks at [$net getName]"
                }
                break
            }
            set inst [lindex $next 0]
            if {[dict get $scan_flops [$inst getName]]} {
                fault "chain $chain meets [$inst getName] twice"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL" || "scan_out\[$chain\]" ni $ends} {
            fault "chain $chain does not end at scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    set loose [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
    if {$loose} {
        fault "$loose scan flops are in no chain"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fault "chain lengths differ by more than one: $lengths"
    }
    note "[dict size $scan_flops] scan flops in chains of $lengths"
} else {
    note "[dict size $scan_flops] scan flops, chains not stitched"
}

if {[llength $faults]} {
    error "check_floorplan: [llength $faults] faults"
}
note pass
