# ECO1, second session: only the changed nets are routed
# The detailed router takes up every routed net that it reads and moves neighbours of the changed
# nets (first ECO attempts of runs/eco1.rst). In this scratch session, read from the patched DEF,
# every other net is turned into a special net whose wires become fixed special shapes, so the
# router sees them only as obstacles. The new wires go to the patched database through this
# session's DEF, and this session's database is thrown away.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set summary [open $report_dir/eco1_summary.rpt a]

set changed [dict create]
set net_file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $net_file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco1: changed net $name is not in the patched DEF"
  }
  dict set changed $name 1
}
close $net_file

# held nets
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] [$point getX] [$point getY] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
set line "eco1: $held nets held as special nets with $held_shapes shapes, [dict size $changed] nets to route"
puts $line
puts $summary $line

# route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -allow_congestion
set start [clock seconds]
# The held wires cannot give way, so a spare whose pins they cover may be left with a short after
# the router's later passes. Such a spare group is taken out again; any other net with a
# violation fails the stage.
detailed_route -output_drc $report_dir/eco1_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
set line "eco1 detailed route: [expr {[clock seconds] - $start}] s"
puts $line
puts $summary $line
write_db $out_dir/eco1_route_scratch.odb

set dropped [dict create]
set violations 0
set on_spares 0
if {[file exists $report_dir/eco1_drc.rpt]} {
  set drc_file [open $report_dir/eco1_drc.rpt]
  foreach drc_line [split [read $drc_file] "\n"] {
    set drc_line [string trim $drc_line]
    if {[string match "violation type:*" $drc_line]} {
      incr violations
    }
    if {![string match "srcs:*" $drc_line]} {
      continue
    }
    set spare_net ""
    set other_changed ""
    foreach source [lrange $drc_line 1 end] {
      set name [string map [list "\\" ""] [string range $source 4 end]]
      if {[regexp {^spare_\d+_low$} $name]} {
        set spare_net $name
      } elseif {[dict exists $changed $name]} {
        set other_changed $name
      }
    }
    if {$spare_net ne ""} {
      dict set dropped $spare_net 1
      incr on_spares
    } elseif {$other_changed ne ""} {
      error "eco1: routing violation on changed net $other_changed: $drc_line"
    }
  }
  close $drc_file
}
set line "eco1: $violations router violations, $on_spares of them on the tie nets of spare groups taken out: [lsort [dict keys $dropped]]"
puts $line
puts $summary $line
set dropped_file [open $out_dir/dropped_spares.txt w]
foreach name [dict keys $dropped] {
  puts $dropped_file [string range $name 0 end-4]
}
close $dropped_file

# The whole scratch layout as DEF, from which the next session takes only the changed nets' wires.
write_def $out_dir/eco1_routed_scratch.def
close $summary
