# ============================================================
# lef_readback.tcl   block abstract read back and checked
# ============================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set faults {}
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    puts "lef_readback: FAIL $::env(ABSTRACT_LEF) holds no macro $::env(TOP)"
    exit 1
}

# ------------------------------------------------------------
# Class and size
# ------------------------------------------------------------

if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign $floorplan(die) die_width die_height
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    lappend faults "size $width x $height um, not $die_width x $die_height um"
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Every port of the netlist is a pin with its direction and a shape, and the
# supplies are pins of their own.
set expected [dict create VDD POWER VSS GROUND]
set channel [open $::env(ABSTRACT_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name direction
    dict set expected $name [string toupper $direction]
}
close $channel

set found {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set shapes 0
    foreach pin [$term getMPins] {
        incr shapes [llength [$pin getGeometry]]
    }
    if {$shapes == 0} {
        lappend faults "pin $name has no shape"
    }
    set kind [expr {[$term getSigType] in {POWER GROUND} ? [$term getSigType] : [$term getIoType]}]
    if {![dict exists $expected $name]} {
        lappend faults "pin $name is no port of the netlist"
    } elseif {[dict get $expected $name] ne $kind} {
        lappend faults "pin $name is $kind, [dict get $expected $name] in the netlist"
    }
    lappend found $name
}
foreach name [dict keys $expected] {
    if {$name ni $found} {
        lappend faults "pin $name missing"
    }
}

# ------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------

set obstructions [llength [$master getObstructions]]
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {$obstructions == 0} {
    lappend faults "no obstructions"
}

foreach fault $faults {
    puts "lef_readback: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts [format "lef_readback: pass, %s %.3f x %.3f um, %d pins, %d obstructions on %s" \
    $::env(TOP) $width $height [llength $found] $obstructions [join $layers ,]]
