# ============================================================
# scan_restitch.tcl   scan chains stitched again along the clock tree
# ============================================================

# The chains of global placement cross between clock leaves on half of
# their links, because the tree builder forms its own leaves later. A link
# between two leaves loses the common-path credit below their divergence
# and sees their skew at FF, and at r10 2,117 of 5,128 such links took a
# hold cell. The chains are therefore stitched again from the built tree.
# The tree is walked depth first, so a chain takes every flop of a leaf in
# turn and most often moves on to a sibling leaf under the same parent
# buffer. Subtrees are visited latest first, so a chain crosses from a leaf
# to one that the clock reaches no later wherever the tree allows.
#
# No cell moves. The flops that end the chains stay the ones that the
# placement stitch chose beside the scan_out pins, and buffers that served
# only the old links are removed.

# ------------------------------------------------------------
# Clock arrival of every register at FF
# ------------------------------------------------------------

proc restitch_plain {name} {
    string map {\\ {}} $name
}

proc restitch_latency {inst} {
    set pin [get_pins [restitch_plain [$inst getName]]/CLK]
    with_output_to_variable text [list report_arrival -scene ff -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "scan: no rising clock arrival at [restitch_plain [$inst getName]]/CLK at FF"
    }
    expr {($early + $late) / 2.0}
}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        dict set scan_flops $inst [restitch_latency $inst]
    }
}

# ------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------

# The flop behind each scan_out, through the buffers of repair
proc restitch_end {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "QN"} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set ends {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set end [restitch_end [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$end eq "" || ![dict exists $scan_flops $end]} {
        error "scan: scan_out\[$chain\] is not driven by a scan flop"
    }
    lappend ends $end
}

# ------------------------------------------------------------
# Leaves in depth-first order
# ------------------------------------------------------------

# Each tree net gives one group of the flops that it clocks directly and one
# child for each buffer, inverter or clock gate that it drives.
proc restitch_groups {net} {
    global scan_flops
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend children [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend children [[$inst findITerm Y] getNet]
        } elseif {[dict exists $scan_flops $inst]} {
            lappend flops $inst
        }
    }
    set parts {}
    if {[llength $flops]} {
        set latencies [lmap inst $flops {dict get $scan_flops $inst}]
        lappend parts [list [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [list $flops]]
    }
    foreach child $children {
        set leaves [restitch_groups $child]
        set sum 0.0
        set count 0
        foreach leaf $leaves {
            foreach inst $leaf {
                set sum [expr {$sum + [dict get $scan_flops $inst]}]
                incr count
            }
        }
        if {$count} {
            lappend parts [list [expr {$sum / $count}] $leaves]
        }
    }
    set order {}
    foreach part [lsort -real -decreasing -index 0 $parts] {
        lappend order {*}[lindex $part 1]
    }
    return $order
}

set leaves [restitch_groups [[$block findBTerm clk] getNet]]

# The net that feeds the buffer or clock gate of a tree net
proc restitch_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            return [[$inst findITerm $input] getNet]
        }
    }
    return NULL
}

# Flops of a leaf from the one nearest the previous stage, each next the
# nearest left
set order {}
set last ""
set leaf_of [dict create]
foreach leaf $leaves {
    set left {}
    foreach inst $leaf {
        dict set leaf_of $inst [[$inst findITerm CLK] getNet]
        if {$inst ni $ends} {
            lappend left [concat [restitch_centre $inst] [list $inst]]
        }
    }
    while {[llength $left]} {
        if {$last eq ""} {
            set best 0
        } else {
            lassign $last x0 y0
            set best -1
            set best_distance 0
            set index 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 0] - $x0) + abs([lindex $entry 1] - $y0)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
        }
        set last [lindex $left $best]
        lappend order [lindex $last 2]
        set left [lreplace $left $best $best]
    }
}
set total [llength $order]
if {$total + $scan(chains) != [dict size $scan_flops]} {
    error "scan: the tree reaches [expr {$total + $scan(chains)}] of [dict size $scan_flops] scan flops"
}

# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------

