source [file dirname [info script]]/setup.tcl
source $flow/summary.tcl

# Timing ECO on the routed database
# Global routing leaves a few setup misses and slews that only the routed wires show. This
# stage reads the extraction of the routed database, repairs slew, load, setup and hold on
# it, and moves only the cells that the repair adds or resizes. The global route follows the
# changes incrementally, and the detailed route runs again on its guides.
set clock_tree_built 1
open_stage 12_route.odb
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# margins on the extracted routing, kept small so that the repair stays local
set eco_setup_margin 0.05
set eco_hold_margin 0.02

# Sign-off's extraction of the routed database is read, maximum RC at ss and minimum at ff.
# On the eighth layout the repair ran on the route stage's own extraction, where the worst
# clk_core path had +0.182 ns, and sign-off read -0.021 ns on the same path. The
# extraction is not made in this session, because extract_parasitics first rewrites every
# wire of the database as joined paths (odb orderWires), and the detailed router reads a
# turn into an extended end of such a path as one diagonal segment and stops (DRT-1010).
set route_rc $build/route_parasitics/parasitics
read_spef -corner ss $route_rc/ss_100C_1v60.spef
read_spef -corner ff $route_rc/ff_n40C_1v95.spef
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
summarize 12_eco_in $build/reports/12_eco_in.txt

# pins of every net and place of every cell before the repair
proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# the router follows every change from here on
global_route -start_incremental

# SRAM clock pins on the routed extraction
# The clock stage balances the SRAM clock pins on the placement estimate, and the routed
# wires make them later. On the eighth layout they came 0.12 to 0.41 ns after the middle
# register at ss, the latest pins of clk_core (skew 0.702 ns). A balance buffer in front
# of a pin's driver is taken out while the pin is later than the middle register by more
# than half of that buffer's delay, so that each removal brings the pin nearer the middle.
# Arrivals are measured as in the skew report, late, of the edge that the setup check uses.
proc setup_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set edge_name ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

proc late_arrival {pin edge} {
  set clock [sta::find_clock clk_core]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    error "eco: no $edge arrival of clk_core at [get_full_name $pin]"
  }
  return [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
}

proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $buffer} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set sram_clock_pins {}
set register_clock_pins {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  # an unused SRAM port's clock pin is tied to a constant
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set edge [setup_edge $pin]
  if {$edge eq ""} continue
  if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
    lappend sram_clock_pins $pin $edge
  } else {
    lappend register_clock_pins $pin $edge
  }
}
set removed_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  # arrivals are read from the graph, so it is timed again first
  sta::worst_slack_cmd max
  set register_times [lsort -real [lmap {pin edge} $register_clock_pins {late_arrival $pin $edge}]]
  set middle_time [lindex $register_times [expr {[llength $register_times] / 2}]]
  set removed 0
  foreach {pin edge} $sram_clock_pins {
    set late [expr {[late_arrival $pin $edge] - $middle_time}]
    set name [get_full_name $pin]
    set split [string last / $name]
    set term [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
    set driver [[[$term getNet] getFirstOutput] getInst]
    set balance [[[$driver findITerm A] getNet] getFirstOutput]
    if {$balance eq "NULL" || ![string match *_balance* [[$balance getInst] getName]]} continue
    set balance [$balance getInst]
    set delay [expr {[late_arrival [get_pins [$driver getName]/A] $edge] - [late_arrival [get_pins [$balance getName]/A] $edge]}]
    if {$late <= $delay / 2} continue
    puts [format "eco: round %d, %s %+.3f ns from the middle register, %s (%.3f ns) taken out" \
      $round $name $late [$balance getName] $delay]
    remove_buffer $balance
    incr removed
  }
  if {$removed == 0} break
  incr removed_buffers $removed
}
puts "eco: $removed_buffers balance buffers taken out in front of SRAM clock pins"

# antenna nets into SRAM inputs
# A long wire into an SRAM input, whose pin counts only 0.06 um2 of gate, broke the
# antenna rule however many diodes the repair added (15 of the 16 nets left on the second
# layout ended at the offset SRAM's din0). Each such pin gets a buffer beside it, so that
# the long wire ends at the buffer's input.
check_antennas -report_file $build/reports/12_eco_antennas_in.txt
set stream [open $build/reports/12_eco_antennas_in.txt]
set violations {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
    set pin_name ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
  } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
    dict set violations [string map {\\ ""} $pin_name] [string map {\\ ""} $net_name]
  }
}
close $stream
set sram_buffers 0
dict for {pin_name net_name} $violations {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  lassign [$term getAvgXY] found x y
  set box [$inst getBBox]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - [dbu 6.0] : [$box yMax] + [dbu 2.0]}]
  set net [$term getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] sram_input_buffer_$sram_buffers]
  set buffered [odb::dbNet_create $block sram_input_buffer_${sram_buffers}_out]
  $term disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $term connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_buffers
}
puts "eco: [dict size $violations] antenna violations before the repair, $sram_buffers SRAM inputs buffered"

