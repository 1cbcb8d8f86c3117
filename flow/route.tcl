# Global and detailed routing, antennas and filler cells

source [file join [file dirname [info script]] routed_stage.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set_wire_rc -clock -resistance 3.09E-02 -capacitance 1.75E-01
set_dont_use [get_lib_cells *_ASAP7_75t_R]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set pin_guards [guard_clock_gate_pins]
puts "route: [llength $pin_guards] M2 blockages at clock gate pins"

# global route
set start [clock seconds]
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# The constraints go in on these wires (flow/routed_stage.tcl), and the estimate is made again with
# the clocks they define.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_slack_summary $report_dir/timing_global_route.rpt
report_clock_summary $report_dir/clock_tree_global_route_before.rpt

# clocks on global-route wires
# The tree was balanced on placement estimates. On the global route's wires the port registers
# and the bank clocks are balanced once more, and the nets that change are routed again.
global_route -start_incremental
lassign [balance_port_registers $report_dir/port_registers.rpt 30 25] realigned port_delayed
set banks_changed [match_bank_clocks $report_dir/bank_clocks.rpt 1]
detailed_placement
global_route -end_incremental
# The balancing edits the database directly, and the parasitics estimator keeps each net that an
# edit touches as invalid. An estimate from global routing leaves that list as it is, and repair
# then stops with EST-0104 (run closing-2 at commit e1c5c98, after four bank branches changed); an
# estimate from placement clears it, and the global-route estimate replaces it at once.
estimate_parasitics -placement
estimate_parasitics -global_routing
puts "route: $realigned port registers moved or raised, $port_delayed delayed, $banks_changed bank branches changed"
report_slack_summary $report_dir/timing_global_route_balanced.rpt
report_clock_balance $report_dir/clock_balance_global_route.rpt

# repair on global-route wires
# Repair only acts on what the wires from global routing break. The legalizer then makes room for
# new and resized cells, and their nets are routed again. The margins are wide because extraction
# after detailed routing read up to 18.6 ps less hold at the SRAM inputs and 45 ps more slew on
# long port nets than the global-route estimate (run route-2), hence 20 ps at the SRAM inputs.
set start [clock seconds]
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 5 -repair_tns 100
widen_bank_hold_uncertainty 5
repair_timing -hold -hold_margin 15
restore_bank_hold_uncertainty

# hold leftovers
# Hold repair gave up on a few input paths behind late clock leaves (RSZ-0064, u_intake.in_valid
# and start from desc_valid, -39 ps at FF after the clock tree). Each endpoint still short of hold
# at FF gets hold buffers in front of its pin, one at a time, while setup at SS keeps 70 ps,
# about what one HB4xp67 takes there.
set hold_cells 0
set hold_master HB4xp67_ASAP7_75t_L

# endpoints by name: an inserted buffer leaves earlier path objects stale
set hold_pins {}
foreach path_end [find_timing_paths -scenes ff -path_delay min -slack_max 0 -group_path_count 50 \
                    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    lappend hold_pins [get_full_name $pin]
  }
}
foreach pin_name $hold_pins {
  for {set count 0} {$count < 3} {incr count} {
    set hold [get_property [find_timing_paths -to [get_pins $pin_name] -scenes ff -path_delay min] slack]
    set setup [get_property [find_timing_paths -to [get_pins $pin_name] -scenes ss -path_delay max] slack]
    if {$hold >= 0 || $setup < 70} {
      break
    }
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $hold_master \
      -buffer_name hold_leftover_$hold_cells -net_name hold_leftover_net_$hold_cells
    incr hold_cells
    estimate_parasitics -global_routing
  }
}
puts "route: $hold_cells hold buffers at endpoints that hold repair left"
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
# A V1 pad lies wholly inside the cell pin that it lands on (via in pin on M1): a pad that juts from
# a pin makes edges shorter than 37 nm, which need 25 nm to a longer edge (the design rule
# manual's M1.S.2) even within one net, where the router's spacing rules do not look.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
puts "detailed route: [expr {[clock seconds] - $start}] s"
foreach guard $pin_guards {
  odb::dbObstruction_destroy $guard
}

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
report_clock_balance $report_dir/clock_balance.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $report_dir/hold_ff.rpt
report_checks -scenes ss -path_delay max -format end -group_path_count 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area
