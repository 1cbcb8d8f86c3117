# Clock trees, bank clocks and timing repair on the built tree

read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated with the resistance and capacitance of the layers that they were
# routed on in run route-2 (M2 27%, M3 26%, M4 26%, M5 19%, M6 3% of 19.5 mm), 31 ohm/um and
# 0.175 fF/um. The installed global router gives clock nets the signal layers despite the -clock
# range above, and its guides for them lay as much on M2 and M3. The M5 figure used before
# (19 ohm/um) made long clock gate outputs look fast, and the data gate of u_win_hist arrived
# 30 ps early once routed.
set_wire_rc -clock -resistance 3.09E-02 -capacitance 1.75E-01

# New cells are LVT like the netlist, or SLVT where repair needs the speed.
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# bank clocks
# The tree builder puts macro clock pins on a tree of their own, which clocks the banks far
# ahead of the registers that feed them. Each bank's clock pin is therefore taken off the clock
# net and a stand-in flop takes its place just outside the bank, so that the tree builder
# balances it with the other registers. After the tree is built the bank takes the stand-in's
# leaf and the stand-in is removed.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set clock_net [[$block findBTerm clk_core] getNet]
set stand_in_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set stand_in_width [$stand_in_master getWidth]
set stand_ins {}
foreach inst $banks {
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne $clock_net} {
    error "[$inst getName]/clk is not on clk_core"
  }
  $clock_pin disconnect
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set bank_box [$inst getBBox]
  if {$pin_x <= [$bank_box xMin]} {
    set pin_x [expr {$pin_x - $stand_in_width}]
  }
  set stand_in [odb::dbInst_create $block $stand_in_master "[$inst getName]_clock_stand_in"]
  $stand_in setLocation $pin_x [expr {$pin_y - [$stand_in_master getHeight] / 2}]
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect $clock_net
  lappend stand_ins $inst $stand_in
}

# clock trees
# The tree is built from clk_core's pin on the south edge. Every clock gate is a sink of the
# top-level tree, with its own tree below it, so the gates are clocked early, near the root.
# Clusters of at most 16 registers within 30 um keep the clock pin slew under 60 ps.
# Obstruction-aware buffering moved leaf buffers off the banks by up to 100 um, away from
# their registers, so it is turned off and the legalizer moves them instead. Dummy loads
# fail with two corners loaded (CTS-0118).
set start [clock seconds]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -no_obstruction_aware -dont_use_dummy_load -repair_clock_nets
puts "clock tree: [expr {[clock seconds] - $start}] s"

# stray sinks
# The tree builder hung a few registers on a net that otherwise drives leaf buffers, which clocks
# them a whole level early. Each moves to the leaf of the nearest of those buffers.
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match BUF* $master_name]} {
      lappend buffers [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach buffer $buffers {
      lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr strays
  }
}
puts "clock tree: $strays registers moved from a branch net to a leaf"


# A net's loads split in two halves along its longer side, the second half moved to a copy of the
# driver on the same input net, and each driver placed in the middle of its loads.
proc place_at_centre {inst iterms} {
  set x_values {}
  set y_values {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend x_values $x
    lappend y_values $y
  }
  set master [$inst getMaster]
  set centre_x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
}

proc split_in_two {net} {
  global block split_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set x_values [lmap load $loads {lindex $load 1}]
  set y_values [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set buffer [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$split_count"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split$split_count"]
  incr split_count
  $copy_net setSigType CLOCK
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load [lrange $sorted $half end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  place_at_centre $buffer [lmap load [lrange $sorted 0 [expr {$half - 1}]] {lindex $load 0}]
  place_at_centre $copy [lmap load [lrange $sorted $half end] {lindex $load 0}]
  return $copy_net
}

# wide leaves
# The tree builder left some leaves spanning 50 um or more, where the placer had pulled registers
# away from the rest of their gate's group. Such a leaf is split in two along its longer side, the
# second half getting a copy of the leaf buffer on the same net above, until every leaf spans at
# most 30 um (width plus height). Each leaf buffer then sits in the middle of its registers.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc split_leaf {net} {
  global block dbu split_count
  set sinks [leaf_sinks $net]
  if {[llength $sinks] == 0} {
    return
  }
  set x_values [lmap sink $sinks {lindex $sink 1}]
  set y_values [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set buffer [[$net getFirstOutput] getInst]
  if {$width + $height > 30 * $dbu && [llength $sinks] > 1} {
    set copy_net [split_in_two $net]
    split_leaf $net
    split_leaf $copy_net
    return
  }
  place_at_centre $buffer [lmap sink $sinks {lindex $sink 0}]
}

set split_count 0
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves $net
  }
}
foreach net $leaves {
  split_leaf $net
}
puts "clock tree: $split_count wide leaves split"

# clock slew
# Sign-off holds every clock pin to 60 ps at TT. On this tree the worst pins were buffer inputs at
# the end of long wires (up to 229 ps, an ICGx1 driving a subtree 60 um away), where the slew comes
# from the wire and differs little between corners. Each tree driver whose loads see more than
# 45 ps at SS on placement estimates takes the next size up; one already at the largest size has its
# farther half of loads moved to a copy of itself, as a wide leaf is split. Routed wires read up to
# 15 ps more slew than the estimate, hence the margin.
set slew_limit 45.0
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L}
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set slow_scene [list [sta::find_scene ss]]

