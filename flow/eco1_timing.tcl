# ECO1, third session: the new wires on the patched database, then timing on extracted wires

source [file join [file dirname [info script]] routed_stage.tcl]

set summary [open $report_dir/eco1_summary.rpt a]
proc say {line} {
  global summary
  puts $line
  puts $summary $line
}

# The flavour repair of the release's own ECO stage, taken from its script without running it.
set script [open [file join [file dirname [info script]] eco.tcl]]
set command ""
foreach line [split [read $script] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $script

set dbu [$block getDbUnitsPerMicron]

# spare groups taken out in earlier rounds
set adjustments $::env(ECO1_ADJUSTMENTS)
set dropped {}
set released {}
set adjust_file [open $adjustments]
foreach line [split [string trim [read $adjust_file]] "\n"] {
  if {[lindex $line 0] eq "drop"} {
    lappend dropped [lindex $line 1]
  } elseif {[lindex $line 0] eq "release" && [lindex $line 1] ni $released} {
    lappend released [lindex $line 1]
  }
}
close $adjust_file
foreach group $dropped {
  set tie_net [$block findNet ${group}_low]
  $tie_net setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $tie_net
}
if {[llength $dropped] > 0} {
  say "eco1: [llength $dropped] spare groups taken out: $dropped"
}

# the routing session's wires of the changed nets, from its DEF
# The regular wiring of each such net is encoded again path by path, as a DEF reader does: a layer
# starts a path, a point in parentheses extends it (* repeats a coordinate, a third number is the
# end extension), a via name adds a via at the last point, and RECT adds a patch.
set tech [[ord::get_db] getTech]
set def_file [open $::env(ECO1_ROUTED_DEF)]
set def_text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
set entries [dict create]
foreach entry [split [string map [list "\n    - " "\x01"] [string range $def_text $nets_start $nets_end]] "\x01"] {
  dict set entries [lindex $entry 0] $entry
}

set net_file [open $::env(CHANGED_NETS)]
set replayed 0
# Held 1.0 nets that the routing session routed again lose their old wires here first.
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name to route again is not in the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [concat [split [string trim [read $net_file]] "\n"] $released] {
  set net [$block findNet $name]
  if {$net eq "NULL" && [regexp {^(spare_\d+)_low$} $name -> group] && $group in $dropped} {
    continue
  }
  if {$net eq "NULL"} {
    error "eco1: changed net $name is not in the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco1: net $name still has wires"
  }
  set tokens [regexp -all -inline {\S+} [dict get $entries [string map {[ \\[ ] \\]} $name]]]
  set position [lsearch -exact $tokens ROUTED]
  if {$position < 0} {
    error "eco1: net $name has no routed wiring in the routing session's DEF"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set point {}
  incr position
  while {[set token [lindex $tokens $position]] ne ";"} {
    if {$token eq "NEW"} {
      incr position
      continue
    }
    set layer [$tech findLayer $token]
    if {$layer ne "NULL" && [lindex $tokens [expr {$position + 1}]] eq "("} {
      $encoder newPath $layer ROUTED
      set point {}
      incr position
    } elseif {$token eq "("} {
      set end [lsearch -exact -start $position $tokens ")"]
      set values [lrange $tokens [expr {$position + 1}] [expr {$end - 1}]]
      set x [expr {[lindex $values 0] eq "*" ? [lindex $point 0] : [lindex $values 0]}]
      set y [expr {[lindex $values 1] eq "*" ? [lindex $point 1] : [lindex $values 1]}]
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } elseif {[llength $values] == 2} {
        $encoder addPoint $x $y
      } else {
        error "eco1: net $name: point '$values' not read"
      }
      set point [list $x $y]
      set position [expr {$end + 1}]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$position + 2}] [expr {$position + 5}]]
      set position [expr {$position + 7}]
    } elseif {[$tech findVia $token] ne "NULL"} {
      $encoder addTechVia [$tech findVia $token]
      incr position
    } elseif {[$block findVia $token] ne "NULL"} {
      $encoder addVia [$block findVia $token]
      incr position
    } else {
      error "eco1: net $name: '$token' in its wiring not read"
    }
  }
  $encoder end
  incr replayed
}
close $net_file
say "eco1: wires of $replayed nets taken from the routing session"

