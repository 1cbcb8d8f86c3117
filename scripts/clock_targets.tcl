# Insertion delay, skew at the port registers and clock-pin slew of one mode at SS, TT and FF

set mode $::env(MODE)
set port_groups {descriptor desc_* fill fill_* result res_* register cfg_*}
set skew_share 0.05
set skew_floor 30.0

# The analysis exits quietly when its database is missing, so look first.
if {![file isfile $::env(CLOCK_DB)]} {
  puts "FAIL clock targets $mode: $::env(CLOCK_DB) does not exist"
  exit 1
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# corners
# The kit's Liberty warns of timing groups on output pins and of arcs that only its FF view has,
# and the SRAM's single view is read once for each corner.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners ss tt ff
foreach {corner libs} [list ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47E-01

# A clock port that drives only buffers and inverters feeds a built tree, so the clocks are propagated.
set ::clock_tree_built 1
foreach port {clk_core clk_cfg} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] == 0} {
    set ::clock_tree_built 0
  }
  foreach iterm $loads {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set ::clock_tree_built 0
    }
  }
}
read_sdc $::env(CLOCK_SDC)
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which shift mode does through
# scan_en, so it would reach only the ungated registers. The clock tree is the same wires and cells
# with SE free, and sign-off times those registers through the gates, so this script lifts the case
# on scan_en to trace the tree; every other constraint of the mode stays.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "note: shift mode, case analysis on scan_en lifted to trace the clock through the clock gates"
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction annotates one corner only; the parasitics are written once and read for each corner.
  # Without that the final database read 74 ps less insertion delay at SS than sign-off.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file mkdir $::env(OUT_DIR)
  write_spef $::env(OUT_DIR)/$mode.spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(OUT_DIR)/$mode.spef
  }
} else {
  estimate_parasitics -placement
}
puts "mode $mode, database $::env(CLOCK_DB), [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks,\
  [expr {$routed ? "extracted" : "placement"}] parasitics"
if {!$::clock_tree_built} {
  puts "note: no clock tree in this database, so every figure below is on ideal clocks"
}

# port registers
# Registers are found from each port through combinational cells only. Clock gates capture an enable,
# not port data, and end the search.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]}]
}