# The transmit outputs are left out of this two-corner session's repair, as at global
# routing: with both corners loaded the forwarded clk_tx takes its slow latency at the
# fast corner too.
set tx_ports [get_ports {tx_amp* tx_phase* tx_valid*}]
set_false_path -to $tx_ports

# The placement estimate is made so that the repair has a source for the nets that it adds
# or changes, and the extraction is read again over it for every routed net. Without an
# estimate those nets had no wire at all, and on the eleventh layout a clkbuf_1 was put in
# front of a scan flop 1.1 mm away (0.002 pF as the repair saw it, 0.218 pF routed). It
# comes after the edits above, since the repair stops (EST-0104) on nets that changed
# after an estimate. The nets of the balance buffers taken out are no longer in the block,
# and the second read would warn of each of them (STA-1650).
estimate_parasitics -placement
suppress_message STA 1650
read_spef -corner ss $route_rc/ss_100C_1v60.spef
read_spef -corner ff $route_rc/ff_n40C_1v95.spef
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
unset_path_exceptions -to $tx_ports

# fixed cells that the repair sized up, by row
# A capture flop is fixed and is sized up in place, into the room kept for it, where
# another cell may stand. On the twelfth layout a locked SRAM input buffer stayed under
# such a flop. A cell that overlaps a grown fixed cell is left free to move.
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] ne [cell_state $inst]} {
    set box [$inst getBBox]
    dict lappend grown [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps_grown {inst} {
  global grown
  set box [$inst getBBox]
  if {![dict exists $grown [$box yMin]]} {
    return 0
  }
  foreach span [dict get $grown [$box yMin]] {
    lassign $span low high
    if {[$box xMin] < $high && $low < [$box xMax]} {
      return 1
    }
  }
  return 0
}

# cells that the repair left as they were stay where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [cell_state $inst] && ![overlaps_grown $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to route again: those whose pins changed, or whose cells were added, resized or moved
set added_cells 0
set changed_cells 0
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added_cells
  } elseif {[dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
proc piece_root {index} {
  upvar #0 piece_parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

proc piece_join {a b} {
  upvar #0 piece_parent parent
  set a [piece_root $a]
  set b [piece_root $b]
  if {$a != $b} {
    set parent($a) $b
  }
}

# Rectangles of the wire, its vias and the pins are joined where they touch on one layer.
# Returns the wire length in um, the pieces that hold pins and the pieces of bare wire.
proc net_pieces {net} {
  global piece_parent
  set rects {}
  set ties {}
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y ext
        if {$ext eq ""} {
          set ext $half
        }
        if {$last ne ""} {
          lassign $last last_x last_y last_ext
          set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
          set low_ext [expr {$last_x + $last_y < $x + $y ? $last_ext : $ext}]
          set high_ext [expr {$last_x + $last_y < $x + $y ? $ext : $last_ext}]
          if {$last_x == $x} {
            lappend rects [list $layer [expr {$x - $half}] [expr {min($last_y, $y) - $low_ext}] [expr {$x + $half}] [expr {max($last_y, $y) + $high_ext}]]
          } else {
            lappend rects [list $layer [expr {min($last_x, $x) - $low_ext}] [expr {$y - $half}] [expr {max($last_x, $x) + $high_ext}] [expr {$y + $half}]]
          }
        }
        set last [list $x $y $ext]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        set group {}
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] ne "ROUTING"} continue
          lappend group [llength $rects]
          lappend rects [list $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend ties $group
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set last [list $x $y $half]
      }
    }
  }
  set wire_count [llength $rects]

  set pin_starts {}
  foreach term [$net getITerms] {
    set transform [[$term getInst] getTransform]
    lassign [$transform getOffset] origin_x origin_y
    set orient [$transform getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[[$term getInst] getName]: orientation $orient is not handled"
    }
    set sign_x [expr {$orient in {MY R180} ? -1 : 1}]
    set sign_y [expr {$orient in {MX R180} ? -1 : 1}]
    set group {}
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
        set xa [expr {$origin_x + $sign_x * [$box xMin]}]
        set xb [expr {$origin_x + $sign_x * [$box xMax]}]
        set ya [expr {$origin_y + $sign_y * [$box yMin]}]
        set yb [expr {$origin_y + $sign_y * [$box yMax]}]
        lappend group [llength $rects]
        lappend rects [list $box_layer [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
      }
    }
    lappend ties $group
    lappend pin_starts [lindex $group 0]
  }
  foreach term [$net getBTerms] {
    set group {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend group [llength $rects]
        lappend rects [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend ties $group
    lappend pin_starts [lindex $group 0]
  }

  array unset piece_parent
  set count [llength $rects]
  for {set index 0} {$index < $count} {incr index} {
    set piece_parent($index) $index
  }
  foreach group $ties {
    foreach other [lrange $group 1 end] {
      piece_join [lindex $group 0] $other
    }
  }
  set order [lsort -integer -index 1 -indices $rects]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects [lindex $order $i]] layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects [lindex $order $j]] other_layer u1 v1 u2 v2
      if {$u1 > $x2} break
      if {$other_layer eq $layer && $v1 <= $y2 && $y1 <= $v2} {
        piece_join [lindex $order $i] [lindex $order $j]
      }
    }
  }
  # a pin with no shape on a routing layer counts as a piece of its own
  set pinned {}
  foreach start $pin_starts {
    dict set pinned [expr {$start eq "" ? "pin[dict size $pinned]" : [piece_root $start]}] 1
  }
  set bare {}
  for {set index 0} {$index < $wire_count} {incr index} {
    set root [piece_root $index]
    if {![dict exists $pinned $root]} {
      dict set bare $root 1
    }
  }
  return [list [expr {$length / 1000.0}] [dict size $pinned] [dict size $bare]]
}

