# Start of each stage after the clock tree: the database, views and constraints on the built tree

read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set design $::env(DESIGN)
