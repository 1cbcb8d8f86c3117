# Standard-cell power at idle and at partial load against the full load

set limits {idle 0.15 sparse 0.45}
set full_load workload
set activity_dir $::env(ACTIVITY_DIR)

# The power analysis exits quietly when its database is missing, so look first.
if {![file isfile $::env(POWER_DB)]} {
  puts "FAIL power targets: $::env(POWER_DB) does not exist"
  exit 1
}
foreach run [concat $full_load [dict keys $limits]] {
  if {![file isfile $activity_dir/$run.saif]} {
    puts "FAIL power targets: no activity $activity_dir/$run.saif"
    exit 1
  }
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# typical corner
suppress_message STA 1212
define_corners tt
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner tt $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47E-01

# A clock port that drives only buffers and inverters feeds a built tree, so the clocks are propagated.
set clock_loads [[[$block findBTerm clk_core] getNet] getITerms]
set ::clock_tree_built [expr {[llength $clock_loads] > 0}]
foreach iterm $clock_loads {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}
read_sdc $::env(SDC_FUNC)

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# A routed database is judged on its own stage's extracted wires, from the SPEF that the stage wrote
# (POWER_SPEF). The extractor run here would fill the database and leave the timer without wires:
# on a routed probe, every driver stayed unannotated and the power was that of the pins alone.
if {$routed} {
  if {![info exists ::env(POWER_SPEF)] || ![file isfile $::env(POWER_SPEF)]} {
    puts "FAIL power targets: $::env(POWER_DB) is routed and no SPEF of its wires is given (POWER_SPEF)"
    exit 1
  }
  read_spef -corner tt $::env(POWER_SPEF)
  set parasitics "parasitics from $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
puts "database $::env(POWER_DB), [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks, $parasitics"

# supply and temperature of the typical corner
set handle [open [lindex $::env(TYPICAL_LIBS) 0]]
set header [read $handle 5000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> volts] \
  || ![regexp {nom_temperature\s*:\s*([0-9.]+)} $header -> celsius]} {
  puts "FAIL power targets: no nominal voltage or temperature in [lindex $::env(TYPICAL_LIBS) 0]"
  exit 1
}
puts "corner tt (typical), [format %.2f $volts] V, $celsius C, standard cells and SRAM from their TT Liberty"

# Every port and cell output is traced in simulation. Loads take their driver's activity.
set traced_pins {}
foreach port [get_ports *] {
  lappend traced_pins [sta::get_port_pin $port]
}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  lappend traced_pins $pin
}
set outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr outputs
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
}

# Every driven net but a few tie and constant nets must carry its wires. An output that drives no
# load (a spare cell's) has no wire to annotate and draws no switching power, so it is left out.
if {$routed} {
  tee -quiet -variable annotation_report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers} \
    $annotation_report -> listed names]} {
    puts "FAIL power targets: no list of unannotated drivers in report_parasitic_annotation"
    exit 1
  }
  set names [regexp -all -inline {\S+} $names]
  if {[llength $names] != $listed} {
    puts "FAIL power targets: report_parasitic_annotation counts $listed unannotated drivers and lists [llength $names]"
    exit 1
  }
  set unannotated 0
  set unloaded 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      set pins_on_net [expr {[llength $net] == 0 ? 0 \
        : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    } elseif {$bterm ne "NULL"} {
      set net [$bterm getNet]
      set pins_on_net [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
    } else {
      puts "FAIL power targets: unannotated driver $name is neither one port nor one cell pin"
      exit 1
    }
    if {$pins_on_net < 2} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
  puts [format "wires: %d of %d ports and cell outputs without parasitics, and %d more that drive no load" \
    $unannotated $outputs $unloaded]
  if {$unannotated > 0.005 * $outputs} {
    puts "FAIL power targets: $unannotated drivers without parasitics (at most 0.5 % of ports and cell outputs)"
    exit 1
  }
}

# power of each load
# design_power gives internal, switching, leakage and total for the design, then for the sequential,
# combinational, clock, macro and pad groups. Standard-cell power is the design's less macros and pads.
set scene [sta::find_scene tt]
foreach run [concat $full_load [dict keys $limits]] {
  set file $activity_dir/$run.saif

  # Activity read from one file stays on its pins when the next is read, so clear it first.
  foreach pin $traced_pins {
    sta::unset_power_pin_activity $pin
  }
  tee -variable annotation [list read_saif -scope eauze_das $file]
  if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
    set annotated 0
  }
  set share [expr {100.0 * $annotated / $outputs}]
  set handle [open $file]
  set found [regexp {\(DURATION (\d+)\)} [read $handle 1000] -> duration_ps]
  close $handle
  if {!$found} {
    puts "FAIL power targets: $file gives no duration"
    exit 1
  }
  puts [format "%-8s activity %s over %.1f ns, %d of %d ports and cell outputs annotated (%.1f %%)" \
    $run $file [expr {$duration_ps / 1e3}] $annotated $outputs $share]
  if {$annotated < 0.95 * $outputs} {
    puts "FAIL power targets: $file annotates [format %.1f $share] % of ports and cell outputs (at least 95 %)"
    exit 1
  }

  set groups [sta::design_power $scene]
  set milliwatts {}
  foreach value $groups {
    lappend milliwatts [expr {$value * 1e3}]
  }
  lassign $milliwatts total_internal total_switching total_leakage total \
    - - - sequential - - - combinational - - - clock \
    macro_internal macro_switching macro_leakage macro pad_internal pad_switching pad_leakage pad
  set internal [expr {$total_internal - $macro_internal - $pad_internal}]
  set switching [expr {$total_switching - $macro_switching - $pad_switching}]
  set leakage [expr {$total_leakage - $macro_leakage - $pad_leakage}]
  set power($run) [expr {$total - $macro - $pad}]
  puts [format "%-8s standard-cell power %7.3f mW: internal %.3f, switching %.3f, leakage %.3f mW" \
    $run $power($run) $internal $switching $leakage]
  puts [format "%-8s standard-cell power by group: sequential %.3f, combinational %.3f, clock %.3f mW" \
    $run $sequential $combinational $clock]

  # The SRAM Liberty has a typical view only.
  puts [format "%-8s SRAM power %7.3f mW (estimate): internal %.3f, switching %.3f, leakage %.3f mW" \
    $run $macro $macro_internal $macro_switching $macro_leakage]
}

if {$power($full_load) <= 0} {
  puts "FAIL power targets: no standard-cell power at full load"
  exit 1
}
set failures {}
foreach {run limit} $limits {
  set ratio [expr {$power($run) / $power($full_load)}]
  set passed [expr {$ratio <= $limit}]
  puts [format "%s / %s: %.1f %% (limit at most %.0f %%)  %s" $run $full_load [expr {100 * $ratio}] \
    [expr {100 * $limit}] [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    lappend failures $run
  }
}
if {[llength $failures] > 0} {
  puts "FAIL power targets: [join $failures {, }]"
  exit 1
}
puts "PASS power targets"
