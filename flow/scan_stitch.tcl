# ============================================================
# scan_stitch.tcl   scan chains stitched by location
# ============================================================

# The scan flops are cut west to east into equal strips, one per chain. Each
# chain climbs the west half of its strip and comes down the east half, so
# it starts and ends at the south edge beside its pins. The scan flop has
# only QN, so every stage inverts the shifted data.
#
# Each half is walked in bands a few rows high, west to east and back in
# turn, so that a stage's neighbours in the chain are its neighbours on the
# die and most often share its clock leaf. A link between two leaves can
# see the full register skew, which on a link of a few microns costs a
# hold buffer.
#
# Every chain ends on a flop that the reset clears, so that scan_out is
# known once the reset has run with scan_en low. Datapath flops hold their
# value through a reset.

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net that nothing reads goes, and with it a driver that drives nothing
# else, back through the tie-off cone that held scan_out low.
proc remove_if_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                return
            }
            lappend inputs [$iterm getNet]
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_if_unread $input
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend scan_flops [concat [centre_of $inst] [list $inst]]
    }
}
set total [llength $scan_flops]
if {$total < $scan(chains)} {
    error "scan: only $total scan flops"
}

# Chain ends: the listed reset-cleared flop nearest to each scan_out pin
set ends {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best -1
    set best_distance 0
    set index 0
    foreach entry $scan_flops {
        lassign $entry x y inst
        set name [string map {\\ {}} [$inst getName]]
        set listed 0
        foreach pattern $scan(chain_ends) {
            if {[string match $pattern $name]} {
                set listed 1
                break
            }
        }
        if {$listed} {
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        error "scan: no flop of scan(chain_ends) is left to end chain $chain"
    }
    lappend ends [lindex $scan_flops $best]
    set scan_flops [lreplace $scan_flops $best $best]
}
set total [llength $scan_flops]
set scan_flops [lsort -integer -index 0 $scan_flops]

# Bands of rows, walked west to east and back in turn
proc walk {entries descending} {
    global scan
    set band_height [expr {round($scan(band_rows) * $::tech(row_height) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {[lindex $entry 1] / $band_height}] $entry
    }
    set order {}
    set direction increasing
    foreach band [lsort -integer {*}[expr {$descending ? "-decreasing" : ""}] [dict keys $bands]] {
        lappend order {*}[lsort -integer -$direction -index 0 [dict get $bands $band]]
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    return $order
}

set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $total / $scan(chains)}]
    set last  [expr {($chain + 1) * $total / $scan(chains) - 1}]
    set strip [lrange $scan_flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set rising  [walk [lrange $strip 0 [expr {$half - 1}]] 0]
    set falling [walk [lrange $strip $half end] 1]

    # scan_in drives the first SI; each QN drives the next SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach entry [concat $rising $falling [list [lindex $ends $chain]]] {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }

    # scan_out moves from its tie-off to the last QN of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        remove_if_unread $old
    }
}
close $chain_file
incr total $scan(chains)
puts "scan: $total flops in $scan(chains) chains of [expr {$total / $scan(chains)}] to [expr {($total + $scan(chains) - 1) / $scan(chains)}]"
