# ============================================================
# measure_slices.tcl   slice registers against their sites
# ============================================================

# Reads a layout as DEF with the sites and bands that the slice placement
# recorded, and fails unless every scripted register lies within 2 um of its
# site and every sample's 24 depth bits of each register lie in its slice.
# DISPLACE="INSTANCE DX DY" first moves one register in memory, to show
# that the measurement catches it; nothing is written.

set tolerance 2.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_table {path} {
    set channel [open $path]
    gets $channel header
    set rows {}
    while {[gets $channel line] >= 0} {
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}
set sites [read_table $::env(SLICE_DIR)/slice_sites.tsv]
set bands [read_table $::env(SLICE_DIR)/slice_bands.tsv]
if {[llength $sites] == 0 || [llength $bands] == 0} {
    error "measure_slices: no recorded sites or bands"
}

# Instances by plain name, whatever escapes the layout gives them.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

if {[info exists ::env(DISPLACE)] && $::env(DISPLACE) ne ""} {
    lassign $::env(DISPLACE) name dx dy
    if {![dict exists $by_name $name]} {
        error "measure_slices: $name to displace is not in the layout"
    }
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
    puts "measure_slices: displaced $name by ($dx, $dy) um in memory"
}

# ------------------------------------------------------------
# Distance to the assigned site
# ------------------------------------------------------------

set faults {}
set worst 0.0
foreach site $sites {
    lassign $site name group slice register bit x y
    if {![dict exists $by_name $name]} {
        lappend faults "$name is missing"
        continue
    }
    lassign [[dict get $by_name $name] getLocation] lx ly
    set distance [expr {hypot($lx / double($dbu) - $x, $ly / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $tolerance} {
        lappend faults [format "%s is %.3f um from its site (%.3f, %.3f)" $name $distance $x $y]
    }
}

# ------------------------------------------------------------
# Depth bits inside their sample's slice
# ------------------------------------------------------------

set band_of [dict create]
foreach band $bands {
    lassign $band group slice y0 y1
    dict set band_of $group $slice [list $y0 $y1]
}
set words 0
foreach {register pattern} {
    sample_depth_q  {^u_depth_interp\.sample_depth_q\[([0-9]+)\]\[([0-9]+)\]}
    write_depth_q   {^u_depth_test\.write_depth_q\[([0-9]+)\]\[([0-9]+)\]}
    forward_depth_q {^u_depth_test\.forward_depth_q\[([0-9]+)\]\[([0-9]+)\]}
} {
    set bits [dict create]
    dict for {name inst} $by_name {
        if {[regexp $pattern $name -> sample bit]} {
            dict lappend bits $sample $inst
        }
    }
    for {set sample 0} {$sample < 16} {incr sample} {
        set word [expr {[dict exists $bits $sample] ? [dict get $bits $sample] : {}}]
        if {[llength $word] != 24} {
            lappend faults "$register of sample $sample has [llength $word] bits in the layout"
            continue
        }
        lassign [dict get $band_of depth $sample] y0 y1
        foreach inst $word {
            set box [$inst getBBox]
            if {[$box yMin] / double($dbu) < $y0 - 1e-6 || [$box yMax] / double($dbu) > $y1 + 1e-6} {
                lappend faults [format "%s lies outside the slice of sample %d (%.3f to %.3f um)" \
                    [string map {\\ {}} [$inst getName]] $sample $y0 $y1]
            }
        }
        incr words
    }
}

foreach fault [lrange $faults 0 19] {
    puts "measure_slices: $fault"
}
puts [format "measure_slices: %d registers, worst distance %.3f um, %d depth words of 24 bits" \
    [llength $sites] $worst $words]
if {[llength $faults]} {
    error "measure_slices: [llength $faults] faults"
}
puts "measure_slices: pass"
