# Clock tree queries and passes shared by the clock tree, routing and ECO stages

proc is_gate {inst} {
  return [regexp {^ICGx} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the clock gate above a net, or "" for the ungated tree
proc gate_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc iterm_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# clk_core arrival at a clock pin, as sign-off takes it (mean of early and late)
proc clock_arrival {iterm corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[iterm_pin $iterm] vertices] 0] rise]
  return [dict get $times clk_core $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# port registers
# Every register in the fan-out of a data input or in the fan-in of an output, by a structural
# query, so that a register that gates an output (the reset synchronizers' output flops, which
# clear the readies and res_valid) counts as well as one on a timed path.
proc port_registers {} {
  set registers [dict create]
  set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
    {^(scan_en|test_mode)$}]
  foreach pin [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}

# bank clock targets
# A bank is clocked with the registers that feed it at FF. The target is the mean FF arrival of
# the earliest group (registers behind one clock gate, or the ungated ones) that drives any of its
# inputs, less a little, since the write data come from a gated branch and the SRAM's 50 ps hold
# time leaves no room for skew the other way. Setup at the SRAM inputs has over 300 ps to spare.
proc bank_target {bank_inst} {
  set inputs {}
  foreach iterm [$bank_inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [iterm_pin $iterm]
    }
  }
  set groups [dict create]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [catch {clock_arrival $clock_pin ff} arrival]} {
      continue
    }
    dict lappend groups [gate_of [$clock_pin getNet]] $arrival
  }
  set target ""
  dict for {gate arrivals} $groups {
    set group_mean [mean $arrivals]
    if {$target eq "" || $group_mean < $target} {
      set target $group_mean
    }
  }
  return [expr {$target - [sta::time_ui_sta 5]}]
}

# bank clock branches
# Each bank clock buffer hangs on a branch of its own from the clock root: a BUFx12f beside the
# clock pin, then a chain of BUFx4 delay cells beside the bank buffer, as many as bring its banks
# nearest their target at FF. A bank buffer hung on a net of the register tree loaded it, and in a
# first try the ungated registers behind a delay net that carried one came 69 ps late. After
# global routing (use_offset), the chain is resized on the current parasitics at its measured
# delay per cell, since placement estimates then would mix with the global route's.
proc bank_chain_add {buffer} {
  global block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  while {[$block findInst bank_clock_delay_$index] ne "NULL"} {
    incr index
  }
  set delay [odb::dbInst_create $block $master bank_clock_delay_$index]
  set net [odb::dbNet_create $block bank_clock_delayed_$index]
  $net setSigType CLOCK
  # in a row beside the bank buffer, so that legalizing moves them little
  lassign [$buffer getLocation] x y
  $delay setLocation [expr {$x - ($index % 12 + 1) * [$master getWidth]}] $y
  $delay setPlacementStatus PLACED
  set input [$buffer findITerm A]
  [$delay findITerm A] connect [$input getNet]
  $input disconnect
  [$delay findITerm Y] connect $net
  $input connect $net
}