proc port_registers {block pattern} {
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend pending [list [$bterm getIoType] [$bterm getNet]]
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] direction net
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $direction [$net getId]]} {
      continue
    }
    dict set seen $direction [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } elseif {![regexp {^ICG} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && ($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend pending [list $direction $next]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# clock arrival at every register
# The arrival of the active edge is taken midway between early and late, as the port budgets count it.
# Macros are left out of each clock's mean, as the port budgets leave them out.
# A spare flop has every input tied to a tie cell and no load, so it is counted apart and must
# reach no clock. Any other register with its clock tied still counts as not clocked.
proc is_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

sta::worst_slack_cmd max
set arrivals {}
set register_count 0
set tied_registers {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    continue
  }
  if {[is_spare $inst]} {
    lappend tied_registers [$inst getName]
    continue
  }
  incr register_count
  set edge [expr {[regexp {^(DFF|SDF)L} $master] ? "fall" : "rise"}]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock} [$path tag] -> corner clock]} {
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        dict lappend times [list $clock $corner] $time
      }
    }
    $paths finish
  }
  dict for {key values} $times {
    lassign $key clock corner
    set mid [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set arrivals $corner [$inst getName] [list $clock $mid [$inst getMaster] [[$inst getMaster] isBlock]]
  }
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set failures {}
proc verdict {passed name line} {
  global failures
  puts "$line  [expr {$passed ? "pass" : "FAIL"}]"
  if {!$passed} {
    lappend failures $name
  }
}

foreach corner {ss tt ff} {
  if {![dict exists $arrivals $corner]} {
    verdict 0 "arrivals $corner" "$corner: no clock arrival found at any register"
    continue
  }

  # Every register must see its clock's active edge, or it is not timed in this mode.
  set clocked [dict size [dict get $arrivals $corner]]
  verdict [expr {$clocked == $register_count}] "clocked $corner" \
    "$corner registers reached by a clock edge: $clocked of $register_count (limit all), [llength $tied_registers] spare flops with every input tied apart"

  # insertion delay
  set means {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set values {}
    dict for {name record} [dict get $arrivals $corner] {
      lassign $record register_clock time master macro
      if {$register_clock eq $clock && !$macro} {
        lappend values $time
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    lassign [stats $values] mean low high
    dict set means $clock $mean
    puts [format "%s %s insertion delay: mean %.1f ps, %.1f to %.1f ps over %d registers (no limit)" \
      $corner $clock $mean $low $high [llength $values]]
  }

  # skew at the port registers
  foreach {group pattern} $port_groups {
    set registers [port_registers $block $pattern]
    set values {}
    set worst 0.0
    set worst_name ""
    set limit 0.0
    foreach name $registers {
      if {![dict exists $arrivals $corner $name]} {
        continue
      }
      lassign [dict get $arrivals $corner $name] clock time
      set period [get_property [get_clocks $clock] period]
      set limit [expr {max($skew_share * $period, $skew_floor)}]
      lappend values $time
      set deviation [expr {abs($time - [dict get $means $clock])}]
      if {$deviation >= $worst} {
        set worst $deviation
        set worst_name "[string map {\\ {}} $name] ($clock)"
      }
    }
    if {[llength $values] == 0} {
      verdict 0 "$group $corner" "$corner $group port registers: none found from the ports $pattern"
      continue
    }
    lassign [stats $values] mean low high
    verdict [expr {$worst <= $limit}] "$group $corner" [format \
      "%s %s port registers: %d, skew %.1f ps, worst %.1f ps from the clock's mean at %s (limit %.1f ps)" \
      $corner $group [llength $values] [expr {$high - $low}] $worst $worst_name $limit]
  }
}

# clock-pin slew
# The constraints as read are written out, which shows a set_max_transition -clock_path wherever it
# was set. Without one, every pin is held to its Liberty max_transition, or the library's default.
file mkdir $::env(OUT_DIR)
write_sdc $::env(OUT_DIR)/$mode.sdc
set sdc_handle [open $::env(OUT_DIR)/$mode.sdc]
set sdc_limits {}
foreach {-> value clock} [regexp -all -inline {set_max_transition -clock_path ([\d.]+) \[get_clocks \{([^\}]+)\}\]} [read $sdc_handle]] {
  dict set sdc_limits $clock $value
}
close $sdc_handle
if {[dict size $sdc_limits] == 0} {
  puts "the SDC sets no clock-path limit, so the clock pins are held to the kit Liberty's max_transition"
}

proc liberty_limits {files} {
  set limits {}
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
      set scale 1000.0
    }
    set cell ""
    set default ""
    foreach {token kind name value} [regexp -all -inline \
        {(default_max_transition|cell|pin|max_transition)\s*(?:\(\s*([^)\s]+)\s*\)|:\s*([\d.]+))} $text] {
      switch $kind {
        default_max_transition { set default [expr {$value * $scale}] }
        cell {
          set cell $name
          dict set limits $cell "" $default
        }
        pin { set pin $name }
        max_transition { dict set limits $cell $pin [expr {$value * $scale}] }
      }
    }
  }
  return $limits
}

set clock_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    lappend clock_pins $iterm
  }
}
foreach {corner libs} [list ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] {
  set limits [liberty_limits $libs]
  set scene [list [sta::find_scene $corner]]
  set worst_slack ""
  set checked 0
  foreach iterm $clock_pins {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set sta_pin [get_pins [$iterm getName]]
    set limit ""
    foreach clock [lmap clock [get_property $sta_pin clocks] {get_name $clock}] {
      if {[dict exists $sdc_limits $clock]} {
        set limit [dict get $sdc_limits $clock]
      }
    }
    if {$limit eq "" && [dict exists $limits $cell]} {
      set limit [expr {[dict exists $limits $cell $pin] ? [dict get $limits $cell $pin] : [dict get $limits $cell ""]}]
    }
    if {$limit eq ""} {
      verdict 0 "slew $corner" "$corner clock pin [$iterm getName]: no slew limit found"
      continue
    }
    foreach vertex [$sta_pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        incr checked
        if {$worst_slack eq "" || $limit - $slew < $worst_slack} {
          set worst_slack [expr {$limit - $slew}]
          set worst [list $slew $limit [string map {\\ {}} [$iterm getName]]]
        }
      }
    }
  }
  if {$checked == 0} {
    verdict 0 "slew $corner" "$corner clock-pin slew: no clock pins found"
    continue
  }
  lassign $worst slew limit name
  verdict [expr {$worst_slack >= 0}] "slew $corner" [format \
    "%s clock-pin slew: worst %.1f ps at %s over %d pins and edges (limit %.1f ps)" $corner $slew $name $checked $limit]
}

if {[llength $failures] > 0} {
  puts "FAIL clock targets $mode: [join $failures {, }]"
  exit 1
}
puts "PASS clock targets $mode"
