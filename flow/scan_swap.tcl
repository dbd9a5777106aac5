# ============================================================
# scan_swap.tcl   every flop to its scan twin
# ============================================================

# The twin has the same D, CLK and QN, so the function is unchanged while
# scan_en is low. SI stays open until the chains are stitched after placement.
# Masters differ in pin count, so each flop is rebuilt under its own name.
set scan_enable [[$block findBTerm $scan(enable)] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} {
        continue
    }
    if {![dict exists $scan(twins) $kind]} {
        continue
    }
    set twin [[ord::get_db] findMaster "[dict get $scan(twins) $kind]_$flavour"]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
global_connect
puts "scan: $swapped flops replaced by their scan twins"