proc bank_chain_remove {buffer} {
  set input [$buffer findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match bank_clock_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  set delay [$driver getInst]
  set net [$input getNet]
  set above [[$delay findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $input connect $above
  return 1
}

proc bank_chain_length {buffer} {
  set length 0
  set net [[$buffer findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match bank_clock_delay_* [[$driver getInst] getName]]} {
    incr length
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $length
}

proc match_bank_clocks {report_file use_offset} {
  global block
  set report [open $report_file w]
  set root [[$block findBTerm clk_core] getNet]
  set box [[$block findBTerm clk_core] getBBox]
  set changed 0
  foreach buffer [$block getInsts] {
    if {![string match bank_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set banks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend banks $iterm
      }
    }
    set target [tcl::mathfunc::min {*}[lmap bank $banks {bank_target [$bank getInst]}]]
    set probe [lindex $banks 0]

    # the branch head beside the clock pin
    set head_name [string map {bank_clock_buffer bank_clock_head} [$buffer getName]]
    if {[$block findInst $head_name] eq "NULL"} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      set head [odb::dbInst_create $block $master $head_name]
      set head_net [odb::dbNet_create $block $head_name]
      $head_net setSigType CLOCK
      set core [$block getCoreArea]
      $head setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMax], [$core yMin])}]
      $head setPlacementStatus PLACED
      [$head findITerm A] connect $root
      [$head findITerm Y] connect $head_net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $head_net
      incr changed
    }

    set start_length [bank_chain_length $buffer]
    if {$use_offset} {
      # on the current parasitics, without new estimates: cells added or taken out at the
      # measured delay per stage of the chain
      set arrival [clock_arrival $probe ff]
      set stages 0
      if {$start_length > 0} {
        set head_out [clock_arrival [[$block findInst $head_name] findITerm Y] ff]
        set chain_end [clock_arrival [$buffer findITerm A] ff]
        set stages [expr {int(round(($arrival - $target) / (($chain_end - $head_out) / $start_length)))}]
      }
      for {set stage 0} {$stage < $stages && [bank_chain_remove $buffer]} {incr stage} {}
      for {set stage 0} {$stage < -$stages} {incr stage} {
        bank_chain_add $buffer
      }
      if {$stages != 0} {
        incr changed
      }
      set line [format "%s: target %.1f ps at ff, arrival %.1f ps with %d delay cells, now %d" \
        [$buffer getName] [expr {$target * 1e12}] [expr {$arrival * 1e12}] $start_length \
        [bank_chain_length $buffer]]
      puts $line
      puts $report $line
      continue
    }
    set offset 0.0
    estimate_parasitics -placement
    set arrival [expr {[clock_arrival $probe ff] + $offset}]
    set tried [dict create [bank_chain_length $buffer] $arrival]
    for {set step 0} {$step < 24} {incr step} {
      set length [bank_chain_length $buffer]
      if {$arrival < $target} {
        set next [expr {$length + 1}]
      } elseif {$length > 0} {
        set next [expr {$length - 1}]
      } else {
        break
      }
      if {[dict exists $tried $next]} {
        break
      }
      if {$next > $length} {
        bank_chain_add $buffer
      } else {
        bank_chain_remove $buffer
      }
      estimate_parasitics -placement
      set arrival [expr {[clock_arrival $probe ff] + $offset}]
      dict set tried $next $arrival
    }
    # the length whose arrival lies nearest the target
    set best ""
    dict for {length value} $tried {
      if {$best eq "" || abs($value - $target) < abs($best_arrival - $target)} {
        set best $length
        set best_arrival $value
      }
    }
    while {[bank_chain_length $buffer] > $best} {
      bank_chain_remove $buffer
    }
    while {[bank_chain_length $buffer] < $best} {
      bank_chain_add $buffer
    }
    if {$best != $start_length} {
      incr changed
    }
    set line [format "%s: %s, target %.1f ps at ff, %d delay cells on its branch (%d before), arrival %.1f ps" \
      [$buffer getName] [join [lmap bank $banks {[$bank getInst] getName}] {, }] [expr {$target * 1e12}] $best \
      $start_length [expr {$best_arrival * 1e12}]]
    puts $line
    puts $report $line
  }
  close $report
  return $changed
}

# SRAM input hold margin
# The SRAM inputs lost up to 18.6 ps of hold between global and detailed routing (run route-2),
# more than any other endpoint, so hold repair gives them a margin of their own: a wider hold
# uncertainty on the bank clock pins while it runs, on top of the SDC's 8 ps.
proc bank_clock_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
}

proc widen_bank_hold_uncertainty {extra} {
  set_clock_uncertainty -hold [expr {8 + $extra}] [bank_clock_pins]
}

proc restore_bank_hold_uncertainty {} {
  unset_clock_uncertainty -hold [bank_clock_pins]
}

# clock gate pin access
# The ICG's ENA and SE pins are M1 bars as wide as a V1 cut, ending 1 nm above the top M2 track
# that crosses them. A via there has 1 nm of M1 beyond the cut, which the deck refuses (V1.M1.EN.1,
# 12 markers in 52 of 260 windows of run signoff-2, every one at ENA or SE of a clock gate). An M2
# blockage over that track at each of those pins leaves the router the lower tracks, where the cut
# has 37 nm or more of M1 above and below. The blockages go once the nets are routed.
proc guard_clock_gate_pins {} {
  global block
  set m2_layer [[[ord::get_db] getTech] findLayer M2]
  set guards {}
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
          lappend guards [odb::dbObstruction_create $block $m2_layer [expr {$origin_x + $x1}] \
            [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
        }
      }
    }
  }
  return $guards
}

