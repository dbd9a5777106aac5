# ============================================================
# gate_patch.tcl   release 1.3 logic in spare gates
# ============================================================

# Each gate takes the free spare of its kind nearest to its anchor
# register. Base signals are found from the registers they come from, and
# the driver checks below stop the patch if the base netlist differs from
# the one it was written for.

proc expect_driver {net master} {
    set found [[driver $net] getMaster]
    if {![string match $master [$found getName]]} {
        error "gate_patch: [$net getName] comes from a [$found getName], not a $master"
    }
}

# ------------------------------------------------------------
# C1: an unknown beat keeps the held TRI0
# ------------------------------------------------------------

# tri0_held_q/D = ~reset & (held & keep | tri0) in the base netlist, where
# keep (pin A3) is high when the head beat is not popped. The patch ORs
# "the head beat's code is unknown" into keep, since the base netlist pops
# an unknown beat and clears the flag. The terms of keep lie on the path
# that pops the input register, so only keep itself is tapped.
set held_next [pin_net [register u_tri_in.tri0_held_q] D]
expect_driver $held_next AO32*
set keep [driver_input u_tri_in.tri0_held_q D A3]

# The code bits lie on the same path, and a tap costs their x1 drivers
# about 20 ps, so each is tapped once: bits 0 and 1 at their flops'
# outputs and bit 2 at its inverter, which has slack to spare.
set type0_n [register_output {u_tri_in.main_q[186]}]
set type1_n [register_output {u_tri_in.main_q[187]}]
set type2   [inverted [register_output {u_tri_in.main_q[188]}]]

# unknown = code 0 or 5 to 7 = not (code 1 to 3 or code 4)
set low      [spare_gate c1_low      NAND2 u_tri_in.tri0_held_q [list A $type1_n B $type0_n]]
set code_0   [spare_gate c1_code_0   NOR2  u_tri_in.tri0_held_q [list A $type2 B $low]]
set code_1_3 [spare_gate c1_code_1_3 NOR2  u_tri_in.tri0_held_q [list A $type2 B $code_0]]
set code_4   [spare_gate c1_code_4   NOR2  u_tri_in.tri0_held_q [list A $low B $code_0]]
set unknown  [spare_gate c1_unknown  NOR2  u_tri_in.tri0_held_q [list A $code_1_3 B $code_4]]
set keep_n   [spare_gate c1_keep_n   NOR2  u_tri_in.tri0_held_q [list A $keep B $unknown]]
set keep_new [spare_gate c1_keep     INV   u_tri_in.tri0_held_q [list A $keep_n]]
move_pin [driver $held_next] A3 $keep_new

# ------------------------------------------------------------
# C2: empty-tile flag in the tile marker
# ------------------------------------------------------------

# The flag flop is set by the reset and, on each word accepted from the
# window, takes that word's marker bit.
set skid_valid     [inverted [register_output u_quad_out.skid_valid_q]]
set window_valid   [inverted [register_output {u_merge_window.slot_valid_q[3]}]]
set window_valid_n [inverted $window_valid]
set marker_n       [register_output {u_merge_window.g_slot[3].marker_q}]

# skid_valid_q/D = (skid_valid | window_valid) & ~out_free & ~reset
set skid_valid_next [pin_net [register u_quad_out.skid_valid_q] D]
expect_driver $skid_valid_next OA211*
set not_reset [driver_input u_quad_out.skid_valid_q D C]

set empty_n   [spare_gate c2_empty       SDFH  u_quad_out.skid_valid_q {}]
set accept    [spare_gate c2_accept      NOR2  u_quad_out.skid_valid_q [list A $window_valid_n B $skid_valid]]
set accept_n  [spare_gate c2_accept_n    INV   u_quad_out.skid_valid_q [list A $accept]]
set take      [spare_gate c2_take_marker NOR2  u_quad_out.skid_valid_q [list A $accept_n B $marker_n]]
set hold      [spare_gate c2_hold        NOR2  u_quad_out.skid_valid_q [list A $accept B $empty_n]]
set next_n    [spare_gate c2_next_n      NOR2  u_quad_out.skid_valid_q [list A $take B $hold]]
set next      [spare_gate c2_next        NAND2 u_quad_out.skid_valid_q [list A $not_reset B $next_n]]
spare_input c2_empty D $next

# Bit 62 of a word from the window
set flag      [spare_gate c2_flag        NOR2  u_quad_out.skid_valid_q [list A $marker_n B $empty_n]]
set flag_n    [spare_gate c2_flag_n      INV   u_quad_out.skid_valid_q [list A $flag]]
set direct    [spare_gate c2_direct      NOR2  u_quad_out.skid_valid_q [list A $skid_valid B $flag_n]]

# out_data_q[62]/D = out_free & skid_valid & skid | ~out_free & out in the
# base netlist. The patch adds out_free & ~skid_valid & flag.
set out_next [pin_net [register {u_quad_out.out_data_q[62]}] D]
expect_driver $out_next AO32*
set out_free [driver_input {u_quad_out.out_data_q[62]} D A1]
set out_load_n [spare_gate c2_out_load_n NAND2 u_quad_out.out_data_q[62] [list A $out_free B $direct]]
set out_old_n  [spare_gate c2_out_old_n  INV   u_quad_out.out_data_q[62] [list A $out_next]]
set out_new    [spare_gate c2_out_next   NAND2 u_quad_out.out_data_q[62] [list A $out_old_n B $out_load_n]]
move_pin [register {u_quad_out.out_data_q[62]}] D $out_new

# skid_data_q[62]/D = skid & ~load in the base netlist, where load is
# accept & ~out_free. The patch adds load & flag.
set skid_next [pin_net [register {u_quad_out.skid_data_q[62]}] D]
expect_driver $skid_next AND2*
set load [inverter_input [driver_input {u_quad_out.skid_data_q[62]} D B]]
set skid_load_n [spare_gate c2_skid_load_n NAND2 u_quad_out.skid_data_q[62] [list A $load B $flag]]
set skid_old_n  [spare_gate c2_skid_old_n  INV   u_quad_out.skid_data_q[62] [list A $skid_next]]
set skid_new    [spare_gate c2_skid_next   NAND2 u_quad_out.skid_data_q[62] [list A $skid_old_n B $skid_load_n]]
move_pin [register {u_quad_out.skid_data_q[62]}] D $skid_new
