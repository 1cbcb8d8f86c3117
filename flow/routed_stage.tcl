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