# delay buffers in front of a clock pin, each a BUFx4 placed at the pin
proc delay_clock_pin {pin stages} {
  global block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [$pin getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index 0
    while {[$block findInst clock_delay_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clock_delay_$index]
    set delayed_net [odb::dbNet_create $block clock_delayed_$index]
    $delayed_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    [$buffer findITerm Y] connect $delayed_net
    $pin connect $delayed_net
  }
}

# port register balance
# Sign-off holds every register on a port path within 5% of the period (47.2 ps) of the clock's
# mean arrival, at every corner. Each clk_core port register further than the tolerance from the
# mean at SS, on the parasitics of the moment, moves its clock pin to the leaf, driven within reach
# and behind the same clock gate, whose registers arrive nearest the mean (within half the
# tolerance). An early one with no such leaf gets delay buffers in front of its clock pin instead.
# Only leaves are candidates: a register hung on a trunk net got a long stub and a slow edge.
proc balance_port_registers {report_file tolerance_ps reach_um} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set port_registers [port_registers]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set all {}
  set leaf_times [dict create]
  dict for {pin corners} $latencies {
    lappend all [dict get $corners ss]
    dict lappend leaf_times [[[sta::sta_to_db_pin $pin] getNet] getName] [dict get $corners ss]
  }
  set target [mean $all]
  set tolerance [sta::time_ui_sta $tolerance_ps]
  set reach [expr {$reach_um * $dbu}]

  # the mean arrival of the registers on each leaf, with the leaf driver's place and clock gate
  set taps {}
  dict for {net_name values} $leaf_times {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength $values] >= 24} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ([is_buffer [$iterm getInst]] || [is_gate [$iterm getInst]])} {
        set leaf 0
      }
    }
    if {$leaf} {
      lassign [$driver getAvgXY] found x y
      lappend taps [list $net $x $y [mean $values] [gate_of $net]]
    }
  }

  set realigned 0
  set delayed 0
  set spread {}
  set report [open $report_file w]
  puts $report [format "mean register clock arrival at ss: %.1f ps, %d port registers" \
    [expr {$target * 1e12}] [dict size $port_registers]]

  # late leaves
  # A leaf behind a clock gate whose registers are late on average, with a late port register on
  # it, moves up: its buffer's input skips the buffer above it, unless the net above is the clock
  # gate's own output (see the balancing rounds of the clock tree stage). Leaves of the ungated
  # tree stay, because its trunk drives leaves all over the die, and three leaves moved up onto it
  # made the other ungated port registers 12 ps later, and nine more up to 100 ps later.
  set raised {}
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]
        || [dict get $corners ss] - $target <= $tolerance || [$net getName] in $raised} {
      continue
    }
    set leaf_late [expr {[mean [dict get $leaf_times [$net getName]]] - $target}]
    set driver [$net getFirstOutput]
    if {$leaf_late <= $tolerance / 2 || $driver eq "NULL" || ![is_buffer [$driver getInst]]
        || [gate_of $net] eq ""} {
      continue
    }
    set leaf_buffer [$driver getInst]
    set parent [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![is_buffer [$parent getInst]]} {
      continue
    }
    set above [[[$parent getInst] findITerm A] getNet]
    set above_driver [$above getFirstOutput]
    if {$above_driver ne "NULL" && [is_gate [$above_driver getInst]]} {
      continue
    }
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $above
    lappend raised [$net getName]
    puts $report [format "leaf %s: registers %+.1f ps on average, its buffer moved up to %s" [$net getName] \
      [expr {$leaf_late * 1e12}] [$above getName]]
  }

  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {![dict exists $port_registers [string map {\\ {}} $name]]} {
      continue
    }
    set late [expr {[dict get $corners ss] - $target}]
    lappend spread $late
    if {abs($late) <= $tolerance || [[$iterm getNet] getName] in $raised} {
      continue
    }
    set net [$iterm getNet]
    set gate [gate_of $net]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y arrival tap_gate
      if {$tap_net eq $net || $tap_gate ne $gate || abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $tap_net
        set best_error $error
      }
    }
    if {$best ne "" && $best_error <= $tolerance / 2} {
      $iterm disconnect
      $iterm connect $best
      incr realigned
      puts $report [format "%s: %+.1f ps, moved to %s, whose registers arrive %.1f ps from the mean" \
        $name [expr {$late * 1e12}] [$best getName] [expr {$best_error * 1e12}]]
    } elseif {$late < 0} {
      set stages [expr {max(1, int(round(-$late / [sta::time_ui_sta 33])))}]
      delay_clock_pin $iterm $stages
      incr delayed
      puts $report [format "%s: %+.1f ps, %d delay buffers" $name [expr {$late * 1e12}] $stages]
    } else {
      puts $report [format "%s: %+.1f ps, no leaf nearer the mean within reach" $name [expr {$late * 1e12}]]
    }
  }
  puts $report [format "port registers from %+.1f to %+.1f ps of the mean at ss before this pass" \
    [expr {[tcl::mathfunc::min {*}$spread] * 1e12}] [expr {[tcl::mathfunc::max {*}$spread] * 1e12}]]
  close $report
  return [list [expr {$realigned + [llength $raised]}] $delayed]
}

