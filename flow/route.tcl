# Global and detailed routing, antennas and filler cells

source [file join [file dirname [info script]] routed_stage.tcl]

set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells *_ASAP7_75t_R]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
set start [clock seconds]
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_slack_summary $report_dir/timing_global_route.rpt

# repair on global-route wires
# Repair only acts on what the wires from global routing break. The legalizer then makes room for
# new and resized cells, and their nets are routed again. The margins are wide because extraction
# after detailed routing read up to 13 ps less hold at the SRAM inputs and 45 ps more slew on long
# port nets than the global-route estimate.
set start [clock seconds]
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
puts "repair at global route: [expr {[clock seconds] - $start}] s"
report_slack_summary $report_dir/timing_global_route_repaired.rpt
report_clock_summary $report_dir/clock_tree_global_route.rpt

# antennas
# The ASAP7 LEFs carry no antenna rules, so the check is expected to find nothing. The kit has no
# diode cell either, so any violation would be mended by layer jumpers.
set antenna_violations [check_antennas -report_file $report_dir/antenna_global_route.rpt]
if {$antenna_violations > 0} {
  repair_antennas -iterations 5 -jumper_only
}
write_guides $out_dir/$::env(DESIGN).guide

# detailed route
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"

# The routed database is kept before filling, so that a failure from here on costs no second route.
write_db $out_dir/$::env(DESIGN)_unfilled.odb

# filler cells
# Fillers of every flavour, because repair puts a few SLVT cells among the LVT ones and the placer
# wants a filler for each implant. Plain fillers only: the decap cells carry M1 shapes that could
# break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Written before extraction, which drops the router's patches from the database.
write_db $out_dir/$::env(DESIGN).odb

# routed figures
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set drc_file [open $report_dir/route_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc_file
}
set summary [open $report_dir/route_summary.rpt w]
set line "detailed route: $violations violations"
puts $line
puts $summary $line
close $summary
report_wire_length -net * -detailed_route -summary

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$::env(DESIGN).spef
read_spef -corner ss $out_dir/$::env(DESIGN).spef
read_spef -corner ff $out_dir/$::env(DESIGN).spef
report_slack_summary $report_dir/timing_summary.rpt
report_clock_summary $report_dir/clock_tree.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $report_dir/hold_ff.rpt
report_checks -scenes ss -path_delay max -format end -group_path_count 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area
