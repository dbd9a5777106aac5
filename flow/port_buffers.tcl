# ============================================================
# port_buffers.tcl   a buffer at every port that switches
# ============================================================

# Every port that switches meets a buffer of its own, so that the block's
# neighbours see the same load and drive whatever logic lies behind a port.
# A buffer is put in where an input reaches anything but buffers or delay
# cells, or an output is driven by anything but a buffer. The port keeps its
# net, which carries its name, and the logic moves to the new net.

proc only_buffers {iterms} {
    foreach iterm $iterms {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Buffers the bare ports and returns their number. The buffers are named
# port_buffer_N from the first free N, and kept from the repairs, which
# would take them for removable buffers.
proc buffer_bare_ports {} {
    global repair
    set block [ord::get_db_block]
    set port_buffer [[ord::get_db] findMaster $repair(port_buffer)]
    set index 0
    set buffered 0
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $repair(unbuffered_ports)} {
            continue
        }
        set loads {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set bare [expr {![only_buffers $loads]}]
        } else {
            set bare [expr {![only_buffers $drivers] || [llength $loads] > 0}]
        }
        if {!$bare} {
            continue
        }
        while {[$block findInst "port_buffer_$index"] ne "NULL"} {
            incr index
        }
        # A port net is kept from the repairs once its buffer stands.
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$index"]
        set inner [odb::dbNet_create $block "port_net_$index"]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            foreach iterm [concat $drivers $loads] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set pin [$bterm getBBox]
        $buffer setLocation [expr {min(max([$pin xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_buffer getWidth])}] \
            [expr {min(max([$pin yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$port_buffer getHeight])}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        $net setDoNotTouch $kept
        incr buffered
    }
    global_connect
    return $buffered
}
