# ============================================================
# place_reports.tcl   laypnr diagnosis of placed timing
# ============================================================

# Where each failing register's time goes: logic, wire or skew.
report_failing_paths -format tsv -max_count 500 -file $build/failing_paths.tsv
