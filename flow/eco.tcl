# ECO on the routed database: the last setup, hold, slew and capacitance misses on extracted wires

source [file join [file dirname [info script]] routed_stage.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells *_ASAP7_75t_R]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# timing on extracted wires, both corners from one extraction (ASAP7 has one set of rules)
proc extract {name} {
  global out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  read_spef -corner ss $out_dir/$name.spef
  read_spef -corner ff $out_dir/$name.spef
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

extract eco_before
report_slack_summary $report_dir/timing_before.rpt
set setup_ss [sta::worst_slack_scene [sta::find_scene ss] max]
set hold_ff [sta::worst_slack_scene [sta::find_scene ff] min]
set hold_ss [sta::worst_slack_scene [sta::find_scene ss] min]
set setup_ff [sta::worst_slack_scene [sta::find_scene ff] max]
set electrical [electrical_violations]
set line [format "eco: before, setup %.1f ps at ss, hold %.1f ps at ff, %d slew or capacitance violations" \
  [expr {$setup_ss * 1e12}] [expr {$hold_ff * 1e12}] $electrical]
puts $line
set summary [open $report_dir/eco_summary.rpt w]
puts $summary $line

# Nothing to mend: the routed database passes on unchanged.
if {min($setup_ss, $setup_ff, $hold_ss, $hold_ff) >= 0 && $electrical == 0} {
  puts $summary "eco: nothing to mend, database unchanged"
  close $summary
  puts "eco: nothing to mend, database unchanged"
  write_db $out_dir/$design.odb
  exit
}

# One round: fillers out, repair on the extracted wires, new and resized cells legalized while the
# rest stay locked, their nets routed again, fillers back.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -repair_tns 100
repair_timing -hold -hold_margin 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
set line "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
puts $line
puts $summary $line

set start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco detailed route: [expr {[clock seconds] - $start}] s"
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
write_db $out_dir/$design.odb

set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set drc_file [open $report_dir/eco_drc.rpt]
  foreach drc_line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $drc_line]]} {
      incr violations
    }
  }
  close $drc_file
}
extract eco_after
report_slack_summary $report_dir/timing_after.rpt
set line [format "eco: after, setup %.1f ps at ss, hold %.1f ps at ff, %d slew or capacitance violations, %d routing violations, %d antenna violations" \
  [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}] [electrical_violations] $violations \
  $antenna_violations]
puts $line
puts $summary $line
close $summary
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $report_dir/hold_ff.rpt
