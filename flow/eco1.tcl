# ECO1 on the release 1.0 layout, first session: the changed registers' new fan-in and the spare
# cells, placed without moving a 1.0 cell

source [file join [file dirname [info script]] routed_stage.tcl]
# This session times nothing, so the constraints go in at once.
read_constraints

set dbu [$block getDbUnitsPerMicron]
set summary [open $report_dir/eco1_summary.rpt w]
proc say {line} {
  global summary
  puts $line
  puts $summary $line
}

# The 1.0 cells stay where they are. Fillers come out now and go back in the flavour session.
remove_fillers
set frozen_cells [$block getInsts]
foreach inst $frozen_cells {
  $inst setPlacementStatus LOCKED
}

# functional patch
# Each row of the cone script's list is one gate that gives a changed register its new next state
# from its present D net and one existing net. Of a register's rows, the gate whose other net is
# driven nearest the register is taken.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return ""
}

set choices [dict create]
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [read $patch_file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] register data_net cell first second output other_net
  set flop [$block findInst $register]
  set other [$block findNet $other_net]
  if {$flop eq "NULL" || $other eq "NULL" || [[$flop findITerm D] getNet] ne [$block findNet $data_net]} {
    error "eco1: patch row '$line' does not match the database"
  }
  lassign [$flop getLocation] flop_x flop_y
  lassign [driver_location $other] other_x other_y
  set distance [expr {abs($other_x - $flop_x) + abs($other_y - $flop_y)}]
  set area [[[ord::get_db] findMaster $cell] getArea]
  if {[dict exists $choices $register]} {
    lassign [lindex [dict get $choices $register] 0] best_distance best_area
    if {$distance > $best_distance || ($distance == $best_distance && $area >= $best_area)} {
      continue
    }
  }
  dict set choices $register [list [list $distance $area] $cell $first $second $output $other]
}
close $patch_file

set new_cells {}
set changed_nets {}
dict for {register choice} $choices {
  lassign $choice rank cell first second output other
  set flop [$block findInst $register]
  set data_pin [$flop findITerm D]
  set data_net [$data_pin getNet]
  set base eco1_[string map {. _ [ _ ] _} $register]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $base]
  set new_net [odb::dbNet_create $block ${base}_d]
  $data_pin disconnect
  $data_pin connect $new_net
  [$gate findITerm $output] connect $new_net
  [$gate findITerm $first] connect $data_net
  [$gate findITerm $second] connect $other
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
  lappend new_cells $gate
  lappend changed_nets $data_net $new_net $other
  say [format "eco1: %s D from %s %s (%s = %s, %s = %s), other net driven %.1f um away" $register \
    $cell $base $first [$data_net getName] $second [$other getName] [expr {[lindex $rank 0] / double($dbu)}]]
}

# spare cells
# Groups of spares on a square lattice over the standard-cell rows, clear of the banks. Each group
# has its inputs on one tie-low cell and its outputs open; the flop's clock is tied too, so it
# stays off the clock tree. RVT, the flavour with the least leakage, because idle power has little
# margin. The lattice pitch gives about SPARE_SHARE of the standard-cell area.
set spare_group {
  nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R nor2_0 NOR2x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}
set group_area 0.0
dict for {kind master_name} $spare_group {
  set group_area [expr {$group_area + [[[ord::get_db] findMaster $master_name] getArea] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst $frozen_cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
  }
}

set core [$block getCoreArea]
set macro_boxes {}
set macro_area 0.0
foreach inst $frozen_cells {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
}
set row_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
set groups_wanted [expr {int(ceil($::env(SPARE_SHARE) * $cell_area / $group_area))}]
set clearance [expr {int(3.0 * $dbu)}]

# Lattice points clear of the banks, the pitch shrunk in 2% steps until there are enough.
proc clear_of_banks {x y core macro_boxes clearance} {
  if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance
      || $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 0
    }
  }
  return 1
}
proc lattice_points {core pitch macro_boxes clearance} {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[clear_of_banks $x $y $core $macro_boxes $clearance]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}
set pitch [expr {int(sqrt($row_area / $groups_wanted) * $dbu)}]
set points [lattice_points $core $pitch $macro_boxes $clearance]
while {[llength $points] < $groups_wanted} {
  set pitch [expr {int($pitch * 0.98)}]
  set points [lattice_points $core $pitch $macro_boxes $clearance]
}

# Every flop of the kit has M2 in its layout, and each spare's inputs are reached from M2. Under
# a 1.0 M2 wire a spare flop would short to it, and a gate's pins could not be reached (the
# routing attempts of runs/eco1.rst). A group is therefore placed in one row, its cells side by
# side, on free sites that no 1.0 M2 wire crosses, as near its lattice point as it can be.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set blocked [dict create]
proc block_span {row x0 x1} {
  global blocked
  dict lappend blocked $row [list $x0 $x1]
}
foreach inst $frozen_cells {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    block_span $y [$box xMin] [$box xMax]
  }
}
set m2_clearance [expr {int(0.05 * $dbu)}]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      set first [expr {([$shape yMin] - $row_base) / $row_height}]
      set last [expr {([$shape yMax] - 1 - $row_base) / $row_height}]
      for {set index $first} {$index <= $last} {incr index} {
        block_span [expr {$row_base + $index * $row_height}] [expr {[$shape xMin] - $m2_clearance}] \
          [expr {[$shape xMax] + $m2_clearance}]
      }
    }
  }
}

