# Hand-off views of the final database, one kind in each session
#   VIEW = sdc      the constraints of MODE as the tool reads them on the built tree, with every
#                   mean-arrival reference resolved, for both corners of the flow
#   VIEW = lef      the abstract of the block
#   VIEW = liberty  the timing model at CORNER (ss, tt or ff), with only that corner's libraries
#                   loaded, because with several loaded the fast model took the slow clock-to-output

read_db $::env(INPUT_DB)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set view $::env(VIEW)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
  sdc {
    source [file join [file dirname [info script]] platform.tcl]
    read_spef -corner ss $::env(SPEF)
    read_spef -corner ff $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    write_sdc -no_timestamp $out_dir/${design}_$::env(MODE).sdc
  }
  liberty {
    set corner $::env(CORNER)
    define_corners $corner
    suppress_message STA 1212
    foreach lib $::env(CORNER_LIBS) {
      read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $::env(SPEF)
    # The functional constraints as resolved on this layout, less the port drivers: the model
    # would otherwise count the driving cell into every arc of the clock port.
    set constraints [open $::env(FUNC_SDC)]
    set kept [open $out_dir/${design}_$corner.model.sdc w]
    foreach line [split [read $constraints] "\n"] {
      if {![string match "set_driving_cell*" $line]} {
        puts $kept $line
      }
    }
    close $constraints
    close $kept
    read_sdc $out_dir/${design}_$corner.model.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
  }
  default {
    error "VIEW must be sdc, lef or liberty, not '$view'"
  }
}
