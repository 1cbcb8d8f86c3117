# Hand-off views of the routed block: database, DEF, netlists and parasitics

source [file join [file dirname [info script]] routed_stage.tcl]

global_connect
check_placement

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# netlists
# The logical netlist leaves out cells without logic (taps and fillers), which have no Liberty view.
# The physical one keeps every cell and its supply pins.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v

# parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner ss $out_dir/$design.spef
read_spef -corner ff $out_dir/$design.spef
read_constraints
report_slack_summary $report_dir/timing_summary.rpt
report_clock_summary $report_dir/clock_tree.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $report_dir/hold_ff.rpt

# pictures of the routed block, with the supply straps hidden: all nets, then the clock nets alone
set ::env(QT_QPA_PLATFORM) offscreen
set hidden_supply [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 2000 {*}$hidden_supply $report_dir/${design}_routed.png
save_image -width 2000 {*}$hidden_supply -display_option {Nets/Signal false} $report_dir/${design}_clock.png

# cell counts
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getName] in $physical_masters} {
    dict incr counts physical
  } else {
    dict incr counts logic
  }
}
set summary [open $report_dir/cells.rpt w]
dict for {kind count} $counts {
  puts "$kind cells: $count"
  puts $summary "$kind cells: $count"
}
close $summary
report_design_area