# each bank's clock arrival at FF against the registers that feed it, and the port registers' spread
proc report_clock_balance {file_name} {
  global block
  set report [open $file_name w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [clock_arrival [$inst findITerm clk] ff]
      set target [expr {[bank_target $inst] + [sta::time_ui_sta 5]}]
      puts $report [format "%s: clock %.1f ps at ff, earliest feeding group %.1f ps, %+.1f ps" [$inst getName] \
        [expr {$arrival * 1e12}] [expr {$target * 1e12}] [expr {($arrival - $target) * 1e12}]]
    }
  }
  set port_registers [port_registers]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  foreach corner {ss ff} {
    set all {}
    set ports {}
    dict for {pin corners} $latencies {
      lappend all [dict get $corners $corner]
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports [list [dict get $corners $corner] [get_full_name [$pin instance]]]
      }
    }
    set target [mean $all]
    set sorted [lsort -real -index 0 $ports]
    lassign [lindex $sorted 0] early early_name
    lassign [lindex $sorted end] late late_name
    puts $report [format "%s: %d port registers from %+.1f ps (%s) to %+.1f ps (%s) of the mean %.1f ps" $corner \
      [llength $ports] [expr {($early - $target) * 1e12}] $early_name [expr {($late - $target) * 1e12}] $late_name \
      [expr {$target * 1e12}]]
  }
  close $report
}

# ungated port registers
# The ungated tree drives leaves all over the die from one trunk, and its late leaves cannot move
# up without slowing the rest. The tree builder put a chain of delay buffers (delaybuf_*) at its
# root to match the gated trees, so the whole ungated tree is shifted instead: buffers of that
# chain are taken out while that brings its port registers' window nearer the mean at SS.
proc centre_ungated_port_registers {report_file} {
  global block
  set port_registers [port_registers]
  set report [open $report_file w]
  set removed 0
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set all {}
    set ungated {}
    set leaf ""
    dict for {pin corners} $latencies {
      lappend all [dict get $corners ss]
      set iterm [sta::sta_to_db_pin $pin]
      if {[dict exists $port_registers [get_full_name [$pin instance]]] && [gate_of [$iterm getNet]] eq ""} {
        lappend ungated [dict get $corners ss]
        set leaf [$iterm getNet]
      }
    }
    if {$leaf eq ""} {
      break
    }
    set target [mean $all]
    set early [expr {[tcl::mathfunc::min {*}$ungated] - $target}]
    set late [expr {[tcl::mathfunc::max {*}$ungated] - $target}]
    puts $report [format "step %d: %d ungated port registers from %+.1f to %+.1f ps of the mean at ss" $step \
      [llength $ungated] [expr {$early * 1e12}] [expr {$late * 1e12}]]

    # the last delay buffer of the chain above the ungated tree
    set chain ""
    set net $leaf
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match delaybuf_* [$inst getName]]} {
        set chain $inst
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$chain eq ""} {
      break
    }
    set stage [expr {[clock_arrival [$chain findITerm Y] ss] - [clock_arrival [$chain findITerm A] ss]}]
    set now [expr {max(abs($early), abs($late))}]
    set then [expr {max(abs($early - $stage), abs($late - $stage))}]
    if {$then >= $now} {
      break
    }
    set chain_name [$chain getName]
    set input [[$chain findITerm A] getNet]
    set output [[$chain findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $chain
    odb::dbNet_destroy $output
    incr removed
    puts $report [format "  took out %s (%.1f ps at ss)" $chain_name [expr {$stage * 1e12}]]
  }
  close $report
  return $removed
}

# clock buffers that drive nothing
# The balancing passes move sinks and leaf buffers from net to net, and a buffer whose last load
# left stays in the tree: on run signoff-all-7 the four-lane clock tree stage left 17 (nine BUFx24,
# three BUFx16f delay buffers, six BUFx8 leaves; eighteen at eight lanes) to the final database.
# Each still switched at every clock edge, 0.146 mW at idle on the 1.0.2 layout at the typical
# corner (run refprobe-1), and loaded its driver. They go, and so does a driver left without loads
# in turn. Clock gates stay: a gate without loads is a fault for the reports, not for this pass.
proc remove_unloaded_clock_buffers {report_file} {
  global block
  set report [open $report_file w]
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend unloaded $inst
      }
    }
    if {![llength $unloaded]} {
      break
    }
    foreach inst $unloaded {
      set net [[$inst getFirstOutput] getNet]
      puts $report "[$inst getName] ([[$inst getMaster] getName]) drove nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts $report "$removed clock buffers taken out"
  close $report
  return $removed
}
