# ECO on the routed database: the last setup, hold, slew and capacitance misses on extracted wires

source [file join [file dirname [info script]] routed_stage.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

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

# flavour changes
# The kit's LVT, RVT and SLVT cells of one function and size share their layout, pins and
# footprint, and differ only in implant, so a cell can change flavour on a routed database without
# a wire moving. Slower: SLVT to LVT, LVT to RVT; faster the other way.
proc other_flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {slower {SL L L R R {}} faster {R L L SL SL {}}} $direction $flavour]
  if {$next eq "" || [llength [get_lib_cells -quiet $stem$next]] == 0} {
    return ""
  }
  return $stem$next
}

# The cells of a path's data part: its launching register (or nothing, from a port) and every cell
# that drives a pin of the path after it, with the output pin that the path leaves each by.
proc data_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      break
    }
    if {[get_property $pin is_register_clock]} {
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      lappend cells [list $cell [lindex $outputs 0]]
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [list [get_cells -of_objects $pin] $pin]
    }
  }
  return $cells
}

# Each endpoint below the margin (ps) at either corner is taken in turn. For a hold miss, the cell
# of its data path with the most setup slack through its output, at least setup_guard, becomes
# slower; for a setup miss, the one with the most hold slack, at least hold_guard, becomes faster;
# until the endpoint meets the margin or no cell is left. Returns the changes made, instance and
# new master, and writes each to the report.
proc repair_by_flavour {margin setup_guard hold_guard report_name} {
  set report [open $report_name w]
  puts $report "flavour changes on the rerouted database: margin $margin ps, setup guard $setup_guard ps, hold guard $hold_guard ps"
  set changes {}
  foreach {check min_max direction guard_property guard} \
    [list hold min slower slack_max $setup_guard setup max faster slack_min $hold_guard] {
    # endpoints by name: a flavour change leaves earlier path objects stale
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max $margin -group_path_count 1000 \
                        -endpoint_path_count 1] {
      lappend endpoints [get_full_name [$path_end pin]]
    }
    foreach endpoint $endpoints {
      set tried {}
      while 1 {
        if {[string first / $endpoint] >= 0} {
          set to [get_pins $endpoint]
        } else {
          set to [get_ports $endpoint]
        }
        set path_end [lindex [find_timing_paths -to $to -path_delay $min_max -group_path_count 1 \
                                -endpoint_path_count 1] 0]
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack >= $margin} {
          puts $report [format "%s %s: %+.1f ps, met" $check $endpoint $slack]
          break
        }
        set best ""
        foreach entry [data_path_cells $path_end] {
          lassign $entry cell pin
          set name [get_full_name $cell]
          set master [get_property $cell ref_name]
          set next [other_flavour $master $direction]
          if {$next eq "" || $name in $tried} {
            continue
          }
          set room [get_property $pin $guard_property]
          if {$room >= $guard && ($best eq "" || $room > $best_room)} {
            set best $cell
            set best_room $room
            set best_next $next
          }
        }
        if {$best eq ""} {
          puts $report [format "%s %s: %+.1f ps, no cell left to change" $check $endpoint $slack]
          break
        }
        set name [get_full_name $best]
        lappend tried $name
        puts $report [format "%s %s: %+.1f ps, %s from %s to %s" $check $endpoint $slack $name \
          [get_property $best ref_name] $best_next]
        lappend ::flavour_undo $best [get_property $best ref_name]
        replace_cell $best [lindex [get_lib_cells $best_next] 0]
        # the database's own name, whose brackets are escaped
        lappend changes [[sta::sta_to_db_inst $best] getName] $best_next
      }
    }
  }
  close $report
  return $changes
}

extract eco_before
read_constraints
report_slack_summary $report_dir/timing_before.rpt
report_clock_balance $report_dir/clock_balance_before.rpt
set setup_ss [sta::worst_slack_scene [sta::find_scene ss] max]
set hold_ff [sta::worst_slack_scene [sta::find_scene ff] min]
set hold_ss [sta::worst_slack_scene [sta::find_scene ss] min]
set setup_ff [sta::worst_slack_scene [sta::find_scene ff] max]
set electrical [electrical_violations]

# port registers
# Sign-off holds each register on a port path within 47.2 ps of the clock's mean arrival. The
# routing stage balances them on global-route wires. On the extracted wires, each clk_core port
# register more than 42 ps from the mean at SS is brought nearer it, as described below; the
# stage's extraction agreed with sign-off's port skew within 0.4 ps on run eco-1.
set port_limit 42e-12
proc is_tree_cell {inst} {
  return [expr {[is_buffer $inst] || [is_gate $inst]}]
}