# free stretches of each row, after the blocked spans
set group_width 0
dict for {kind master_name} $spare_group {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}
set stretches {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set spans [lsort -integer -index 0 [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]]
  set free_from $row_x
  foreach span [concat $spans [list [list $row_end $row_end]]] {
    lassign $span x0 x1
    if {$x1 <= $row_x || $x0 > $row_end} {
      continue
    }
    set x0 [expr {min($x0, $row_end)}]
    set start [expr {$row_x + (($free_from - $row_x + $site_width - 1) / $site_width) * $site_width}]
    if {$x0 - $start >= $group_width} {
      lappend stretches [list $row_y $start $x0 [$row getOrient]]
    }
    set free_from [expr {max($free_from, $x1)}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
say "eco1: [llength $stretches] stretches of free sites clear of M2 can take a group"

# The points go in an order that spreads the wanted number evenly, the others after them in case
# some find no place.
set order {}
for {set index 0} {$index < $groups_wanted} {incr index} {
  lappend order [expr {$index * [llength $points] / $groups_wanted}]
}
set ordered_points {}
set taken [dict create]
foreach index [lsort -integer -unique $order] {
  lappend ordered_points [lindex $points $index]
  dict set taken $index 1
}
for {set index 0} {$index < [llength $points]} {incr index} {
  if {![dict exists $taken $index]} {
    lappend ordered_points [lindex $points $index]
  }
}

# A point with no such stretch within one pitch is tried again after the others, with no limit.
set groups 0
set spare_cells {}
set tie_nets {}
set reach $pitch
set far 0
set work [join [lmap point $ordered_points {list 1 $point}]]
while {[llength $work] > 0} {
  set work [lassign $work pass point]
  if {$groups == $groups_wanted} {
    break
  }
  lassign $point x y
  set best ""
  foreach stretch $stretches {
    lassign $stretch row_y start end orient
    if {$pass == 1 && abs($row_y + $row_height / 2 - $y) > $reach} {
      continue
    }
    set left [expr {min(max($x - $group_width / 2, $start), $end - $group_width)}]
    set left [expr {$start + (($left - $start) / $site_width) * $site_width}]
    set distance [expr {abs($left + $group_width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
    if {($distance <= $reach || $pass == 2) && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $row_y $left $orient]
    }
  }
  if {$best eq "" && $pass == 1} {
    lappend work 2 $point
    continue
  }
  if {$best eq ""} {
    break
  }
  if {$pass == 2} {
    incr far
  }
  lassign $best distance row_y left orient
  block_span $row_y $left [expr {$left + $group_width}]
  set stretches [lmap stretch $stretches {
    lassign $stretch stretch_y start end stretch_orient
    if {$stretch_y != $row_y || $end <= $left || $start >= $left + $group_width} {
      set stretch
    } elseif {$left - $start >= $group_width} {
      list $stretch_y $start $left $stretch_orient
    } elseif {$end - $left - $group_width >= $group_width} {
      list $stretch_y [expr {$left + $group_width}] $end $stretch_orient
    } else {
      continue
    }
  }]

  set name spare_$groups
  set tie_net [odb::dbNet_create $block ${name}_low]
  set cell_x $left
  dict for {kind master_name} $spare_group {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    incr cell_x [$master getWidth]
    lappend spare_cells $inst
  }
  lappend tie_nets $tie_net
  lappend changed_nets $tie_net
  incr groups
}
say "eco1: $groups spare groups from [llength $points] lattice points, $far of them farther than [format %.1f [expr {$reach / double($dbu)}]] um from their point"

say [format "eco1: %d spare groups of %d cells (%.2f um2 each) at a %.1f um pitch, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $groups [dict size $spare_group] $group_area [expr {$pitch / double($dbu)}] [expr {$groups * $group_area}] \
  [expr {100.0 * $groups * $group_area / $cell_area}] $cell_area]

# placement of the new cells only
# The supply pins are joined before the spares become dont_touch, which global_connect respects.
global_connect
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
detailed_placement
set moved 0
foreach inst $frozen_cells {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    incr moved
  }
  $inst setPlacementStatus PLACED
}
foreach inst [concat $new_cells $spare_cells] {
  $inst setPlacementStatus FIRM
}
say "eco1: [llength $new_cells] patch cells and [llength $spare_cells] spare cells placed, $moved release cells moved"
check_placement -verbose

# The patched database goes to a routing session of its own with the nets that lost their wires.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set net_file [open $out_dir/changed_nets.txt w]
foreach net [lsort -unique $changed_nets] {
  puts $net_file [$net getName]
}
close $net_file
say "eco1: [llength [lsort -unique $changed_nets]] nets to route"
close $summary
write_db $out_dir/${design}_placed.odb
write_def $out_dir/${design}_placed.def
