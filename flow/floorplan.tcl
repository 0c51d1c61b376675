source [file dirname [info script]]/setup.tcl

open_stage 2_scan.odb

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite unithd]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# macros by master and name
set breakpoint_master sky130_sram_2kbyte_1rw1r_32x512_8
set slot_master sky130_sram_1kbyte_1rw1r_32x256_8
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $breakpoint_master && [regexp {bp_ram_(\d+)} $name -> group]} {
    set breakpoint($group) $inst
  } elseif {$master eq $slot_master && [regexp {(window|offset|integrator)_ram} $name -> table]} {
    set slot($table) $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[array size breakpoint] != 4 || [array size slot] != 3 || [llength $macros] != 7} {
  error "expected four breakpoint and three slot tables, found [lmap inst $macros {$inst getName}]"
}
set breakpoint_width [[$breakpoint(0) getMaster] getWidth]
set breakpoint_height [[$breakpoint(0) getMaster] getHeight]
set slot_width [[$slot(window) getMaster] getWidth]
set slot_height [[$slot(window) getMaster] getHeight]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $layout_growth + $macro_area) / $target_utilization}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2 by the rule" $cell_area $macro_area $core_area]
# The outline was fixed at RTL freeze from the routed area (specification, RTL freeze),
# so the core keeps that size whatever the rule now gives.
set core_width 2825.78
set core_height 1708.16

# Rows sit on the die's row grid, and SRAM top edges on their own grid, so the
# bottom and top rows are chosen where the two come closest. The sliver left is
# shorter than a row, so no cell fits beside a flush macro.
set grid_pitch [dbu $macro_grid_pitch]
set grid_offset [dbu $macro_grid_offset]

proc grid_up {y} {
  return [expr {(($y - $::grid_offset + $::grid_pitch - 1) / $::grid_pitch) * $::grid_pitch + $::grid_offset}]
}

proc grid_down {y} {
  return [expr {(($y - $::grid_offset) / $::grid_pitch) * $::grid_pitch + $::grid_offset}]
}

set first_row [expr {([dbu $core_margin] + $row_height - 1) / $row_height}]
set best {}
for {set row $first_row} {$row < $first_row + 8} {incr row} {
  set y [expr {$row * $row_height}]
  set gap [expr {[grid_up [expr {$y + $breakpoint_height}]] - $breakpoint_height - $y}]
  if {$best eq "" || $gap < [lindex $best 1]} {
    set best [list $y $gap]
  }
}
set core_y0 [lindex $best 0]

set last_row [expr {($core_y0 + [dbu $core_height] + $row_height - 1) / $row_height}]
set best {}
for {set row $last_row} {$row < $last_row + 8} {incr row} {
  set y [expr {$row * $row_height}]
  set gap [expr {$y - [grid_down $y]}]
  if {$best eq "" || $gap < [lindex $best 1]} {
    set best [list $y $gap]
  }
}
set core_y1 [lindex $best 0]

set core_x0 [expr {(([dbu $core_margin] + $site_width - 1) / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + round([dbu $core_width] / double($site_width)) * $site_width}]
set die_x1 [expr {$core_x1 + [dbu $core_margin]}]
set die_y1 [expr {$core_y1 + [dbu $core_margin]}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set channel [dbu $macro_channel]
set west_needs [expr {$channel + 2 * $slot_width + $channel}]
set east_needs [expr {2 * $breakpoint_width + $channel}]
if {$west_needs + $channel + $east_needs > $core_x1 - $core_x0} {
  error "core of [um [expr {$core_x1 - $core_x0}]] um is too narrow for the macro rows"
}

# macros
proc place_macro_at {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# north-facing read pins
# The global router's cells are 6.9 um square from the die origin, and it takes a macro's
# top cell row as blocked upward over the macro's whole width, with one track and one
# more for each pin in a column. Where the top edge lay 0.8 um into a cell, as it did for
# port 1 of the south SRAMs and port 0 of breakpoint tables 2 and 3, the rest of that cell
# was a free routing channel along the halo, and other nets took the few tracks up out of
# it: on the tenth layout the first global route took three read-data nets 131 to 310 um
# around for pins 10 to 18 um from their flops (the gate-window SRAM's port 0, 3.4 um into
# a cell, among them). An SRAM edge with used pins on the north therefore ends
# macro_north_pin_gap below a cell boundary: the pins' cell is the macro's own top cell,
# no net runs along it, and the cell above is whole. A copy of the tenth layout's clock
# stage with the SRAMs moved so took every read-data net to at most 41.4 um of routing
# cells at the first global route.
set north_gap [dbu $macro_north_pin_gap]
proc north_edge_up {y} {
  return [expr {(($y + $::north_gap + $::grid_pitch - 1) / $::grid_pitch) * $::grid_pitch - $::north_gap}]
}
proc north_edge_down {y} {
  return [expr {(($y + $::north_gap) / $::grid_pitch) * $::grid_pitch - $::north_gap}]
}

# north row: gate windows with port 1 down to the band, port 0 under the north channel
set x [expr {$core_x0 + $channel}]
set top [north_edge_down [expr {$core_y1 - $channel}]]
place_macro_at $slot(window) MX $x [expr {$top - $slot_height}]

# north row: breakpoint tables 0 and 1 with port 0 down to the band
set top [grid_down $core_y1]
set x [expr {$core_x1 - 2 * $breakpoint_width - $channel}]
place_macro_at $breakpoint(0) R0 $x [expr {$top - $breakpoint_height}]
place_macro_at $breakpoint(1) R0 [expr {$core_x1 - $breakpoint_width}] [expr {$top - $breakpoint_height}]

# south row: phase offsets and integrators with port 1 up to the band, port 0 above the south channel
set top [north_edge_up [expr {$core_y0 + $channel + $slot_height}]]
set x [expr {$core_x0 + $channel}]
place_macro_at $slot(offset) R0 $x [expr {$top - $slot_height}]
place_macro_at $slot(integrator) R0 [expr {$x + $slot_width + $channel}] [expr {$top - $slot_height}]

# south row: breakpoint tables 2 and 3 flipped, so that port 0 faces the band
set top [north_edge_up [expr {$core_y0 + $breakpoint_height}]]
set x [expr {$core_x1 - 2 * $breakpoint_width - $channel}]
place_macro_at $breakpoint(2) MX $x [expr {$top - $breakpoint_height}]
place_macro_at $breakpoint(3) MX [expr {$core_x1 - $breakpoint_width}] [expr {$top - $breakpoint_height}]

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-40s %s at %.2f %.2f, top %.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
}

# channel mouths
# The placer fills the channels between macros with logic, and routing then
# overflows where they open onto the band. Soft blockages keep it to buffers.
proc block_between {left right} {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set y0 [expr {max([$left_box yMin], [$right_box yMin])}]
  set y1 [expr {min([$left_box yMax], [$right_box yMax])}]
  create_blockage -soft -region [list [um [$left_box xMax]] [um $y0] [um [$right_box xMin]] [um $y1]]
}
block_between $breakpoint(0) $breakpoint(1)
block_between $breakpoint(2) $breakpoint(3)
block_between $slot(offset) $slot(integrator)

# pins
# Each edge takes its interface between the macros, spread evenly, with the
# interface clock in the middle.
set pin_length [dbu 2.0]

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc place_edge_pins {side names low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$side in {west east}} {
    set layer [[$block getTech] findLayer $::pin_layer_horizontal]
    set tracks [[$block findTrackGrid $layer] getGridY]
  } else {
    set layer [[$block getTech] findLayer $::pin_layer_vertical]
    set tracks [[$block findTrackGrid $layer] getGridX]
  }
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on the $side edge between [um $low] and [um $high]"
  }
  set width [$layer getWidth]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + round(($index + 0.5) * $step)}]
    set along [expr {$offset + round(($along - $offset) / double($pitch)) * $pitch}]
    set inset [expr {$::pin_length / 2}]
    switch $side {
      west  {set location [list [um $inset] [um $along]]; set size [list [um $::pin_length] [um $width]]}
      east  {set location [list [um [expr {[$die xMax] - $inset}]] [um $along]]; set size [list [um $::pin_length] [um $width]]}
      south {set location [list [um $along] [um $inset]]; set size [list [um $width] [um $::pin_length]]}
      north {set location [list [um $along] [um [expr {[$die yMax] - $inset}]]]; set size [list [um $width] [um $::pin_length]]}
    }
    place_pin -pin_name [lindex $names $index] -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

