# ECO1 on the release 1.0 layout, first session: the changed registers' new fan-in and the spare
# cells, placed without moving a 1.0 cell

source [file join [file dirname [info script]] routed_stage.tcl]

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
  tie TIELOx1_ASAP7_75t_R nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R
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
# Every so many points are left out, evenly, down to the number wanted.
set kept {}
for {set index 0} {$index < $groups_wanted} {incr index} {
  lappend kept [lindex $points [expr {$index * [llength $points] / $groups_wanted}]]
}
set points $kept

# A spare's inputs are reached from M2, and where the release's M2 wires cover a cell's pins no
# route to them is left (the routing session's M2 shorts to held nets in runs/eco1.rst). Each
# group therefore goes to the bin of least M2 wire near its lattice point.
set bin [expr {int(1.08 * $dbu)}]
set m2_usage [dict create]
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
      set key [list [expr {([$shape xMin] + [$shape xMax]) / 2 / $bin}] [expr {([$shape yMin] + [$shape yMax]) / 2 / $bin}]]
      dict incr m2_usage $key [expr {[$shape xMax] - [$shape xMin]}]
    }
  }
}
set reach [expr {$pitch / 3 / $bin}]

set groups 0
set spare_cells {}
set tie_nets {}
foreach point $points {
  lassign $point x y
  set best_usage ""
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set key [list [expr {$x / $bin + $i}] [expr {$y / $bin + $j}]]
      lassign $key bin_x bin_y
      if {![clear_of_banks [expr {$bin_x * $bin + $bin / 2}] [expr {$bin_y * $bin + $bin / 2}] $core $macro_boxes $clearance]} {
        continue
      }
      set usage [expr {[dict exists $m2_usage $key] ? [dict get $m2_usage $key] : 0}]
      if {$best_usage eq "" || $usage < $best_usage} {
        set best_usage $usage
        set best_key $key
      }
    }
  }
  lassign $best_key bin_x bin_y
  set x [expr {$bin_x * $bin + $bin / 2}]
  set y [expr {$bin_y * $bin + $bin / 2}]
  set name spare_$groups
  set tie_net [odb::dbNet_create $block ${name}_low]
  dict for {kind master_name} $spare_group {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$kind]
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
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
  }
  lappend tie_nets $tie_net
  lappend changed_nets $tie_net
  incr groups
}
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
