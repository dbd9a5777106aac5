# ============================================================
# pdn.tcl   power grid from rails to the M9 straps
# ============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values} {
    dict with values {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset
    }
}

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# The parent feeds the block on its M9 straps, so those are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
strap core M5 $pdn(m5)
strap core M6 $pdn(m6)
strap core M7 $pdn(m7)
strap core M8 $pdn(m8)
strap core M9 $pdn(m9)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm between them where the default array gives 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6)
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the wide-via rules of M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8)

# ------------------------------------------------------------
# Depth macros
# ------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width; dense M5
# straps over each macro pick them up and join the core grid's M6.
define_pdn_grid -name depth_macros -macro -cells $tech(macro_master) -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan(macro_halo)]
strap depth_macros M5 $pdn(macro_m5)
add_pdn_connect -grid depth_macros -layers {M4 M5}
add_pdn_connect -grid depth_macros -layers {M5 M6}

pdngen
