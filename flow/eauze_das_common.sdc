# Eauze-DAS constraints of both modes, sourced after the clocks and case analysis (ps, fF)

# After clock tree synthesis the flow sets ::clock_tree_built to 1 and sources the mode file again,
# which moves every port delay onto the propagated clock's mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical Liberty view only, so its own delays carry 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port delays, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# descriptor port, west edge
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_outside -max 613 $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max 613 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# window fill, north edge
set fill_inputs [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay {*}$core_outside -max 425 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 425 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# results, east edge
set result_outputs [get_ports {res_valid res_last res_data* res_tag*}]
set_input_delay {*}$core_outside -max 380 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 380 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# register port, south edge
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports, south edge
# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_cfg. Each scan port takes 30% of its
# chain's clock period outside the block, in shift and functional mode alike.
set core_scan_delay [expr {0.3 * [get_property [get_clocks clk_core] period]}]
set cfg_scan_delay [expr {0.3 * [get_property [get_clocks clk_cfg] period]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $cfg_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max $cfg_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# resets
set reset_ports [get_ports {rst_core_n rst_cfg_n}]

# Both reset ports are asynchronous and feed only the reset synchronizers (and, in test_mode, the
# bypass into their last flop). Their arrival is bounded to one clk_core period so that assertion
# reaches both synchronizer flops within a cycle, and they have no hold check.
set_max_delay -ignore_clock_latency 943 -from $reset_ports
set_false_path -hold -from $reset_ports

# settings and counter crossings
# clk_core and clk_cfg are asynchronous, and every path between them ends in u_cfg_cdc. Each such
# path is bounded to one clk_core period with no hold check, so that a held word has settled at
# the far side before its synchronized request or acknowledge can be seen there.
set first_stages [get_cells u_cfg_cdc.u_sync_*.first_stage*]
set held_set [get_cells {u_cfg_cdc.held_settings* u_cfg_cdc.held_clear}]
set held_set_loads [concat \
  [get_cells {u_cfg_cdc.core_settings* u_cfg_cdc.count*}] \
  [get_pins u_cfg_cdc.u_cg_count/ENA]]
set snapshot [get_cells {u_cfg_cdc.snapshot[*]}]
set snapshot_loads [get_cells {u_cfg_cdc.oow_count[*]}]

# Requests and acknowledges enter the other domain only through the D pin of a synchronizer's
# first stage. The scan input of that flop stays fully timed, because its chain is in one domain.
set first_stage_inputs [get_pins -of_objects $first_stages -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency 943 -to $first_stage_inputs
set_false_path -hold -to $first_stage_inputs

# The held set and clear flag (clk_cfg) load the current settings and clear the count (clk_core).
set_max_delay -ignore_clock_latency 943 -from $held_set -to $held_set_loads
set_false_path -hold -from $held_set -to $held_set_loads

# The count snapshot (clk_core) loads oow_count (clk_cfg).
set_max_delay -ignore_clock_latency 943 -from $snapshot -to $snapshot_loads
set_false_path -hold -from $snapshot -to $snapshot_loads