# check of the new wires and cells against the kept ones
# The router does not report corner spacing to held shapes, nor a held wire over a new cell's M2,
# because held shapes are fixed. On the patched database every wire is an ordinary route again,
# so the router's checker sees them. A marker on a spare group takes the group out. A marker
# between a patch net and a held 1.0 net lets that 1.0 net be routed again with the patch nets in
# the next round: on run signoff-all-8 a patch net and a held net met at a pin of the patch net
# (69.07, 57.31 um on M2), and keep-outs there moved the marker round that pin for four rounds. A
# marker on a patch net alone puts a keep-out around it for the next round. Markers on 1.0
# objects alone were there before and are not the ECO's.
drt::check_drc -output_file $report_dir/eco1_check.rpt
set patch_names [dict create]
foreach name [split [string trim [read [set net_file [open $::env(CHANGED_NETS)]]]] "\n"] {
  if {![regexp {^spare_\d+_low$} $name]} {
    dict set patch_names $name 1
  }
}
close $net_file
foreach name $released {
  dict set patch_names $name 1
}
set new_drops [dict create]
set releases [dict create]
set keepouts {}
set markers 0
set check_file [open $report_dir/eco1_check.rpt]
set type ""
foreach line [split [read $check_file] "\n"] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    set type $line
    set eco_spare ""
    set eco_patch 0
    set held_nets {}
  } elseif {[string match "srcs:*" $line]} {
    foreach source [lrange $line 1 end] {
      set name [string map [list "\\" ""] [string range $source [expr {[string first : $source] + 1}] end]]
      if {[regexp {^(spare_\d+)_} $name -> group]} {
        set eco_spare $group
      } elseif {[dict exists $patch_names $name] || [string match eco1_* $name]} {
        set eco_patch 1
      } elseif {[string match net:* $source]} {
        # the database's own name, whose brackets may be escaped
        set held_net [$block findNet [string range $source 4 end]]
        if {$held_net eq "NULL"} {
          set held_net [$block findNet $name]
        }
        # Signal nets only: a clock net routed again would move the tree's delays.
        if {$held_net ne "NULL" && ![$held_net isSpecial] && [$held_net getSigType] eq "SIGNAL"} {
          lappend held_nets [$held_net getName]
        }
      }
    }
  } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    if {$eco_spare ne ""} {
      dict set new_drops $eco_spare 1
      incr markers
    } elseif {$eco_patch && [llength $held_nets] > 0} {
      foreach name $held_nets {
        dict set releases $name 1
      }
      incr markers
      say "eco1: $type between a patch net and [join $held_nets {, }] at $x0 $y0 on $layer"
    } elseif {$eco_patch} {
      set margin 0.05
      lappend keepouts [list keepout $layer \
        [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
      incr markers
      say "eco1: $type on a patch net at $x0 $y0 on $layer"
    }
  }
}
close $check_file
say "eco1: $markers markers on ECO1 objects; spare groups to take out: [lsort [dict keys $new_drops]],\
  held nets to route again: [lsort [dict keys $releases]], keep-outs: [llength $keepouts]"
if {$markers > 0} {
  set adjust_file [open $adjustments a]
  foreach group [dict keys $new_drops] {
    puts $adjust_file [list drop $group]
  }
  foreach name [dict keys $releases] {
    puts $adjust_file [list release $name]
  }
  foreach keepout $keepouts {
    puts $adjust_file $keepout
  }
  close $adjust_file
  close [open $out_dir/eco1_again w]
  close $summary
  exit
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco1: nets without wires: [lrange $unrouted 0 20]"
}
# the ECO's cells and wires for the picture of the change, in microns
proc microns {args} {
  global dbu
  set values {}
  foreach value $args {
    lappend values [format %.3f [expr {$value / double($dbu)}]]
  }
  return $values
}
set markers [open $out_dir/eco1_markers.txt w]
puts $markers "# SRAM outlines, ECO1 cells and the wires of the nets routed again, written by flow/eco1_timing.tcl"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    puts $markers [list macro $name {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  } elseif {[string match eco1_* $name]} {
    puts $markers [list cell $name patch {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  } elseif {[string match spare_* $name]} {
    puts $markers [list cell $name spare {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set net_file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $net_file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  $path_itr begin [[$block findNet $name] getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      puts $markers [list wire $name $layer {*}[microns [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
}
close $net_file
close $markers

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
write_db $out_dir/${design}_routed.odb

# timing on the new wires
# Any endpoint left under 4 ps at either corner is mended by flavour changes, which move no wire.
set_dont_use [get_lib_cells *_ASAP7_75t_R]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
extract eco1_routed
read_constraints
report_slack_summary $report_dir/timing_routed.rpt
set swaps [repair_by_flavour 4 50 15 $report_dir/flavour_changes.rpt]
set swap_file [open $out_dir/flavour_changes.tcl w]
puts $swap_file "# flavour changes on the ECO1 database, written by flow/eco1_timing.tcl: instance, new master"
foreach {name master} $swaps {
  puts $swap_file [list $name $master]
}
close $swap_file

report_slack_summary $report_dir/timing_after.rpt
say [format "eco1: after, setup %.1f ps at ss, hold %.1f ps at ss and %.1f ps at ff, %d flavour changes, %d slew or capacitance violations, %d antenna violations" \
  [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene ss] min] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}] [expr {[llength $swaps] / 2}] \
  [electrical_violations] $antenna_violations]
close $summary
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/setup_ss.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/hold.rpt
