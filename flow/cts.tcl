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

# clk_core sinks
# Taken off the net before the other trees are built, because the tree builder's clock net
# repair otherwise takes clk_core_buffered for one long wire and buffers it (35 buffers,
# 4,866 loads moved behind them, which left the band empty).
set core_sinks {}
set gates {}
foreach term [$core_net getITerms] {
  if {[$term isOutputSignal]} continue
  set inst [$term getInst]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lassign [$term getAvgXY] found x y
    lappend core_sinks [list $x $y $term]
  }
  $term disconnect
}

# trees of the other clocks
# Given its roots, the tree builder builds below a clock gate only where the gate's output
# is listed too. Left out, the receive FIFO entry gates each drove their 33 registers
# directly, with 531 ps of clock slew at the typical corner.
set other_roots {clk_rx_buffered hclk_buffered clk_tmg_buffered}
set other_nets $other_roots
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  set gated [$inst findITerm GCLK]
  if {$clock eq "NULL" || $gated eq "NULL" || [$clock getNet] eq "NULL" || [$gated getNet] eq "NULL"} continue
  if {[[$clock getNet] getName] in $other_roots} {
    lappend other_nets [[$gated getNet] getName]
  }
}
puts "trees of the other clocks: [llength $other_roots] roots and [expr {[llength $other_nets] - [llength $other_roots]}] gated nets"
# the builder splits the names at spaces, so they go as one string, escapes and all
clock_tree_synthesis -clk_nets [join $other_nets " "] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16

# clk_core tree
# The tree is built here by recursive bisection of the register sinks rather than by the
# tree builder, whose tree had seven buffer levels. The levels and their loads are derived
# in the specification (Clock trees). Buffers sit at the centre of the sinks that they
# drive, except the two spine drivers, which sit at the centre of the band and drive
# its halves.

proc centre_of {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# halves of a sink set, split across the longer side of its bounding box
proc halves {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# mid buffers of at most four leaves each under a net, for sinks off the bisected tree
proc hang {net items prefix} {
  global core_leaf_sinks core_leaf_span hung_mids hung_leaves
  set done {}
  set groups [list $items]
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] > $core_leaf_sinks || [span $group] > [dbu $core_leaf_span]} {
      lappend groups {*}[halves $group]
    } else {
      lappend done [list {*}[centre_of $group] $group]
    }
  }
  set mid_groups [list $done]
  while {[llength [lindex $mid_groups 0]] > 4} {
    set mid_groups [concat {*}[lmap group $mid_groups {halves $group}]]
  }
  foreach mid_group $mid_groups {
    set mid [clock_buffer ${prefix}_mid_[dict size $hung_mids] sky130_fd_sc_hd__clkbuf_16 $net {*}[centre_of $mid_group]]
    dict set hung_mids [$mid getName] $mid
    foreach leaf $mid_group {
      set leaf_net [clock_buffer ${prefix}_leaf_[dict size $hung_leaves] sky130_fd_sc_hd__clkbuf_16 $mid [lindex $leaf 0] [lindex $leaf 1]]
      dict set hung_leaves [$leaf_net getName] $leaf_net
      foreach item [lindex $leaf 2] {
        [lindex $item 2] connect $leaf_net
      }
    }
  }
}
set hung_mids {}
set hung_leaves {}

# a buffer level at each depth of core_levels, with the leaves deepest

proc build {items depth net} {
  global core_levels tree_nets tree_count core_band_centre
  if {[dict exists $core_levels $depth]} {
    set level [dict get $core_levels $depth]
    lassign [expr {$level eq "spine" ? $core_band_centre : [centre_of $items]}] x y
    if {$level eq "spine"} {
      set y [expr {$y - [dbu 20.0] * [llength [dict get $tree_nets spine]]}]
    }
    set net [clock_buffer clk_core_${level}_$tree_count sky130_fd_sc_hd__clkbuf_16 $net $x $y]
    dict lappend tree_nets $level [list $net $x $y]
    incr tree_count
    if {$level eq "leaf"} {
      foreach item $items {
        [lindex $item 2] connect $net
      }
      return
    }
  }
  foreach half [halves $items] {
    build $half [expr {$depth + 1}] $net
  }
}