set port_registers [port_registers]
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
  if {[dict exists $port_registers [get_full_name [$pin instance]]] && abs($late) > $port_limit} {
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

set line [format "eco: before, setup %.1f ps at ss, hold %.1f ps at ff, %d slew or capacitance violations, %d port registers over 42 ps from the mean" \
  [expr {$setup_ss * 1e12}] [expr {$hold_ff * 1e12}] $electrical [expr {[llength $late_ports] / 2}]]
puts $line
set summary [open $report_dir/eco_summary.rpt w]
puts $summary $line

# Nothing to mend: the routed database passes on unchanged.
if {min($setup_ss, $setup_ff, $hold_ss, $hold_ff) >= 0 && $electrical == 0 && [llength $late_ports] == 0} {
  puts $summary "eco: nothing to mend, database unchanged"
  close $summary
  puts "eco: nothing to mend, database unchanged"
  write_db $out_dir/${design}_routed.odb
  set swap_file [open $out_dir/flavour_changes.tcl w]
  puts $swap_file "# flavour changes on the rerouted database, written by flow/eco.tcl: none"
  close $swap_file
  exit
}

# Flavour changes alone. Where no slew or capacitance limit is broken and no port register is out
# of reach, each miss is first taken by flavour changes on the route stage's own wires, as on the
# rerouted wires below. These leave every wire in place, so when they mend every miss at both
# corners the route stage's database passes on with them and no net is routed again; with the
# short-edge rules the route stage's detailed route of 1.0 took 2.2 hours on run signoff-all-9. Otherwise
# the changes are undone and the round below runs.
set ::flavour_undo {}
if {$electrical == 0 && [llength $late_ports] == 0} {
  set swaps [repair_by_flavour 4 50 15 $report_dir/flavour_alone.rpt]
  set slacks [list [sta::worst_slack_scene [sta::find_scene ss] max] \
    [sta::worst_slack_scene [sta::find_scene ff] max] [sta::worst_slack_scene [sta::find_scene ss] min] \
    [sta::worst_slack_scene [sta::find_scene ff] min]]
  if {[tcl::mathfunc::min {*}$slacks] >= 0 && [electrical_violations] == 0} {
    # the route stage's file, which holds the router's patches that extraction dropped here
    file copy -force $::env(INPUT_DB) $out_dir/${design}_routed.odb
    file copy -force $out_dir/eco_before.spef $out_dir/eco_routed.spef
    set swap_file [open $out_dir/flavour_changes.tcl w]
    puts $swap_file "# flavour changes on the route stage's wires, written by flow/eco.tcl: instance, new master"
    foreach {name master} $swaps {
      puts $swap_file [list $name $master]
    }
    close $swap_file
    report_slack_summary $report_dir/timing_after.rpt
    report_clock_balance $report_dir/clock_balance_after.rpt
    set line [format "eco: flavour changes alone, no net routed again: setup %.1f ps at ss, hold %.1f ps at ss and %.1f ps at ff, %d flavour changes, %d slew or capacitance violations" \
      [expr {[lindex $slacks 0] * 1e12}] [expr {[lindex $slacks 2] * 1e12}] [expr {[lindex $slacks 3] * 1e12}] \
      [expr {[llength $swaps] / 2}] [electrical_violations]]
    puts $line
    puts $summary $line
    close $summary
    report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
      > $report_dir/setup_ss.rpt
    report_checks -path_delay min -group_path_count 20 > $report_dir/hold.rpt
    exit
  }
  # last change first, each cell back to the master that it had before
  for {set index [expr {[llength $::flavour_undo] - 2}]} {$index >= 0} {incr index -2} {
    lassign [lrange $::flavour_undo $index [expr {$index + 1}]] cell master
    replace_cell $cell [lindex [get_lib_cells $master] 0]
  }
  set line [format "eco: flavour changes alone left setup %.1f ps at ss and hold %.1f ps at ff; %d changes undone" \
    [expr {[lindex $slacks 0] * 1e12}] [expr {[lindex $slacks 3] * 1e12}] [expr {[llength $swaps] / 2}]]
  puts $line
  puts $summary $line
}

# One round: fillers out, repair on the extracted wires, new and resized cells legalized while the
# rest stay locked, then a new detailed route of every net along this session's global route,
# flavour changes on the new wires, and fillers back (flow/eco_flavour.tcl). Routing only the touched nets failed twice. With a whole new global route first,
# the router took every kept wire as lying off its new guide (1,186,570 violations after its first
# pass); with only an incremental global route around the repair, it stood at 531,324 violations
# at 30% of its first pass, twelve minutes in (trial on the route-2 database). The margins cover
# most of the change from the old wires to the new ones, and the flavour changes the rest.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment M2-M7 0.25

set pin_guards [guard_clock_gate_pins]
puts "eco: [llength $pin_guards] M2 blockages at clock gate pins"

global_route
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

set moved 0
set port_report [open $report_dir/port_registers.rpt w]
puts $port_report [format "mean register clock arrival at ss: %.1f ps, %d port registers" \
  [expr {$target * 1e12}] [dict size $port_registers]]
# Late port registers are taken leaf by leaf. A leaf behind a clock gate whose registers are late on
# average is moved up: its buffer's input skips the buffer above it (not on the ungated tree, see
# balance_port_registers). Otherwise each late register moves to the leaf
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
  if {$leaf_late > $port_limit && $leaf_buffer ne "" && [gate_of $leaf] ne ""
      && [set parent_buffer [buffer_driver [[$leaf_buffer findITerm A] getNet]]] ne ""} {
    set above [[$parent_buffer findITerm A] getNet]
    touch [[$leaf_buffer findITerm A] getNet]
    touch $above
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
    if {$best eq "" && $late > 0 && $leaf_buffer ne "" && $gate ne ""} {
      set best [[$leaf_buffer findITerm A] getNet]
    }
    if {$best ne ""} {
      touch [$iterm getNet]
      touch $best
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
widen_bank_hold_uncertainty 10
repair_timing -hold -hold_margin 10
# The hold repair uses one delay cell, the one of most delay per area (HB4xp67, about 70 ps at SS),
# and passes over an endpoint whose setup room is smaller than that cell's delay. On run
# signoff-all-8 at eight lanes it left desc_valid to u_intake.desc_ready_reg/D at -10.4 ps of hold
# at FF, with 36.8 ps of setup at SS. Where hold is still under the margin, a second pass runs with
# the larger delay cells barred, so that it takes HB1xp67 (about 15 ps at FF, 28 ps at SS), and
# with the hold stage's margin of 3 ps, which one such cell covers.
if {[sta::worst_slack_cmd min] < 10e-12} {
  set large_delay_cells [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  set_dont_use $large_delay_cells
  repair_timing -hold -hold_margin 3
  unset_dont_use $large_delay_cells
}
restore_bank_hold_uncertainty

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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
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

proc drc_violations {file_name} {
  set violations 0
  if {[file exists $file_name]} {
    set drc_file [open $file_name]
    foreach drc_line [split [read $drc_file] "\n"] {
      if {[string match "violation type:*" [string trim $drc_line]]} {
        incr violations
      }
    }
    close $drc_file
  }
  return $violations
}

set start [clock seconds]
# V1 pads inside the pins that they land on, as in the route stage
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
puts "eco detailed route: [expr {[clock seconds] - $start}] s"
foreach guard $pin_guards {
  odb::dbObstruction_destroy $guard
}
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
# Written before extraction, which drops the router's patches from the database. Fillers go in
# with the flavour changes below, in a session of its own (flow/eco_flavour.tcl).
write_db $out_dir/${design}_routed.odb
set violations [drc_violations $report_dir/eco_drc.rpt]

# flavour changes on the new wires
# The new route moves every wire, so the margins of the repair above are not certain to hold: on
# run closing-1 one scan step went from at least +10 ps to -2.6 ps of hold at SS. On the new
# wires, each remaining setup or hold miss is mended by changing the flavour of cells on its path
# (LVT and SLVT and RVT cells share one layout), which leaves every wire in place.
extract eco_routed
report_slack_summary $report_dir/timing_routed.rpt
set swaps [repair_by_flavour 4 50 15 $report_dir/flavour_changes.rpt]
set swap_file [open $out_dir/flavour_changes.tcl w]
puts $swap_file "# flavour changes on the rerouted database, written by flow/eco.tcl: instance, new master"
foreach {name master} $swaps {
  puts $swap_file [list $name $master]
}
close $swap_file

report_slack_summary $report_dir/timing_after.rpt
report_clock_balance $report_dir/clock_balance_after.rpt
set line [format "eco: after, setup %.1f ps at ss, hold %.1f ps at ss and %.1f ps at ff, %d flavour changes, %d slew or capacitance violations, %d routing violations, %d antenna violations" \
  [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene ss] min] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}] [expr {[llength $swaps] / 2}] \
  [electrical_violations] $violations $antenna_violations]
puts $line
puts $summary $line
close $summary
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/setup_ss.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/hold.rpt