proc pin_slew {iterm} {
  global slow_scene
  set worst 0.0
  foreach vertex [[get_pins [string map {\\ {}} [$iterm getName]]] vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $slow_scene max 0 3])}]
    }
  }
  return $worst
}


proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
  }
  return $worst
}

proc next_size {master sizes} {
  set index [lsearch -exact $sizes [$master getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
}

# gate outputs
# A clock gate placed away from its registers drove the wire to its subtree itself. In run route-2
# an ICGx2 drove 68 um to the data subtree of u_win_hist (its first buffer and two copies that the
# slew pass below had split off) with 136 ps of slew at SS, and that stage alone moved by 37 ps
# between global route and extraction. A gate with a load more than 12 um away gets a buffer beside
# it, which drives the wire instead. This runs before each round of the slew pass.
proc buffer_gate_outputs {} {
  global block dbu
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set gate_output [$inst findITerm GCLK]
    set net [$gate_output getNet]
    if {$net eq "NULL"} {
      puts "clock tree: [$inst getName] drives no net"
      continue
    }
    lassign [$gate_output getAvgXY] found gate_x gate_y
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
    }
    if {$far <= 12 * $dbu} {
      continue
    }
    # A gate given a buffer in an earlier round can be back here once balancing has hung loads on
    # its output, so the second buffer takes a number.
    set name "[$inst getName]_output"
    for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
      set name "[$inst getName]_output_$index"
    }
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set gate_net [odb::dbNet_create $block $name]
    $gate_net setSigType CLOCK
    lassign [$inst getLocation] origin_x origin_y
    $buffer setLocation [expr {$origin_x + [[$inst getMaster] getWidth]}] $origin_y
    $buffer setPlacementStatus PLACED
    $gate_output disconnect
    $gate_output connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    incr count
  }
  return $count
}

# The pass runs once, on the tree as built. Run again after each balancing round (cts-trial-1),
# it sized up and split the nets that balancing had just loaded, which made those branches later
# again: the mean arrival rose by 10 and 12 ps in the first two rounds, and the last round moved
# 100 leaves. The balancing passes below instead move no load onto a clock gate's output, where
# the slew came from (see there).
set gate_buffers 0
set slew_resized 0
set slew_split 0
proc repair_clock_slew {label} {
  global block slew_limit buffer_sizes gate_sizes gate_buffers slew_resized slew_split
  for {set round 1} {$round <= 6} {incr round} {
    incr gate_buffers [buffer_gate_outputs]
    estimate_parasitics -placement
    sta::worst_slack -max
    set over {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![is_buffer $inst] && ![is_gate $inst]} {
        continue
      }
      if {[net_slew $net] > $slew_limit} {
        lappend over $net
      }
    }
    if {[llength $over] == 0} {
      break
    }
    set unmended 0
    foreach net $over {
      if {[$net getFirstOutput] eq "NULL"} {
        puts "clock tree: [$net getName] lost its driver"
        continue
      }
      set inst [[$net getFirstOutput] getInst]
      set bigger [next_size [$inst getMaster] [expr {[is_gate $inst] ? $gate_sizes : $buffer_sizes}]]
      if {$bigger ne ""} {
        $inst swapMaster $bigger
        incr slew_resized
      } elseif {[is_buffer $inst] && [llength [$net getITerms]] > 2} {
        split_in_two $net
        incr slew_split
      } else {
        incr unmended
      }
    }
    puts "clock tree: slew round $round $label, [llength $over] nets over the limit, $unmended left as they are"
  }
}
repair_clock_slew "after the tree"
puts "clock tree: $slew_resized tree drivers sized up and $slew_split nets split for clock slew"
puts "clock tree: $gate_buffers clock gates given an output buffer"

