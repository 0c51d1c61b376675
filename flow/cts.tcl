source [file dirname [info script]]/setup.tcl
source $flow/summary.tcl

open_stage $::env(CTS_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]

# clock inputs
# The modelled port driver cannot carry the wire to the tree root, so every clock
# input gets a buffer of its own beside its pin.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk_core clk_rx hclk clk_tmg} {
  set term [$block findBTerm $port]
  set port_net [$term getNet]
  set buffer [odb::dbInst_create $block $master ${port}_input]
  set net [odb::dbNet_create $block ${port}_buffered]
  $net setSigType CLOCK
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - [dbu 10.0], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [dbu 10.0], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
# clock gates
# Each gate drives its own sub-tree of 32 to 34 flops. The smallest gate took 0.48 ns with
# 0.30 ns of slew into that sub-tree at ss, and the tree builder padded the ungated
# registers to match, so the gates are taken four times as strong.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates: $gates taken as sky130_fd_sc_hd__sdlclkp_4"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set core_net [$block findNet clk_core_buffered]

# transmit sinks
# The transmit output flops and the clk_tx inverter stay off the tree and are hung
# below one branch point afterwards, with one buffer for each lane.
proc port_flop {port} {
  set buffer [[lindex [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] 0] getInst]
  foreach term [[[$buffer findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "no flop drives the buffer of [get_full_name $port]"
}

set inverter [sta::sta_to_db_inst [get_cells u_clk_tx_inv.u_cell]]
foreach port [get_ports {tx_amp* tx_phase* tx_valid*}] {
  if {![regexp {^tx_(amp|phase|valid)\[(\d+)\]$} [get_full_name $port] -> kind bit]} {
    error "[get_full_name $port] is not a transmit bit"
  }
  set inst [port_flop $port]
  lappend lane_flops([expr {$kind eq "valid" ? $bit : $bit / 16}]) $inst
  [$inst findITerm CLK] disconnect
}
foreach group {0 1 2 3} {
  if {[llength $lane_flops($group)] != 33} {
    error "transmit lane $group has [llength $lane_flops($group)] output flops, not 33"
  }
}
[$inverter findITerm A] disconnect

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, ahead of the
# registers, so their clock pins are taken off the net and put on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set term [$inst findITerm $name]
    # the breakpoint tables' unused port 1 has its clock tied low
    if {$name eq "clk1" && [string match *bp_ram* [$inst getName]]} continue
    if {[$term getNet] ne $core_net} {
      error "[$inst getName]/$name is not on clk_core"
    }
    $term disconnect
    lappend sram_pins $term
  }
}

# trees
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16

# The tree builder splits the register sinks from the clock gates with a buffer of
# its own, which drives only the register tree's root and adds 0.41 ns at ss. The
# register root is put on the clock gates' net instead.
set split [$block findInst clkbuf_regs_0_clk_core]
if {$split eq "NULL"} {
  error "no clkbuf_regs_0_clk_core: the tree builder named its split buffer otherwise"
}
set split_in [[$split findITerm A] getNet]
foreach term [[[$split findITerm X] getNet] getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    $term connect $split_in
  }
}
odb::dbInst_destroy $split

