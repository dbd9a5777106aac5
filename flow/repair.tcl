# ============================================================
# repair.tcl   setup at SS and hold at FF behind the tree
# ============================================================

set timing_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $build/setup_worst_before.txt
report_worst_slack -min -digits 1 > $build/hold_worst_before.txt

# ------------------------------------------------------------
# Electrical limits, setup, hold
# ------------------------------------------------------------

repair_design

set_opt_config -close_reachable 1
repair_timing -setup -setup_margin $repair(setup_margin)

# Hold buffers beside the macros go into the channels, whose rows were
# planned with room for them.
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_percent)

detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $build/check_setup.txt
check_chains $build/scan_chains.tsv

# ------------------------------------------------------------
# Timing, SS setup and FF hold
# ------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/setup_worst.txt
report_tns -digits 1 > $build/setup_tns.txt
report_worst_slack -min -digits 1 > $build/hold_worst.txt
report_tns -min -digits 1 > $build/hold_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/hold_paths.txt
report_units $build/setup_by_unit.tsv 2000
report_design_area > $build/area.txt
run_hook repair_reports

write_db  $build/$::env(TOP).odb
write_def $build/$::env(TOP).def
write_verilog -remove_cells $tech(tap_master) $build/$::env(TOP).v
