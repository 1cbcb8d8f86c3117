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

# port registers
# Sign-off holds each register on a port path within 47.2 ps of the clock's mean arrival. On the
# route-2 layout 22 of them were up to 50.3 ps late at SS (u_fill.write_valid, u_intake), where
# placement estimates had put them 32 to 37 ps late. On the extracted wires, each clk_core port
# register more than 35 ps from the mean at SS is brought nearer it, as described below.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc gate_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set port_names [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
  {^(scan_en|test_mode)$}]
set port_registers [dict create]
# Each search's path ends are read before the next search, which frees them.
proc add_port_registers {path_ends} {
  global port_names port_registers
  foreach path_end $path_ends {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[get_full_name $pin] ni $port_names} {
        dict set port_registers [get_full_name [$pin instance]] 1
      }
    }
  }
}
add_port_registers [find_timing_paths -from [get_ports $data_inputs] -path_delay min_max \
  -group_path_count 100000 -endpoint_path_count 1]
add_port_registers [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
  -endpoint_path_count 100 -unique_paths_to_endpoint]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set leaf_times [dict create]
set all {}
dict for {pin corners} $latencies {
  lappend all [dict get $corners ss]
  dict lappend leaf_times [[[sta::sta_to_db_pin $pin] getNet] getName] [dict get $corners ss]
}
set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set late_ports {}
dict for {pin corners} $latencies {
  set late [expr {[dict get $corners ss] - $target}]
  if {[dict exists $port_registers [get_full_name [$pin instance]]] && abs($late) > 35e-12} {
    lappend late_ports $pin $late
  }
}
set dbu [$block getDbUnitsPerMicron]
set taps {}
dict for {net_name values} $leaf_times {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $values] >= 24} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net $x $y [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [gate_of $net]]
  }
}

set line [format "eco: before, setup %.1f ps at ss, hold %.1f ps at ff, %d slew or capacitance violations, %d port registers over 35 ps from the mean" \
  [expr {$setup_ss * 1e12}] [expr {$hold_ff * 1e12}] $electrical [expr {[llength $late_ports] / 2}]]
puts $line
set summary [open $report_dir/eco_summary.rpt w]
puts $summary $line

# Nothing to mend: the routed database passes on unchanged.
if {min($setup_ss, $setup_ff, $hold_ss, $hold_ff) >= 0 && $electrical == 0 && [llength $late_ports] == 0} {
  puts $summary "eco: nothing to mend, database unchanged"
  close $summary
  puts "eco: nothing to mend, database unchanged"
  write_db $out_dir/$design.odb
  exit
}

# One round: fillers out, repair on the extracted wires, new and resized cells legalized while the
# rest stay locked, then a new detailed route of every net along this session's global route, and
# fillers back. Routing only the touched nets failed: in a session that reads the routed database
# the router took the kept wires as lying off their new guides, and its first pass ended at
# 1,186,570 violations. The margins cover the change from the old wires to the new ones.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2-M7 0.25

# clock gate pin access
# The ICG's ENA and SE pins are M1 bars as wide as a V1 cut, ending 1 nm above the top M2 track
# that crosses them. A via there has 1 nm of M1 beyond the cut, which the deck refuses (V1.M1.EN.1,
# 12 markers in 52 of 260 windows of run signoff-2, every one at ENA or SE of a clock gate). An M2
# blockage over that track at each of those pins leaves the router the lower tracks, where the cut
# has 37 nm or more of M1 above and below. The blockages go once the nets are routed.
set m2_layer [[[ord::get_db] getTech] findLayer M2]
set pin_guards {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  foreach pin_name {ENA SE} {
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} {
          continue
        }
        # the top track's reach in the cell's own frame: the pin's end, less one cut and a little
        set x1 [expr {[$box xMin] - 10}]
        set x2 [expr {[$box xMax] + 10}]
        set y1 [expr {[$box yMax] - 17}]
        set y2 [expr {[$box yMax] + 3}]
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        lappend pin_guards [odb::dbObstruction_create $block $m2_layer [expr {$origin_x + $x1}] \
          [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
      }
    }
  }
}
puts "eco: [llength $pin_guards] M2 blockages at clock gate pins"

global_route
global_route -start_incremental

set moved 0
set port_report [open $report_dir/port_registers.rpt w]
puts $port_report [format "mean register clock arrival at ss: %.1f ps, %d port registers" \
  [expr {$target * 1e12}] [dict size $port_registers]]
# Late port registers are taken leaf by leaf. A leaf whose registers are late on average is moved
# up: its buffer's input skips the buffer above it. Otherwise each late register moves to the leaf
# of its gate nearest the mean within reach, or else up to the net that drives its own leaf.
set late_leaves [dict create]
foreach {pin late} $late_ports {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend late_leaves [[$iterm getNet] getName] [list $iterm $late]
}
proc buffer_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}
set leaves_up 0
dict for {leaf_name members} $late_leaves {
  set leaf [$block findNet $leaf_name]
  set values [dict get $leaf_times $leaf_name]
  set leaf_late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
  set leaf_buffer [buffer_driver $leaf]
  if {$leaf_late > 35e-12 && $leaf_buffer ne ""
      && [set parent_buffer [buffer_driver [[$leaf_buffer findITerm A] getNet]]] ne ""} {
    set above [[$parent_buffer findITerm A] getNet]
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $above
    incr leaves_up
    puts $port_report [format "leaf %s: registers %+.1f ps on average, its buffer %s moved up to %s" \
      $leaf_name [expr {$leaf_late * 1e12}] [$leaf_buffer getName] [$above getName]]
    continue
  }
  foreach member $members {
    lassign $member iterm late
    set name [[$iterm getInst] getName]
    set net [$iterm getNet]
    set gate [gate_of $net]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y arrival tap_gate
      set error [expr {abs($arrival - $target)}]
      if {$tap_net ne $net && $tap_gate eq $gate && abs($tap_x - $x) + abs($tap_y - $y) <= 30 * $dbu
          && $error <= 12e-12 && ($best eq "" || $error < $best_error)} {
        set best $tap_net
        set best_error $error
      }
    }
    if {$best eq "" && $late > 0 && $leaf_buffer ne ""} {
      set best [[$leaf_buffer findITerm A] getNet]
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts $port_report [format "%s: %+.1f ps, moved to %s" $name [expr {$late * 1e12}] [$best getName]]
    } else {
      puts $port_report [format "%s: %+.1f ps, left as it is" $name [expr {$late * 1e12}]]
    }
  }
}
close $port_report
set line "eco: $leaves_up leaves of late port registers moved up the tree, $moved port registers moved"
puts $line
puts $summary $line

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10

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
global_route -end_incremental
global_connect
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set line "eco: [llength $changed] cells added or resized, touching [dict size $touched] nets; $unrouted nets routed again"
puts $line
puts $summary $line

set start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco detailed route: [expr {[clock seconds] - $start}] s"
foreach guard $pin_guards {
  odb::dbObstruction_destroy $guard
}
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
