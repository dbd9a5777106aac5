# ============================================================
# spares.tcl   spare-cell clusters for metal-only changes
# ============================================================

# Clusters stand on a square grid over every floorplan region and one in
# each depth channel. Each cluster has its own tie cell, which holds every
# spare data input low. Gates, ties and tie nets are kept from repair, while
# the spare flops stay free, because the tree builder must take their clock
# pins. The flops join the chains, which are stitched after this.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------
# Size of the set
# ------------------------------------------------------------

# Logic cells leave out buffers, which timing-driven placement has already
# added, ties, taps and the macros.
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tech(tap_master) || [regexp {^(BUF|HB|TIE)} [$master getName]]} {
        continue
    }
    incr logic_cells
}
set cluster_cells 0
foreach {master count} $spare(cluster) {
    incr cluster_cells $count
}
set clusters_wanted [expr {int(ceil($spare(share) * $logic_cells / $cluster_cells))}]

# ------------------------------------------------------------
# Cluster points
# ------------------------------------------------------------

# Macros with their halos and channels are kept clear of the grid points,
# and each channel gets a point of its own at its macro's mid-height.
set macro_boxes {}
set points {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ly [expr {[$box yMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    lappend macro_boxes [list [expr {$lx - $floorplan(macro_halo) - $floorplan(channel)}] \
        [expr {$ly - $floorplan(macro_halo)}] [expr {$ux + $floorplan(macro_halo)}] [expr {$uy + $floorplan(macro_halo)}]]
    lappend points [list channel [expr {$lx - $floorplan(macro_halo) - $floorplan(channel) / 2.0}] [expr {($ly + $uy) / 2.0}]]
}

# A grid point on a macro moves north or south off it, whichever is
# nearer, and is dropped where it lands close to another point.
proc off_macros {x y} {
    global macro_boxes core_ly core_uy
    foreach box $macro_boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            set below [expr {$ly - 1.0}]
            set above [expr {$uy + 1.0}]
            if {$below > $core_ly && ($y - $below < $above - $y || $above >= $core_uy)} {
                set y $below
            } elseif {$above < $core_uy} {
                set y $above
            } else {
                return {}
            }
        }
    }
    return $y
}

proc near_other {x y points pitch} {
    foreach point $points {
        lassign $point name other_x other_y
        if {hypot($x - $other_x, $y - $other_y) < $pitch / 2.0} {
            return 1
        }
    }
    return 0
}

# Grid points of every region at a given pitch, after the channel points.
proc grid_points {channel_points pitch} {
    global core_ly core_uy
    set points $channel_points
    set regions [open $::env(FLOORPLAN_DIR)/regions.tsv]
    gets $regions
    while {[gets $regions line] >= 0} {
        lassign [split $line \t] name x0 x1
        set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
        set rows [expr {max(1, round(($core_uy - $core_ly) / $pitch))}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
                set y [expr {$core_ly + ($row + 0.5) * ($core_uy - $core_ly) / $rows}]
                set y [off_macros $x $y]
                if {$y ne "" && ![near_other $x $y $points $pitch]} {
                    lappend points [list $name $x $y]
                }
            }
        }
    }
    close $regions
    return $points
}

# The pitch starts from the core's area without the macros and grows until
# the grid holds no more clusters than wanted, because points moved off
# the macros and the narrow regions' own columns add to the count.
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
foreach box $macro_boxes {
    lassign $box lx ly ux uy
    set free_area [expr {$free_area - ($ux - $lx) * ($uy - $ly)}]
}
set pitch [expr {sqrt($free_area / max(1, $clusters_wanted - [llength $points]))}]
while {[llength [set grid [grid_points $points $pitch]]] > $clusters_wanted} {
    set pitch [expr {$pitch * 1.02}]
}
set points $grid

# ------------------------------------------------------------
# Clusters
# ------------------------------------------------------------

set clock_net [[$block findBTerm $spare(clock)] getNet]
set scan_enable [[$block findBTerm $scan(enable)] getNet]
set tie_master [[ord::get_db] findMaster $spare(tie)]
set spares_file [open $build/spares.tsv w]
puts $spares_file "cluster\tregion\tx_um\ty_um\tcells"
set index 0
set spare_cells 0
foreach point $points {
    lassign $point region x y
    set prefix [format "spare_%02d" $index]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $low
        }
    }
    set kept [list $tie]

    set members {}
    foreach {master_name count} $spare(cluster) {
        set master [[ord::get_db] findMaster $master_name]
        regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $master_name -> kind
        set clocked [expr {[$master findMTerm CLK] ne "NULL"}]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } elseif {[$mterm getName] eq "SE"} {
                    [$inst findITerm [$mterm getName]] connect $scan_enable
                } elseif {[$mterm getName] eq "SI"} {
                    continue
                } else {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
            if {$clocked} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        [$inst findITerm [$mterm getName]] connect [odb::dbNet_create $block ${prefix}_[string tolower $kind]_${copy}_[string tolower [$mterm getName]]]
                    }
                }
            } else {
                lappend kept $inst
            }
            lappend members $inst
        }
    }

    foreach inst [concat $tie $members] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set_dont_touch [lmap inst $kept {get_cells [$inst getName]}]
    set_dont_touch [get_nets ${prefix}_low]
    incr spare_cells [llength $members]
    puts $spares_file [format "%s\t%s\t%.2f\t%.2f\t%d" $prefix $region $x $y [llength $members]]
    incr index
}
close $spares_file
global_connect

puts [format "spares: %d clusters, %d cells, %.2f%% of %d logic cells, grid pitch %.1f um" \
    $index $spare_cells [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells $pitch]