# each SRAM clock pin gets a leaf buffer of its own beside it, on the parent net of the
# nearest ungated register leaf, so that it stands level with that leaf. Hung on the leaf
# net itself, the SRAM pins had 0.27 to 0.33 ns of clock slew at the typical corner
# (sign-off allows 0.15) and took the flops of their leaves over the limit too.
proc on_trunk {net} {
  while {$net ne "NULL" && [$net getName] ne "clk_core_buffered"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

proc nearest_leaf {term} {
  lassign [$term getAvgXY] found x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} continue
    if {![string match clknet_* [$net getName]] || ![on_trunk $net]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

set sram_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set index 0
foreach term $sram_pins {
  set leaf [nearest_leaf $term]
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set inst [$term getInst]
  set name sram_clock_$index
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $term connect $net
  lassign [$term getAvgXY] found x y
  set box [$inst getBBox]
  # beside the pin's edge, or beside the macro where that edge is flush with the core's
  set low_edge [expr {$y - [$box yMin] < [$box yMax] - $y}]
  set y [expr {$low_edge ? [$box yMin] - [dbu 8.0] : [$box yMax] + [dbu 3.0]}]
  if {$y < [$core yMin] || $y > [$core yMax] - [dbu 8.0]} {
    set y [expr {$low_edge ? [$box yMin] + [dbu 10.0] : [$box yMax] - [dbu 10.0]}]
    set x [expr {[$box xMin] - [dbu 10.0] >= [$core xMin] ? [$box xMin] - [dbu 10.0] : [$box xMax] + [dbu 3.0]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]/[[$term getMTerm] getName] on $name, from [$parent getName]"
  incr index
}

# transmit sub-tree
# Its four lane buffers hang on one trunk net next to the inverter, one level above the
# leaves, so that they stand in for the leaf buffer that the other registers see. A
# root buffer of its own would put the branch point about 0.9 ns above the flops at ss.
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc add_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

lassign [$inverter getLocation] inverter_x inverter_y
set best ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core_buffered_regs [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $inverter_x) + abs($y - $inverter_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst]
  }
}
if {$best eq ""} {
  error "no leaf buffer of the clk_core tree found"
}
set trunk [[[lindex $best 1] findITerm A] getNet]
# Each lane's 33 flops are split by height between two buffers: one buffer for all of
# them gave 179 ps of clock slew at typical, over the 150 ps that sign-off allows.
proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}
set inverter_half ""
foreach group {0 1 2 3} {
  set sorted [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $lane_flops($group)]
  set middle [expr {[llength $sorted] / 2}]
  foreach half {0 1} flops [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    lassign [centre $flops] x y
    set name tx_lane_clock_${group}_$half
    set lane_net($name) [add_buffer $name $trunk [expr {$x - [dbu 20.0]}] $y]
    foreach inst $flops {
      [$inst findITerm CLK] connect $lane_net($name)
    }
    if {$inverter_half eq "" || abs($y - $inverter_y) < $inverter_distance} {
      set inverter_half $name
      set inverter_distance [expr {abs($y - $inverter_y)}]
    }
  }
}
[$inverter findITerm A] connect $lane_net($inverter_half)
puts "transmit sub-tree on [$trunk getName], inverter on $inverter_half"
detailed_placement

# receive data delays
# The capture flops see clk_rx through its tree, so the data window at their D pins
# has its centre 1.3 to 1.6 ns before the clock at ss (0.6 to 0.7 ns at ff), and hold
# repair would only add what hold needs. A chain of delay cells behind each read input's
# port buffer (rx_delay_cells in config.tcl) moves the centre to the clock at both corners.
set delayed 0
foreach port [get_ports {rx_iq* rx_mark*}] {
  set term [$block findBTerm [get_full_name $port]]
  set port_loads [[$term getNet] getITerms]
  if {[llength $port_loads] == 0} continue
  if {[llength $port_loads] != 1} {
    error "[$term getName] drives [llength $port_loads] pins, not its port buffer alone"
  }
  set buffer [[lindex $port_loads 0] getInst]
  set net [[$buffer findITerm X] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} continue
  foreach load $loads {
    $load disconnect
  }
  set base [string map {[ _ ] ""} [$term getName]]_delay
  set stage 0
  foreach cell $rx_delay_cells {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${base}_$stage]
    set delayed_net [odb::dbNet_create $block ${base}_${stage}_out]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed_net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set_dont_touch [get_cells [$delay getName]]
    set net $delayed_net
    incr stage
  }
  foreach load $loads {
    $load connect $net
  }
  incr delayed
}
puts "receive data delayed on $delayed inputs by $rx_delay_cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# repair with port budgets taken from the built tree
set clock_tree_built 1
constrain $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

file mkdir $build/reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
summarize 10_cts $build/reports/10_cts.txt

# transmit sub-tree figures
proc arrival {name corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner] * 1e9}]
}

set latency [sink_latencies]
set stream [open $build/reports/10_cts.txt a]
puts $stream "transmit lane  corner  branch (ns)  flops min / max (ns)  spread (ns)  worst to inverter (ns)"
foreach corner {ss ff} {
  set branch [arrival tx_lane_clock_0_0/A $corner]
  set inverter_time [arrival u_clk_tx_inv.u_cell/A $corner]
  foreach group {0 1 2 3} {
    set times [lmap inst $lane_flops($group) {
      expr {[dict get $latency clk_core $corner [string map {\\ ""} [$inst getName]]/CLK] * 1e9}
    }]
    lassign [spread $times] low high width
    set offset [expr {max(abs($high - $inverter_time), abs($low - $inverter_time))}]
    puts $stream [format "%-14d %-7s %11.3f  %7.3f / %7.3f  %11.3f  %11.3f" $group $corner \
      [expr {$high - $branch}] $low $high $width $offset]
  }
}
close $stream

write_db $build/10_cts.odb
