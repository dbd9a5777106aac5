# ============================================================
# route_reports.tcl   laypnr diagnosis of routed timing
# ============================================================

# Where each late register's time goes, down to 25 ps of slack.
report_failing_paths -format tsv -slack_max 25 -max_count 500 -file $build/late_paths.tsv