# The buffers added above sit on top of other cells until legalized, and legalizing them after the
# balancing below moved some registers' clocks by 20 to 40 ps, so each pass from here on starts
# from a legal placement.
detailed_placement

# gate groups
# The tree builder balances the trees below the clock gates only roughly, and the registers behind
# some gates were clocked 40 ps ahead of the mean while others came 50 ps after it. Each group is
# therefore brought towards the mean at SS in two rounds. A late group's head moves its clock pin up
# the tree to the net whose arrival makes up the difference, and an early one gets delay buffers in
# front of its clock pin. A group is the registers behind one clock gate, or the ungated registers
# below the top buffer of their own tree. A last round treats each leaf the same way, with a wider
# tolerance, because a late leaf of the ungated tree put a port register 48 ps after the mean,
# beyond the 47 ps that sign-off allows.
# No move lands on a clock gate's output net. With the script before this rule, on signoff-all-6's
# placed 1.0.2 database (run cts-diag-1), the leaf round hung 24 leaf buffers on the outputs of
# seven clock gates, all ICGx1, and the port register pass 17 more, until four u_fuse entry gates
# drove nine each; their delay grew and those groups came 130 ps late.
proc input_pin {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# whether any clock gate lies below a net
proc reaches_gate {net} {
  global reaches_gate_of
  if {[info exists reaches_gate_of($net)]} {
    return $reaches_gate_of($net)
  }
  set found 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[is_gate $inst]} {
      set found 1
    } elseif {[is_buffer $inst] && [reaches_gate [[$inst findITerm Y] getNet]]} {
      set found 1
    }
  }
  set reaches_gate_of($net) $found
  return $found
}

proc group_head {net} {
  set head ""
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return $inst
    }
    if {![is_buffer $inst] || [reaches_gate $net]} {
      break
    }
    set head $inst
    set net [[$inst findITerm A] getNet]
  }
  return $head
}

proc arrival_at {iterm} {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core ss]
}

set round 0
foreach {level tolerance} {group 10 group 10 leaf 20} {
  incr round
  set tolerance [sta::time_ui_sta $tolerance]
  array unset reaches_gate_of
  detailed_placement
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times [dict create]
  set all {}
  dict for {pin corners} $latencies {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$level eq "group"} {
      set head [group_head $net]
    } elseif {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
      set head [$driver getInst]
    } else {
      set head ""
    }
    if {$head ne ""} {
      dict lappend times $head [dict get $corners ss]
    }
    lappend all [dict get $corners ss]
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set moved 0
  set delayed 0
  dict for {head values} $times {
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
    set pin [input_pin $head]
    set net [$pin getNet]
    if {$late > $tolerance} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set here [arrival_at $driver]
      set best $net
      set best_error $late
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_gate [$driver getInst]]} {
          break
        }
        set there [expr {$driver eq "NULL" ? 0.0 : [arrival_at $driver]}]
        set error [expr {$late + $there - $here}]
        if {abs($error) < abs($best_error)} {
          set best $net
          set best_error $error
        }
      }
      if {$best ne [$pin getNet]} {
        $pin disconnect
        $pin connect $best
        incr moved
      }
    } elseif {$late < -$tolerance} {
      # A BUFx4 in front of a gate or a leaf buffer adds about 33 ps at SS.
      delay_clock_pin $pin [expr {int(round(-$late / [sta::time_ui_sta 33]))}]
      incr delayed
    }
  }
  puts [format "clock tree: round %d by %s, mean arrival %.1f ps at ss, %d moved up, %d delayed" \
    $round $level [expr {$target * 1e12}] $moved $delayed]
}