# The order is cut into equal pieces, which go to the chains in the order
# of their mean x, as the pins stand along the south edge.
set pieces {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set piece [lrange $order [expr {$chain * $total / $scan(chains)}] [expr {($chain + 1) * $total / $scan(chains) - 1}]]
    set sum 0
    foreach inst $piece {
        incr sum [lindex [restitch_centre $inst] 0]
    }
    lappend pieces [list [expr {$sum / double([llength $piece])}] $piece]
}
set scan_pins {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend scan_pins [list [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] $chain]
}
set scan_pins [lsort -integer -index 0 $scan_pins]
set pieces [lsort -real -index 0 $pieces]

set old_nets {}
set links [dict create same 0 sibling 0 other 0]
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
foreach pin $scan_pins piece $pieces {
    set chain [lindex $pin 1]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst ""
    set position 0
    foreach inst [concat [lindex $piece 1] [list [lindex $ends $chain]]] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend old_nets [[$si getNet] getName]
            $si disconnect
        }
        $si connect $previous
        if {$previous_inst ne ""} {
            set here [dict get $leaf_of $inst]
            set there [dict get $leaf_of $previous_inst]
            if {$here eq $there} {
                dict incr links same
            } elseif {[restitch_parent $here] eq [restitch_parent $there]} {
                dict incr links sibling
            } else {
                dict incr links other
            }
        }
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
        puts $chain_file "$chain\t$position\t[restitch_plain [$inst getName]]"
        incr position
    }
}
close $chain_file

# ------------------------------------------------------------
# Buffers of the old links
# ------------------------------------------------------------

# A net that nothing reads any more goes, with a buffer or inverter that
# drove it and the nets behind that one that nothing else reads.
proc restitch_unread {net} {
    set block [ord::get_db_block]
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        return 0
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    expr {1 + ($input ne "NULL" ? [restitch_unread $input] : 0)}
}

set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed [restitch_unread $net]
    }
}

puts "scan: [dict size $scan_flops] flops restitched along [llength $leaves] clock leaves in $scan(chains) chains\
    of [expr {[dict size $scan_flops] / $scan(chains)}] to [expr {([dict size $scan_flops] + $scan(chains) - 1) / $scan(chains)}]"
puts "scan: links within a leaf [dict get $links same], to a sibling leaf [dict get $links sibling],\
    to another leaf [dict get $links other]; $removed buffers of old links removed"

# ------------------------------------------------------------
# Link lengths
# ------------------------------------------------------------

# Every chain is followed from its scan_in pin through the netlist to its
# scan_out pin, and each link measured between cell centres and pin
# centres. Links from scan_in and to scan_out are counted apart, as their
# length is set by the pins.
proc restitch_link_report {} {
    global scan
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set long_link 50.0
    set flop_count 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            incr flop_count
        }
    }
    set total 0.0
    set at_pins 0.0
    set long 0
    set longest 0.0
    set followed 0
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "scan: scan_in\[$chain\] is missing or unconnected"
        }
        set net [$port getNet]
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set from_pin 1
        while 1 {
            lassign [chain_reach $net] next ports
            set ports [lsearch -all -inline -not -exact $ports "scan_in\[$chain\]"]
            if {[llength $next] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
                set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
                set length [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
                set total [expr {$total + $length}]
                set at_pins [expr {$at_pins + $length}]
                break
            }
            if {[llength $next] != 1 || [llength $ports] || $followed > $flop_count} {
                error "scan: chain $chain cannot be followed past net [$net getName]"
            }
            set inst [lindex $next 0]
            set box [$inst getBBox]
            set next_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set next_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set length [expr {(abs($next_x - $x) + abs($next_y - $y)) / double($dbu)}]
            set total [expr {$total + $length}]
            if {$from_pin} {
                set at_pins [expr {$at_pins + $length}]
            } else {
                if {$length > $long_link} {
                    incr long
                }
                set longest [expr {max($longest, $length)}]
            }
            set from_pin 0
            set x $next_x
            set y $next_y
            set net [[$inst findITerm QN] getNet]
            incr followed
        }
    }
    if {$followed != $flop_count} {
        error "scan: the chains hold $followed of $flop_count scan flops"
    }
    puts [format "scan: links %.2f mm in all, %.2f mm of them at the scan pins; %d links between flops over %.0f um, longest %.1f um" \
        [expr {$total / 1000}] [expr {$at_pins / 1000}] $long $long_link $longest]
}
restitch_link_report