proc insert_middle {names middle} {
  set half [expr {[llength $names] / 2}]
  return [concat [lrange $names 0 [expr {$half - 1}]] $middle [lrange $names $half end]]
}

set clearance [dbu 20.0]

# west: receive lanes, in lane order from the south
set names {}
set iq [port_names rx_iq*]
set mark [port_names rx_mark*]
for {set lane 0} {$lane < [llength $mark]} {incr lane} {
  lappend names {*}[lrange $iq [expr {16 * $lane}] [expr {16 * $lane + 15}]] [lindex $mark $lane]
}
set names [insert_middle $names {clk_rx rst_rx_n}]
set low [expr {[[$slot(offset) getBBox] yMax] + $clearance}]
set high [expr {[[$slot(window) getBBox] yMin] - $clearance}]
place_edge_pins west $names $low $high

# east: transmit groups in group order from the south
set names {}
set amp [port_names tx_amp*]
set phase [port_names tx_phase*]
set valid [port_names tx_valid*]
for {set group 0} {$group < [llength $valid]} {incr group} {
  set bits [list [expr {16 * $group}] [expr {16 * $group + 15}]]
  lappend names {*}[lrange $amp {*}$bits] {*}[lrange $phase {*}$bits] [lindex $valid $group]
}
set names [insert_middle $names clk_tx]
set low [expr {[[$breakpoint(3) getBBox] yMax] + $clearance}]
set high [expr {[[$breakpoint(1) getBBox] yMin] - $clearance}]
place_edge_pins east $names $low $high

# north: ahb and timing events between the gate windows and breakpoint table 0
set ahb [concat [port_names ahb_hsel] [port_names ahb_htrans*] [port_names ahb_hwrite] \
  [port_names ahb_hsize*] [port_names ahb_hready] [port_names ahb_haddr*] [port_names ahb_hwdata*] \
  [port_names ahb_hrdata*] [port_names ahb_hreadyout] [port_names ahb_hresp]]
set events [insert_middle [port_names evt_pulse*] {clk_tmg rst_tmg_n}]
set names [concat [insert_middle $ahb {hclk hresetn}] $events]
set low [expr {[[$slot(window) getBBox] xMax] + $clearance}]
set high [expr {[[$breakpoint(0) getBBox] xMin] - $clearance}]
place_edge_pins north $names $low $high

# south: core clock, reset and test between the integrators and breakpoint table 2
set names [concat [port_names scan_in*] [port_names scan_en] [port_names test_mode] \
  clk_core rst_core_n [port_names scan_out*]]
set low [expr {[[$slot(integrator) getBBox] xMax] + $clearance}]
set high [expr {[[$breakpoint(2) getBBox] xMin] - $clearance}]
place_edge_pins south $names $low $high

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "PLACED"} {
    error "port [$term getName] has no place on any edge"
  }
}

# port buffers
# buffer_ports skips inputs under case analysis, so the test inputs are freed first
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# tie cells beside their loads
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

report_design_area
write_db $build/3_floorplan.odb
