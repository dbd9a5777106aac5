# ============================================================
# drop_macro_lead.tcl   macro lead buffers driven from register leaves
# ============================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(STAGE_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# ------------------------------------------------------------
# Register leaves
# ------------------------------------------------------------

# A leaf is a clock buffer whose net reaches a register's clock pin. The
# macros count as sequential, so they are left out by master.
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]])} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]
            && [$master getName] ne $tech(macro_master)} {
            lappend leaves $inst
            break
        }
    }
}
if {[llength $leaves] == 0} {
    error "drop_macro_lead: the database has no register leaves"
}

# ------------------------------------------------------------
# Lead buffers onto the nearest leaf
# ------------------------------------------------------------

# Each macro's lead buffer is driven from the net that drives the register
# leaf nearest to it, as if the tree had hung it at the leaves' level, so the
# macro is clocked with those registers.
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tech(macro_master)} {
        continue
    }
    foreach pin $cts(macro_pins) {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "drop_macro_lead: [plain_name $inst]/$pin is not on a net"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ni $buffers} {
                lappend buffers [[$iterm getInst] getName]
            }
        }
    }
}

set moved 0
foreach name $buffers {
    set buffer [$block findInst $name]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
        error "drop_macro_lead: macro clock pins driven by [plain_name $buffer], which is no buffer"
    }
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $tech(macro_master)} {
            error "drop_macro_lead: [plain_name $buffer] also clocks [plain_name [$iterm getInst]]"
        }
    }
    set box [$buffer getBBox]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set leaf_net [[$best findITerm A] getNet]
    $input disconnect
    $input connect $leaf_net
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $tech(macro_master)} {
            incr moved
        }
    }
    puts [format "drop_macro_lead: %s from %s onto %s, the input of leaf %s %.1f um away" [plain_name $buffer] \
        [plain_name $old_net] [plain_name $leaf_net] [plain_name $best] [expr {$best_distance / double($dbu)}]]
}
if {$moved == 0} {
    error "drop_macro_lead: no macro clock pin behind a lead buffer"
}
puts "drop_macro_lead: $moved macro clock pins now clocked from register leaves"

write_db $::env(STAGE_DIR)/$::env(TOP).odb
