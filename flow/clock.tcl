# ============================================================
# clock.tcl   clock tree from the south edge
# ============================================================

set timing_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

set dbu [$block getDbUnitsPerMicron]
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# ------------------------------------------------------------
# Macro clock pins off the clock net
# ------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers around them. Their clock pins leave the net here
# and join the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(macro_master)} {
        continue
    }
    foreach pin $cts(macro_pins) {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            error "clock: [plain_name $inst]/$pin is not on a net"
        }
        lappend macro_pins [list $inst $pin [$iterm getNet]]
        $iterm disconnect
    }
}
puts "clock: [llength $macro_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------
# Register tree
# ------------------------------------------------------------

# Clock wires are estimated on M5, which the tree takes from the root up.
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -max_skew $cts(max_skew) -apply_ndr $cts(ndr)

# ------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the tree cts(macro_level) levels above the nearest leaf that no clock
# gate feeds, so its 50 fF of clock pins stay off the registers' leaf. The
# macro leads the registers on purpose. Its inputs ask for 50 ps of hold
# and its read path is the longest of the block, so a lead of about 25 ps
# at FF (50 at SS) takes most hold cells off the write and address pins and
# gives the read path that time. Driven two levels above the leaf, as
# before, the macros lagged the write registers by up to 25 ps at FF and
# took 908 hold cells.
proc ungated {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]])} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
            && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [ungated [[$inst findITerm A] getNet]]} {
        lappend leaves $inst
    }
}
if {[llength $leaves] == 0} {
    error "clock: the tree has no ungated leaf buffers"
}
set macros_done {}
foreach {inst pin net} [concat {*}$macro_pins] {
    if {$inst in $macros_done} {
        continue
    }
    lappend macros_done $inst
    set pin_box [[$inst findITerm $pin] getBBox]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name "clkbuf_macro_[string map {. _} [plain_name $inst]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(macro_buffer)] $name]
    set macro_net [odb::dbNet_create $block "${name}_net"]
    $macro_net setSigType CLOCK
    set source [[$best findITerm A] getNet]
    for {set level 1} {$level < $cts(macro_level)} {incr level} {
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set source [[[$iterm getInst] findITerm A] getNet]
                break
            }
        }
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $macro_net
    foreach macro_pin $cts(macro_pins) {
        [$inst findITerm $macro_pin] connect $macro_net
    }
    $buffer setLocation [expr {[$pin_box xMin] - round(($floorplan(macro_halo) + 1.0) * $dbu)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s from net %s above leaf %s, %.1f um away" [plain_name $inst] \
        [$source getName] [plain_name $best] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------

# The constraints count port delays from the registers' mean clock arrival,
# which exists only once the tree does.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ------------------------------------------------------------
# Scan chains along the tree
# ------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $build/check_setup.txt
check_chains $build/scan_chains.tsv

report_clock_skew -digits 1 > $build/clock_skew.txt
report_worst_slack -max -digits 1 > $build/setup_worst.txt
report_tns -digits 1 > $build/setup_tns.txt
report_worst_slack -min -digits 1 > $build/hold_worst.txt
report_tns -min -digits 1 > $build/hold_tns.txt
run_hook clock_reports

write_db  $build/$::env(TOP).odb
write_def $build/$::env(TOP).def
