source [file dirname [info script]]/setup.tcl

open_stage 5_pdn.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# port registers
# Each receive pin's buffer and capture flops, and each transmit pin's output flop and
# buffer, are placed in the row beside the pin and fixed while the rest is placed around
# them, since either side of each pin window has only a few hundred ps.
set row_of {}
foreach row [$block getRows] {
  dict set row_of [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taken [lindex [$inst getLocation] 1] [list [lindex [$inst getLocation] 0] [[$inst getMaster] getWidth]]
  }
}

proc place_beside {cells y side} {
  global row_of taken core
  if {[llength $cells] == 0} {
    return
  }
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
  set row [dict get $row_of $row_y]
  set x [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set width [[$inst getMaster] getWidth]
    set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    while 1 {
      set left [expr {$side eq "west" ? $x : $x - $width}]
      set clash ""
      foreach span $busy {
        lassign $span start span_width
        if {$left < $start + $span_width && $start < $left + $width} {
          set clash $span
        }
      }
      if {$clash eq ""} break
      lassign $clash start span_width
      set x [expr {$side eq "west" ? $start + $span_width : $start}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $left $width]
    set x [expr {$side eq "west" ? $left + $width : $left}]
  }
}

proc pin_y {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm Q] ne "NULL" && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL")}]
}

# the port buffer and the flops across it; none for a port that the logic leaves unread
proc beyond_buffer {port direction} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {[llength [$net getITerms]] == 0} {
    return {}
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set cells [list $buffer]
  foreach term [$buffer getITerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne $direction || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {[$other getInst] ne $buffer && [is_flop [$other getInst]]} {
        lappend cells [$other getInst]
      }
    }
  }
  return $cells
}

set placed {}
foreach port [get_ports {rx_iq* rx_mark*}] {
  set cells [beyond_buffer $port OUTPUT]
  place_beside $cells [pin_y $port] west
  lappend placed {*}$cells
}
foreach port [get_ports {tx_amp* tx_phase* tx_valid*}] {
  set cells [beyond_buffer $port INPUT]
  place_beside $cells [pin_y $port] east
  lappend placed {*}$cells
}
set inverter [lmap cell [get_cells u_clk_tx_inv*] {sta::sta_to_db_inst $cell}]
place_beside $inverter [pin_y [get_ports clk_tx]] east
lappend placed {*}$inverter
puts "port registers: [llength [lsort -unique $placed]] cells placed beside their pins"

# SRAM read capture
# Each used read-data pin of an SRAM drives one capture flop, or one flop behind a
# multiplexer, which is placed in front of the pin. Left to the placer, the first load of
# a pin lay up to 500 um away and took 74.67 fF against the pin's limit of 27.56 fF. The
# pins of the smaller SRAM stand closer than a flop is wide, so each cell takes the free
# place nearest its pin (the gate's flop, nearest the gate) in the first four rows beyond
# the macro's halo, clear of the taps and of the cells placed before it. The cells stay
# fixed to the end of the flow, and each keeps room for the widest size of its cell,
# since the repair resizes fixed cells in place. Placed over the taps and released after
# global placement, as on the eleventh layout, they were pushed up to 25.4 um from their
# pins by the first legalization and up to 39.6 um by the global-route stage's.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_starts [lsort -integer [dict keys $row_of]]

proc capture_cells {net} {
  set cells {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    lappend cells $inst
    if {[is_flop $inst]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} {
          lappend cells [$load getInst]
        }
      }
    }
  }
  return $cells
}

# width of the widest cell that the repair could size this one to
proc widest_size {master} {
  set base [regsub {_[0-9]+$} [$master getName] ""]
  set width [$master getWidth]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^${base}_\\d+\$" [$other getName]]} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  return $width
}

# nearest start to x, on the site grid, where width is free in the row
proc free_start {row_y x width} {
  global taken core site_width
  set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach left [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {$left < [$core xMin] || $left + $width > [$core xMax]} continue
      set clash 0
      foreach span $busy {
        lassign $span start span_width
        if {$left < $start + $span_width && $start < $left + $width} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        return $left
      }
    }
  }
  error "no free [um $width] um in the row at [um $row_y] um near [um $x] um"
}

set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach term [$macro getITerms] {
    if {![regexp {^dout[01]\[\d+\]$} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set cells [capture_cells $net]
    if {[llength $cells] == 0} continue
    if {[llength $cells] > 2} {
      error "[$macro getName]/[[$term getMTerm] getName] reaches [llength $cells] cells, not one capture flop"
    }
    lassign [$term getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set limit [expr {[$box yMin] - [dbu $macro_halo]}]
      set rows [lreverse [lmap start $row_starts {expr {$start + $row_height <= $limit ? $start : [continue]}}]]
    } else {
      set limit [expr {[$box yMax] + [dbu $macro_halo]}]
      set rows [lmap start $row_starts {expr {$start >= $limit ? $start : [continue]}}]
    }
    set rows [lrange $rows 0 3]
    set target_x $pin_x
    set target_y $pin_y
    foreach inst $cells {
      set width [widest_size [$inst getMaster]]
      set best ""
      foreach row_y $rows {
        set x [free_start $row_y [expr {$target_x - $width / 2}] $width]
        set centre_y [expr {$row_y + $row_height / 2}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($centre_y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $row_y]
        }
      }
      lassign $best cost x row_y
      dict lappend taken $row_y [list $x $width]
      $inst setOrient [[dict get $row_of $row_y] getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set target_x [expr {$x + $width / 2}]
      set target_y [expr {$row_y + $row_height / 2}]
    }
    incr captured
  }
}
puts "SRAM read capture: flops of $captured read-data pins placed in front of their pins"

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -density $place_density

# the port registers may be resized by repair, so the legalizer is free to move them again
foreach inst [lsort -unique $placed] {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/6_global_place.odb
