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

# Spare groups taken out, held nets to route again and keep-outs from earlier rounds
# (flow/eco1_timing.tcl's check)
set dropped {}
if {[file exists $::env(ECO1_ADJUSTMENTS)]} {
  set adjust_file [open $::env(ECO1_ADJUSTMENTS)]
  foreach line [split [string trim [read $adjust_file]] "\n"] {
    switch [lindex $line 0] {
      drop {
        lappend dropped [lindex $line 1]
      }
      release {
        # a held 1.0 net that met a patch net, routed again with the patch nets
        set net [$block findNet [lindex $line 1]]
        if {$net eq "NULL"} {
          error "eco1: net [lindex $line 1] to route again is not in the patched DEF"
        }
        if {![dict exists $changed [$net getName]]} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          dict set changed [$net getName] 1
        }
      }
      keepout {
        lassign $line kind layer x0 y0 x1 y1
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
      }
      "" {
      }
      default {
        error "eco1: adjustment '$line' not read"
      }
    }
  }
  close $adjust_file
}
foreach group $dropped {
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy [$block findNet ${group}_low]
  dict unset changed ${group}_low
}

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
# Markers that stay after the router's passes are judged in the next session, on the patched
# database, together with those that the router does not report against held shapes.
# V1 pads inside the pins that they land on, as in the route stage
detailed_route -output_drc $report_dir/eco1_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
set line "eco1 detailed route: [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] violations left"
puts $line
puts $summary $line

# The whole scratch layout as DEF, from which the next session takes only the changed nets' wires.
write_def $out_dir/eco1_routed_scratch.def
close $summary
