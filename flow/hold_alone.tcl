# Hold at the fast corner judged as sign-off judges it, one corner and one mode in a session, on
# the ECO stage's database and extraction. The flow's stages load the slow and fast corners
# together, and there the derivative's ECO stage read +5.5 ps of hold at FF on desc_valid to
# u_intake.desc_ready_reg/D, where sign-off, with the fast corner alone, read -2.1 ps (run
# lanes8-signoff-1). scripts/hold_alone.py runs this file once for each role:
#   ROLE = judge  endpoints with less than HOLD_MARGIN ps of hold at CORNER in MODE, with the cells
#                 of each one's data path that have a slower flavour and the endpoint's hold slack
#                 with each of them changed alone (TSV to RESULT)
#   ROLE = room   setup slack at CORNER in MODE at the output pin of each cell in CANDIDATES, as it
#                 is and with the cell changed alone
# The changes are made by flow/eco_flavour.tcl, as the ECO stage's are. A flavour change keeps the
# cell's layout, pins and footprint, so no wire moves.
#
# The kit's scan flops carry their D-pin arcs under a condition on SE, so with scan_en held at 1 the
# shift mode here times no path into a D pin, where sign-off times them in both modes. Such paths
# are the functional mode's, and are judged there.

set role $::env(ROLE)

# one corner's libraries, then the database, its extraction and one mode's constraints
suppress_message STA 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set result [open $::env(RESULT) w]

# slower flavour of a cell: SLVT to LVT, LVT to RVT, as the ECO stage's flavour changes
proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    return ""
  }
  set next $stem[dict get {SL L L R} $flavour]
  if {[llength [get_lib_cells -quiet $next]] == 0} {
    return ""
  }
  return $next
}

# a pin's slack with one cell changed to another master, the cell then changed back
proc trial_slack {cell master pin property} {
  set before [get_property $cell ref_name]
  replace_cell $cell [get_lib_cells $master]
  set slack [get_property $pin $property]
  replace_cell $cell [get_lib_cells $before]
  return [format %.2f $slack]
}

switch $role {
  judge {
    # -slack_max and pin properties are in the libraries' unit (ps); a path end's slack is in seconds
    set count 0
    set found {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 100000 \
                        -endpoint_path_count 1] {
      incr count
      set endpoint_pin [$path_end pin]
      set endpoint [get_full_name $endpoint_pin]
      set slack [format %.2f [expr {[$path_end slack] * 1e12}]]
      puts $result [join [list endpoint $endpoint $slack] "\t"]
      # the path's pins run from the endpoint back to its start; a register or port ends the data part
      foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [get_property $pin is_register_clock]} {
          break
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set next [slower_flavour [get_property $cell ref_name]]
        if {$next ne ""} {
          lappend found [list $endpoint_pin $endpoint $cell $next $name]
        }
      }
    }

    # Each trial changes the timing graph, so it waits until every path has been read.
    foreach entry $found {
      lassign $entry endpoint_pin endpoint cell next name
      set db_name [[sta::sta_to_db_inst $cell] getName]
      set master [get_property $cell ref_name]
      set trial [trial_slack $cell $next $endpoint_pin slack_min]
      puts $result [join [list cell $endpoint $db_name $master $next $name $trial] "\t"]
    }
    puts $result [join [list worst [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]] "\t"]
    puts "hold alone: $count endpoints under $::env(HOLD_MARGIN) ps at $::env(CORNER) in $::env(MODE)"
  }
  room {
    set candidates [open $::env(CANDIDATES)]
    foreach line [split [read $candidates] "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      lassign [split $line "\t"] kind pin_name next
      set pin [get_pins $pin_name]
      set slack [get_property $pin slack_max]
      set trial [trial_slack [get_cells -of_objects $pin] $next $pin slack_max]
      puts $result [join [list room $pin_name [format %.2f $slack] $trial] "\t"]
    }
    close $candidates
    puts "hold alone: setup room at $::env(CORNER) in $::env(MODE) read"
  }
  default {
    error "ROLE must be judge or room, not '$role'"
  }
}
close $result
