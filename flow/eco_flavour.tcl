# Second session of the ECO: the flavour changes that flow/eco.tcl chose on the new wires, then
# fillers. The rerouted database was written before its extraction, which drops the router's
# patches, so the changes are made here on that database rather than in the ECO's own session.

source [file join [file dirname [info script]] routed_stage.tcl]
# This session times nothing, so the constraints go in at once.
read_constraints

set changes 0
set swap_file [open $::env(FLAVOUR_CHANGES)]
foreach line [split [read $swap_file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "flavour change '$line': no such instance or master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "flavour change '$line': [$old getName] and $master_name differ in size"
  }
  $inst swapMaster $master
  incr changes
}
close $swap_file
puts "eco: $changes flavour changes made"

# Fillers of every flavour, so that each cell's implant finds its own beside it, as in the routing
# stage. Plain fillers only, since decap cells carry M1 shapes near the routed wires.
remove_fillers
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
write_db $out_dir/$design.odb
