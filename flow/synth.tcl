# Eauze-DAS synthesis, flat, onto the ASAP7 slow corner
yosys -import

set flow_dir [file dirname [info script]]
set top eauze_das
set vt $::env(SYNTH_VT)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

# libraries
set liberty_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend liberty_args -liberty $lib
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources
# The clock gate wrapper is read as a black box and then mapped onto the kit ICG under the
# wrapper's own instance name. Its latch model is for simulation only.
read_slang -D SYNTHESIS --top $top -G LANES=$::env(LANES) --ignore-assertions \
  --blackboxed-module das_clock_gate {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top
techmap -map $flow_dir/clock_gate_map.v
hierarchy -check -top $top

# kept register copies
# The RTL copies some registers so that each copy drives few loads, and marks the copies' wires
# with keep. The mark is moved onto the flops, because opt_merge would otherwise join them again.
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} {t:$*dff*} %i

# coarse and fine generic synthesis
# ABC is left out here, so that the one mapping run below sees every adder and multiplier as
# plain logic and restructures it for delay. SYNTH_ARITH adds options such as -booth.
synth -flatten -top $top -noabc -run :fine {*}$::env(SYNTH_ARITH)
synth -top $top -noabc -run fine:check {*}$::env(SYNTH_ARITH)
chformal -remove
delete t:\$print

# The clock gates are the only latches, and they are kit cells by now.
select -assert-none t:\$_DLATCH*

# register names
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

# flip-flops
# Only DFFHQNx1 has a scan twin among the plain flops (SDFHx1), and the reset synchronizers need the one
# flop with an asynchronous reset, so every other sequential cell is barred here.
set flop_dont_use {
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*
}
set flop_args {}
foreach cell $flop_dont_use {
  lappend flop_args -dont_use $cell
}
dfflibmap {*}$liberty_args {*}$flop_args
opt -purge
setundef -zero

# combinational mapping
set logic_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE* fakeram*
}
set logic_args {}
foreach cell $logic_dont_use {
  lappend logic_args -dont_use $cell
}
set constraints [file join $reports abc.constr]
set fh [open $constraints w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $fh "set_load 3.898"
close $fh
abc -script $::env(SYNTH_ABC_SCRIPT) -constr $constraints {*}$liberty_args {*}$logic_args

# netlist cleanup
# Ports stay buses, as in the RTL, so that the netlist's ports carry the RTL's names.
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
opt_clean -purge

# reports
tee -o $reports/check.txt check
tee -o $reports/stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