# Registers outside the band between the macro rows, such as the bridge's core side at
# the north edge, would stretch the bisected clusters over 700 um, so they get trees of
# their own from the root, balanced to the others below.
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < ([$core yMin] + [$core yMax]) / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set band_sinks {}
set outer_sinks {}
foreach item $core_sinks {
  if {[lindex $item 1] >= $band_low && [lindex $item 1] <= $band_high} {
    lappend band_sinks $item
  } else {
    lappend outer_sinks $item
  }
}
set leaf_depth [expr {max(1, int(ceil(log([llength $band_sinks] / double($core_leaf_sinks)) / log(2))))}]
if {$leaf_depth < 7} {
  error "clk_core has [llength $band_sinks] register sinks in the band, too few for the levels of its tree"
}
set core_levels [dict create 1 spine [expr {$leaf_depth - 5}] tap [expr {$leaf_depth - 3}] mid $leaf_depth leaf]
set tree_nets [dict create spine {} tap {} mid {} leaf {}]
set tree_count 0
set core_band_centre [centre_of $band_sinks]
build $band_sinks 0 $core_net
puts "clk_core tree: [llength $band_sinks] registers in the band, leaves at depth $leaf_depth, [join [lmap level {spine tap mid leaf} {
  string cat [llength [dict get $tree_nets $level]] " $level"
}] {, }] buffers"

proc nearest {level x y} {
  set best ""
  foreach entry [dict get $::tree_nets $level] {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# outer registers, in groups on buffers of their own beside the spine drivers
set outer_groups [list $outer_sinks]
while {[llength [lindex $outer_groups 0]] > 4 * $core_leaf_sinks} {
  set outer_groups [concat {*}[lmap group $outer_groups {halves $group}]]
}
set outer_taps {}
lassign $core_band_centre centre_x centre_y
foreach group $outer_groups {
  if {[llength $group] == 0} continue
  set name clk_core_outer_tap_[llength $outer_taps]
  set net [clock_buffer $name sky130_fd_sc_hd__clkbuf_16 $core_net \
    $centre_x [expr {$centre_y - [dbu 20.0] * ([llength $outer_taps] + 2)}]]
  lappend outer_taps [$block findInst $name]
  hang $net $group clk_core_outer
}
puts "clk_core tree: [llength $outer_sinks] registers outside the band, [dict size $hung_mids] mid and [dict size $hung_leaves] leaf buffers"

# clock gates
# The 32 registers behind a sequencer word gate lie along the breakpoint table's edge,
# up to 900 um apart. A gate drives mid buffers of at most four leaves each, and the
# leaves hold at most core_leaf_sinks registers within core_leaf_span: a gate driving its
# registers directly gave 228 ps of clock slew at the typical corner against the 150 ps
# that sign-off allows, and one driving seven leaves took 1.1 ns. Each group of gates
# hangs on a buffer of its own beside the spine drivers, so that gate, mid and leaf
# stand in for the tap, mid and leaf levels of the other registers.
set gate_items [lmap gate $gates {list {*}[$gate getLocation] $gate}]
set gate_groups [list $gate_items]
while {[llength [lindex $gate_groups 0]] > $gates_per_tap} {
  set gate_groups [concat {*}[lmap group $gate_groups {halves $group}]]
}
lassign $core_band_centre centre_x centre_y
set index 0
foreach group $gate_groups {
  set net [clock_buffer clk_core_gate_tap_$index sky130_fd_sc_hd__clkbuf_16 $core_net \
    $centre_x [expr {$centre_y + [dbu 20.0] * ($index + 1)}]]
  foreach item $group {
    [[lindex $item 2] findITerm CLK] connect $net
  }
  incr index
}

foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated {}
  foreach term [$gated_net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend gated [list $x $y $term]
      $term disconnect
    }
  }
  hang $gated_net $gated clk_core_gated
}
puts "clock gates: [llength $gates] on [llength $gate_groups] tap buffers, [dict size $hung_mids] mid and [dict size $hung_leaves] leaf buffers below them"

