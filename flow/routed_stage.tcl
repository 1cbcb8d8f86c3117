# Start of each stage after the clock tree: the database, views and constraints on the built tree

read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1

# constraints after parasitics
# Every port delay counts from one register's clock pin, the one nearest the clock's mean arrival
# (at_mean_arrival), and that register is chosen once, when the constraints are read, on the
# parasitics loaded at that moment. Sign-off reads its extracted parasitics first. Read before any
# parasitics, as this file did up to run signoff-all-7, the flow chose another register: on that
# run's eight-lane final database u_warp.g_table[1].hist_entry[10], 16.6 ps earlier at SS than
# sign-off's u_router_hist.pixel[30], so the ECO stage read +7.58 ps on desc_valid ->
# u_intake.desc_ready_reg where sign-off read -9.04 ps; with the parasitics read first the same
# session reads -8.80 ps (run refprobe-1). Each stage therefore reads the constraints once, with
# read_constraints, after its first parasitics. The 0.24 ps left come from the two corners loaded
# here, where sign-off times each corner alone.
proc read_constraints {} {
  if {[info exists ::constraints_read]} {
    error "read_constraints: the constraints are read once in a session"
  }
  set ::constraints_read 1
  read_sdc $::env(SDC_FUNC)
}

set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set design $::env(DESIGN)

# net names
# The clock tree stage gives each bank clock branch head's output net the head's own name. With a
# net and an instance of one name, the parasitics that read_spef reads for that net were lost (the
# stage's timing saw 0.6 fF where the extraction wrote 13.9 fF, run closing-1), and Yosys will not
# read a Verilog netlist in which a wire and a cell share a name. Every stage after the clock tree
# therefore gives such a net a suffix before it extracts or writes anything.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
