# ============================================================
# scan_stitch.tcl   scan chains stitched by location
# ============================================================

# The scan flops are cut west to east into equal strips, one per chain. Each
# chain climbs the west half of its strip and comes down the east half, so
# it starts and ends at the south edge beside its pins. The scan flop has
# only QN, so every stage inverts the shifted data.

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
set scan_flops [lsort -integer -index 0 $scan_flops]

set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $total / $scan(chains)}]
    set last  [expr {($chain + 1) * $total / $scan(chains) - 1}]
    set strip [lrange $scan_flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set rising  [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set falling [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

    # scan_in drives the first SI; each QN drives the next SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach entry [concat $rising $falling] {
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
puts "scan: $total flops in $scan(chains) chains of [expr {$total / $scan(chains)}] to [expr {($total + $scan(chains) - 1) / $scan(chains)}]"