# the trunk nets get wide, spaced wires
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net [concat $core_net [lmap entry [concat [dict get $tree_nets spine] [dict get $tree_nets tap]] {lindex $entry 0}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SRAM clock pins
# Each used SRAM clock pin gets two buffers on the nearest tap net, one beside the tap and
# one beside the pin, so that it stands level with the register leaves. With the first
# buffer beside the pin, the long wires loaded the tap nets and made their registers late. Hung on a leaf net
# itself, an SRAM pin had 0.27 to 0.33 ns of clock slew at the typical corner (sign-off
# allows 0.15). A clkbuf_4 as the first of the two drove its long wire with so much slew
# that the falling edge at the integrator table came 0.5 ns after the rising one, the
# latest of the tree, so both are clkbuf_16 and an early pin is balanced below.
set index 0
foreach term $sram_pins {
  set inst [$term getInst]
  lassign [$term getAvgXY] found x y
  set parent [nearest tap $x $y]
  set tap_buffer [[$parent getFirstOutput] getInst]
  lassign [$tap_buffer getLocation] tap_x tap_y
  set box [$inst getBBox]
  # beside the pin's edge, or beside the macro where that edge is flush with the core's
  set low_edge [expr {$y - [$box yMin] < [$box yMax] - $y}]
  set y [expr {$low_edge ? [$box yMin] - [dbu 8.0] : [$box yMax] + [dbu 3.0]}]
  if {$y < [$core yMin] || $y > [$core yMax] - [dbu 8.0]} {
    set y [expr {$low_edge ? [$box yMin] + [dbu 10.0] : [$box yMax] - [dbu 10.0]}]
    set x [expr {[$box xMin] - [dbu 10.0] >= [$core xMin] ? [$box xMin] - [dbu 10.0] : [$box xMax] + [dbu 3.0]}]
  }
  set mid [clock_buffer sram_clock_mid_$index sky130_fd_sc_hd__clkbuf_16 $parent [expr {$tap_x + [dbu 10.0]}] $tap_y]
  set net [clock_buffer sram_clock_$index sky130_fd_sc_hd__clkbuf_8 $mid $x $y]
  $term connect $net
  puts "[$inst getName]/[[$term getMTerm] getName] on sram_clock_$index, from [$parent getName]"
  incr index
}

# transmit sub-tree
# Its eight lane buffers hang on a mid-level buffer of their own beside the inverter, on
# the nearest tap net, so that they stand in for the leaf buffers that the other
# registers see. Hung on a register mid net, they doubled its load and made its registers
# the latest of the tree.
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

lassign [$inverter getLocation] inverter_x inverter_y
set trunk [clock_buffer tx_clock_mid sky130_fd_sc_hd__clkbuf_16 [nearest tap $inverter_x $inverter_y] [expr {$inverter_x - [dbu 30.0]}] $inverter_y]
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
    set lane_net($name) [clock_buffer $name sky130_fd_sc_hd__clkbuf_16 $trunk [expr {$x - [dbu 20.0]}] $y]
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

# balance of the SRAM pins, gated and outer registers, and receive capture flops
# The estimate shows SRAM clock pins, and the registers of compact clock gates and of the
# outer trees, up to 0.7 ns ahead of the middle register arrival. Each pin, gate or outer
# mid buffer whose registers' mean is more than balance_limit ahead gets a clkbuf_8 in
# front of it, one a round, and the tree is timed again after each round. A clkbuf_8 adds
# 0.15 to 0.35 ns here, depending on the wire that it takes over, so a count taken once
# from the first estimate left outer registers 0.36 ns early on the sixth layout.
set balance_limit 0.1

proc delay_input {inst pin master} {
  set term [$inst findITerm $pin]
  set input [$term getNet]
  $term disconnect
  lassign [$inst getLocation] x y
  set name [$inst getName]_balance
  while {[[ord::get_db_block] findInst $name] ne "NULL"} {
    append name _
  }
  set net [clock_buffer $name $master $input [expr {$x + [dbu 8.0]}] $y]
  $term connect $net
}

proc pin_name {term} {
  return "[string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc registers_below {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [$inst findITerm X]
    if {[string match *clkbuf* [[$inst getMaster] getName]] && $output ne "NULL"} {
      lappend pins {*}[registers_below [$output getNet]]
    } else {
      lappend pins [pin_name $term]
    }
  }
  return $pins
}

# clk_core items: name, cell and pin in front of which a buffer goes, registers measured
set core_items {}
foreach term $sram_pins {
  set buffer [[[$term getNet] getFirstOutput] getInst]
  lappend core_items [list [pin_name $term] $buffer A [list [pin_name $term]]]
}
foreach mid [dict values $hung_mids] {
  set buffer [[$mid getFirstOutput] getInst]
  if {![string match clk_core_outer_* [$buffer getName]]} continue
  lappend core_items [list [$buffer getName] $buffer A [registers_below $mid]]
}
foreach gate $gates {
  lappend core_items [list [string map {\\ ""} [$gate getName]] $gate CLK [registers_below [[$gate findITerm GCLK] getNet]] $gate_route_offset]
}

# Receive capture flops: sign-off holds the clock of every register on a port path within
# 0.5 ns of the mean over all clk_rx registers, and the FIFO entries behind their clock
# gates make up most of that mean, 0.3 to 0.55 ns after the capture flops on the sixth
# layout. The capture flops of each leaf and clock edge get a buffer of their own below
# the leaf, and more in front of it while they are early.
proc capture_flops {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[capture_flops [$output getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

set capture_groups {}
foreach port [get_ports {rx_iq* rx_mark*}] {
  foreach inst [capture_flops [[$block findBTerm [get_full_name $port]] getNet]] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$inst findITerm CLK_N]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      error "[$inst getName]: a receive capture flop without a clock pin"
    }
    dict lappend capture_groups "[[$clock getNet] getName] [[$clock getMTerm] getName]" $clock
  }
}
puts "receive capture flops: [llength [concat {*}[dict values $capture_groups]]] in [dict size $capture_groups] groups of leaf and edge"
set capture_drivers {}

proc mean_of {times} {
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set balanced 0
for {set round 1} {$round <= 5} {incr round} {
  set latency [sink_latencies]
  set arrivals [dict get $latency clk_core ss]
  set register_times [lsort -real [dict values [dict filter $arrivals script {pin time} {expr {![string match *u_sram/* $pin]}}]]]
  set middle_time [lindex $register_times [expr {[llength $register_times] / 2}]]
  set rx_arrivals [dict get $latency clk_rx ss]
  set rx_mean [mean_of [dict values [dict filter $rx_arrivals script {pin time} {expr {![string match *u_sram/* $pin]}}]]]
  set added 0
  foreach item $core_items {
    lassign $item name inst pin pins offset
    if {$offset eq ""} {
      set offset 0.0
    }
    set lead [expr {($middle_time - [mean_of [lmap register $pins {dict get $arrivals $register}]]) * 1e9 - $offset}]
    if {$lead <= $balance_limit} continue
    delay_input $inst $pin sky130_fd_sc_hd__clkbuf_8
    puts [format "round %d: %s %+.3f ns from the middle register, balanced" $round $name [expr {-$lead}]]
    incr added
  }
  set index 0
  dict for {key clocks} $capture_groups {
    set lead [expr {($rx_mean - [mean_of [lmap term $clocks {dict get $rx_arrivals [pin_name $term]}]]) * 1e9}]
    if {$lead <= $balance_limit} continue
    if {[dict exists $capture_drivers $key]} {
      delay_input [dict get $capture_drivers $key] A sky130_fd_sc_hd__clkbuf_8
    } else {
      set locations [lmap term $clocks {lrange [$term getAvgXY] 1 2}]
      set name rx_capture_clock_[dict size $capture_drivers]
      set net [clock_buffer $name sky130_fd_sc_hd__clkbuf_8 [[lindex $clocks 0] getNet] {*}[centre_of $locations]]
      foreach term $clocks {
        $term disconnect
        $term connect $net
      }
      dict set capture_drivers $key [$block findInst $name]
    }
    puts [format "round %d: receive capture flops on %s %+.3f ns from the clk_rx mean, balanced" $round $key [expr {-$lead}]]
    incr added
  }
  if {$added == 0} break
  incr balanced $added
  estimate_parasitics -placement
}
puts "balance: $balanced buffers in [expr {$round - 1}] rounds"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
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
# gated sub-trees: registers, span, leaves and the worst clock slew at a register
puts $stream ""
puts $stream "clock gate                                             registers  span (um)  leaves  worst clock slew (ns)"
foreach gate $gates {
  set pins {}
  set leaves 0
  foreach mid_term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$mid_term isInputSignal]} continue
    foreach leaf_term [[[[$mid_term getInst] findITerm X] getNet] getITerms] {
      if {![$leaf_term isInputSignal]} continue
      incr leaves
      foreach register_term [[[[$leaf_term getInst] findITerm X] getNet] getITerms] {
        if {[$register_term isInputSignal]} {
          lappend pins $register_term
        }
      }
    }
  }
  set locations [lmap term $pins {lrange [$term getAvgXY] 1 2}]
  set slews [lmap term $pins {get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max}]
  puts $stream [format "%-54s %9d  %9.1f  %6d  %21.3f" [string map {\\ ""} [$gate getName]] [llength $pins] \
    [um [span $locations]] $leaves [tcl::mathfunc::max {*}$slews]]
}
close $stream

write_db $build/10_cts.odb