# port registers
detailed_placement
estimate_parasitics -placement
lassign [balance_port_registers $report_dir/port_registers.rpt 25 25] realigned port_delayed
puts "clock tree: $realigned port registers moved to another net or up the tree, $port_delayed delayed"
detailed_placement
set chain_removed [centre_ungated_port_registers $report_dir/ungated_port_registers.rpt]
puts "clock tree: $chain_removed delay buffers taken out above the ungated tree"
set unloaded [remove_unloaded_clock_buffers $report_dir/unloaded_clock_buffers.rpt]
puts "clock tree: $unloaded clock buffers without loads taken out"

# bank clocks on the register tree
# Banks whose stand-ins ended on one leaf get one buffer of the leaf's own size between their
# clock pins, which then goes on the ungated tree net that clocks them with the registers that feed
# them (match_bank_clocks).
set groups [dict create]
foreach {inst stand_in} $stand_ins {
  dict lappend groups [[$stand_in findITerm CLK] getNet] $inst
}
set group_index 0
dict for {leaf group} $groups {
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set x_values {}
  set y_values {}
  foreach inst $group {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend x_values $x
    lappend y_values $y
  }
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master bank_clock_buffer_$group_index]
  set centre_x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]
  $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block bank_clock_$group_index]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  foreach inst $group {
    odb::dbInst_destroy [dict get $stand_ins $inst]
    [$inst findITerm clk] connect $bank_net
  }
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  # A leaf left without loads goes with its buffer.
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }
  incr group_index
}
match_bank_clocks $report_dir/bank_clocks_first.rpt 0
detailed_placement
match_bank_clocks $report_dir/bank_clocks.rpt 0
detailed_placement

estimate_parasitics -placement

# scan chains by leaf
# Placement stitched each chain in bands by location, so neighbours in a chain sat on different
# branches of the tree, often behind different clock gates. Their shift paths then carried the
# skew between the branches and the derate on both, and hold repair put 5,811 cells on them, 2,631
# chains of buffers ending at SI pins (run route-1). Each chain keeps its flops and its ends' ports but
# is stitched again leaf by leaf: from the scan_in pin it takes the nearest leaf, walks its flops
# nearest first, then goes on to the leaf nearest the last flop. Neighbours then share their whole
# clock path except at the step between two leaves. No chain ends on a synchronizer's first stage.
proc first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match {*u_sync_*first_stage*} $name] || [string match {*u_rst_*_sync.first_stage*} $name]}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc flop_place {inst} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  return [list $x $y]
}