# no change, no route
incr changed_cells $removed_buffers
if {$changed_cells == 0} {
  global_route -end_incremental
  puts "eco: the repair changed no cell, so the routed database passes through"
  write_db $build/12_eco.odb
  file copy -force $build/12_route.spef $build/12_eco.spef
  summarize 12_eco $build/reports/12_eco.txt
  exit
}

# every signal net routed again from its guides
# The router keeps the stored wires of untouched nets as they are around the changes. On
# the sixth layout 97 changed cells left 1023 shorts and spacing violations between
# changed and untouched nets that no search iteration removed, where the fifth had routed
# clean. The router also reads a stored wire at its layer's default width and drops the
# net's non-default rule (311 met3 spacing violations and 9 of 11 trunk nets open after a
# route with nothing changed). So once any cell has changed, every signal net loses its
# wire and the detailed route runs as in the route stage, on the guides of the global route.
set trunk_before [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set trunk_before [$net getName] [lindex [net_pieces $net] 0]
  }
}

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_cells cells added, resized, moved or taken out ($added_cells added, $removed_buffers taken out); [dict size $reroute] nets changed, $destroyed nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/12_eco_congestion.rpt

# The router can stop with DRT-1231 on a pin of a net that it had kept as stored, next to
# the changes. The nets of the pins that it names lose their wires, and the route is run
# again, up to three times.
proc route_changed_nets {} {
  global build
  set options [list -output_drc $build/reports/12_eco_drc.rpt -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set nets {}
    foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set split [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$split - 1}]]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin_name, which is not in the block"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      lappend nets $net
    }
    if {[llength $nets] == 0 || $attempt == 3} {
      error "eco: detailed route failed on attempt $attempt: $message"
    }
    foreach net $nets {
      puts "eco: DRT-1231 on [$net getName], routed again from its guides"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

route_changed_nets
# One diode a pin was not always enough on long wires into the SRAMs (16 nets left after
# two rounds at detailed routing), so this repeats up to four times.
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
  # one iteration a round: on detailed routing more only pile diodes on the same nets
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  route_changed_nets
}
check_antennas -report_file $build/reports/12_eco_antennas.txt
global_connect

# router violations and open nets
# A failed route is kept as 12_eco_failed.odb for inspection, and the stage stops.
set stream [open $build/reports/12_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  lassign [net_pieces $net] length pinned bare
  if {$pinned > 1 || $bare > 0} {
    lappend open_nets [$net getName]
    puts "eco: [$net getName] is in $pinned pieces with pins and $bare of bare wire"
  }
}
dict for {name length} $trunk_before {
  lassign [net_pieces [$block findNet $name]] routed
  puts [format "eco: trunk %-24s %8.1f um before, %8.1f um after" $name $length $routed]
}
puts "eco: $violations router violations, [llength $open_nets] open nets"
if {$violations > 0 || [llength $open_nets] > 0} {
  write_db $build/12_eco_failed.odb
  error "eco: $violations router violations and [llength $open_nets] open nets after routing"
}
write_db $build/12_eco.odb

# extraction comes after write_db, so that the database keeps the wires as the router wrote them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco.spef
read_spef $build/12_eco.spef
puts "after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
summarize 12_eco $build/reports/12_eco.txt
