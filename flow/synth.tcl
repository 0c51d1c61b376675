yosys -import

set flow [file dirname [info script]]
source $flow/config.tcl
set build $::env(BUILD)
set views $build/views
array set design [exec python3 $flow/design.py $::env(DESIGN_JSON)]
set top $design(top)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$synth_corner.lib

# cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib [glob $views/*.lib] {
  read_liberty -lib $lib
}

# design sources
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach dir $design(inc) {
  lappend slang_args -I $dir
}
foreach define $design(defines) {
  lappend slang_args -D $define
}
if {[info exists ::env(CAV_ENGINES)] && $::env(CAV_ENGINES) ne ""} {
  lappend slang_args -G CAV_ENGINES=$::env(CAV_ENGINES)
}
read_slang {*}$slang_args {*}$design(files)
setattr -unset init
hierarchy -check -top $top

# kept copies
# registers that drive a kept wire are kept too, so that copies made on purpose survive opt_merge
yosys proc
select -set kept_registers w:* a:keep %i {%ci1:+[Q]} c:* %i
setattr -set keep 1 @kept_registers

# register names
# Each register's own wire is kept through synthesis, so that it and not an alias
# from a port of the flattened instances names the flops.
select -set register_wires {t:$*dff*} {%co1:+[Q]} w:* %i a:keep %d
setattr -set keep 1 @register_wires
select -clear

# coarse and fine synthesis
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*SR*
setattr -unset keep @register_wires
opt -purge
splitnets

# flip-flops
# falling-edge flops without a reset become dfrtn with the reset tied off, because
# the library has no plain falling-edge flop and dfflibmap would invert their clock
techmap -map $flow/negedge_map.v t:\$_DFF_N_
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# logic mapped for the clock at the slow corner
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $stream "set_load 5"
close $stream
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# reports and netlist
tee -o $build/synth_check.txt check
set stat_args [list -liberty $cell_lib]
foreach lib [glob $views/*.lib] {
  lappend stat_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