set chain_file [open $out_dir/scan_chains.txt w]
set order_file [open $out_dir/scan_chain_flops.txt w]
puts $chain_file "# chain clock length first_flop last_flop"
puts $order_file "# chain position flop"
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] $bterm
}
set scan_length_before 0
set scan_length_after 0
for {set chain 0} {[dict exists $ports "scan_in\[$chain\]"]} {incr chain} {
  # the chain as stitched, from its scan_in pin through any port buffer
  set in_net [[dict get $ports "scan_in\[$chain\]"] getNet]
  set flops {}
  set net $in_net
  set visited [dict create]
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      } elseif {[llength $flops] == 0 && [is_buffer [$iterm getInst]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$next ne ""} {
      if {[llength $flops] == 0} {
        set head_net $net
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } elseif {$buffer ne ""} {
      set net [[$buffer findITerm Y] getNet]
    } else {
      break
    }
  }
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {[llength $flops] == 0 || $out_buffer eq "NULL" || [[$out_buffer findITerm A] getNet] ne $net} {
    error "scan chain $chain: could not trace it from scan_in to scan_out_buffer_$chain"
  }
  set clock [lindex [lindex [get_property [get_pins [string map {\\ {}} "[[lindex $flops 0] getName]/CLK"]] clocks] 0]]
  set clock [expr {$clock eq "" ? "" : [get_name $clock]}]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set scan_length_before [expr {$scan_length_before + \
      [distance [flop_place [lindex $flops [expr {$index - 1}]]] [flop_place [lindex $flops $index]]]}]
  }

  # leaves and the walk
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set bterm [dict get $ports "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set order {}
  while {[dict size $leaves] > 0} {
    set best ""
    dict for {leaf members} $leaves {
      foreach inst $members {
        set gap [distance $here [flop_place $inst]]
        if {$best eq "" || $gap < $best_gap} {
          set best $leaf
          set best_gap $gap
        }
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_gap ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance $here [flop_place [lindex $members $index]]]
        if {$nearest_gap eq "" || $gap < $nearest_gap} {
          set nearest $index
          set nearest_gap $gap
        }
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      set here [flop_place $inst]
    }
  }
  set index [llength $order]
  while {[incr index -1] >= 0 && [first_stage [lindex $order $index]]} {}
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # stitching again
  set previous $head_net
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
    if {$position > 1} {
      set scan_length_after [expr {$scan_length_after + [distance $last_place [flop_place $inst]]}]
    }
    set last_place [flop_place $inst]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  $out_buffer setLocation {*}[[lindex $order end] getLocation]
  set first [string map {\\ {}} [[lindex $order 0] getName]]
  set last [string map {\\ {}} [[lindex $order end] getName]]
  puts $chain_file "$chain $clock [llength $order] $first $last"
  set leaf_names [dict create]
  foreach inst $order {
    dict set leaf_names [[[$inst findITerm CLK] getNet] getName] 1
  }
  puts "scan chain $chain: $clock, [llength $order] flops on [dict size $leaf_names] leaves, $first to $last"
}
close $chain_file
close $order_file
puts [format "scan chains: flop-to-flop length %.0f um before, %.0f um after stitching by leaf" \
  [expr {double($scan_length_before) / $dbu}] [expr {double($scan_length_after) / $dbu}]]
estimate_parasitics -placement

# constraints on the built tree
# Sourced again, the port delays follow the propagated clocks' mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

report_clock_summary $report_dir/clock_tree.rpt
report_clock_skew -setup > $report_dir/clock_skew.rpt
report_clock_skew -hold >> $report_dir/clock_skew.rpt
report_clock_latency -clocks clk_core >> $report_dir/clock_skew.rpt
report_cts -out_file $report_dir/cts.rpt
report_slack_summary $report_dir/timing_before_repair.rpt

# setup repair
set start [clock seconds]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
puts "setup repair: [expr {[clock seconds] - $start}] s"

# hold repair
# Both corners are loaded, so hold is repaired at FF without breaking setup at SS. The SRAM inputs
# need buffers (50 ps hold time against a flop's 36 to 38 ps clock-to-output at FF), and the
# margin covers the change from estimated to extracted wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The kit's hold buffers (HB1xp67 to HB4xp67), barred with the other weak cells, give the most
# delay for their area, so hold repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set start [clock seconds]
widen_bank_hold_uncertainty 10
repair_timing -hold -hold_margin 10 -verbose
puts "hold repair: [expr {[clock seconds] - $start}] s"

# legal placement
# Legalizing moves the new buffers off each other, and the hold buffers load the nets that they
# tap, so setup and hold are repaired once more on the legal placement and the few cells added
# are legalized in turn.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
restore_bank_hold_uncertainty
detailed_placement
check_placement -verbose

set hold_buffers 0
set bank_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr hold_buffers
  set output_net [[$inst getFirstOutput] getNet]
  foreach iterm [$output_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr bank_buffers
      break
    }
  }
}
puts "hold repair: $hold_buffers cells added, $bank_buffers of them driving bank inputs"

# Cells added since placement come without supply connections until global_connect runs again.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing on the repaired tree
estimate_parasitics -placement
report_clock_summary $report_dir/clock_tree.rpt
report_slack_summary $report_dir/timing_summary.rpt
report_clock_balance $report_dir/clock_balance.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $report_dir/hold_ff.rpt
report_checks -scenes ss -path_delay max -format end -group_path_count 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

write_db $out_dir/$::env(DESIGN).odb
