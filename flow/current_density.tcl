set db_file $::env(DB)
set ir_dir $::env(IR)
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/current_density.txt"}]
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) \
  : "$::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"}]

# dc limits of the kit
# Routing layers give mA per um of width, cut layers mA per cut, as the LEF's own comments say.
set limit [dict create]
set layer ""
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set limit $layer $value
  }
}
close $lef
if {![dict exists $limit met1] || ![dict exists $limit via4]} {
  puts "current density: no DCCURRENTDENSITY limits read from $tech_lef"
  exit 1
}

read_db $db_file
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$tech getDbUnitsPerMicron]

# cut layer above each routing layer
set cut_above [dict create]
set previous ""
foreach tech_layer [$tech getLayers] {
  set type [$tech_layer getType]
  if {$type eq "CUT" && $previous ne ""} {
    dict set cut_above $previous [$tech_layer getName]
  }
  if {$type eq "ROUTING"} {
    set previous [$tech_layer getName]
  }
}

# supply shapes
# Wires are binned by their centre line, vias by their origin and lower layer.
set bin [expr {5 * $dbu}]
set wires [dict create]
set vias [dict create]

proc add_wire {layer x0 y0 x1 y1} {
  global wires bin
  if {$x1 - $x0 >= $y1 - $y0} {
    set key "$layer,h,[expr {($y0 + $y1) / 2 / $bin}]"
  } else {
    set key "$layer,v,[expr {($x0 + $x1) / 2 / $bin}]"
  }
  dict lappend wires $key [list $x0 $y0 $x1 $y1]
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  lappend supply_nets [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts 0
      set lower ""
      foreach shape [$via getBoxes] {
        set shape_layer [$shape getTechLayer]
        if {[$shape_layer getType] eq "CUT"} {
          incr cuts
        } elseif {$lower eq "" || [$shape_layer getRoutingLevel] < [[$tech findLayer $lower] getRoutingLevel]} {
          set lower [$shape_layer getName]
        }
      }
      lassign [$box getViaXY] x y
      dict lappend vias "$lower,[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $cuts]
    }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    foreach item [$iterm getGeometries] {
      lassign $item pin_layer rect
      if {[$pin_layer getType] ne "ROUTING"} continue
      add_wire [$pin_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

# segments of the drop analysis
# Each segment is held to the width of the shape that it runs in, or to the cuts of its via.
set worst [dict create]
set over 0
set unmatched 0
set judged 0
foreach net_name $supply_nets {
  set csv_file [file join $ir_dir $net_name.current.csv]
  if {![file exists $csv_file]} {
    puts "current density: $csv_file is missing"
    exit 1
  }
  set csv [open $csv_file]
  gets $csv header
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    puts "current density: unexpected header in $csv_file: $header"
    exit 1
  }
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      puts "current density: unparsed line in $csv_file: $line"
      exit 1
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amps
    set milliamps [expr {abs($amps) * 1000.0}]
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set capacity ""
    if {$layer0 ne $layer1} {
      set lower [expr {[[$tech findLayer $layer0] getRoutingLevel] < [[$tech findLayer $layer1] getRoutingLevel] ? $layer0 : $layer1}]
      # The nodes can sit at the ends of the shapes that the via joins, so the via is looked
      # for in the box that they span.
      set xlow [expr {min($x0, $x1)}]
      set xhigh [expr {max($x0, $x1)}]
      set ylow [expr {min($y0, $y1)}]
      set yhigh [expr {max($y0, $y1)}]
      set cuts 0
      for {set bx [expr {$xlow / $bin}]} {$bx <= $xhigh / $bin} {incr bx} {
        for {set by [expr {$ylow / $bin}]} {$by <= $yhigh / $bin} {incr by} {
          if {![dict exists $vias "$lower,$bx,$by"]} continue
          foreach candidate [dict get $vias "$lower,$bx,$by"] {
            lassign $candidate vx vy vcuts
            if {$vx >= $xlow && $vx <= $xhigh && $vy >= $ylow && $vy <= $yhigh && ($cuts == 0 || $vcuts < $cuts)} {
              set cuts $vcuts
            }
          }
        }
      }
      if {$cuts > 0 && [dict exists $cut_above $lower]} {
        set cut_layer [dict get $cut_above $lower]
        set capacity [expr {$cuts * [dict get $limit $cut_layer]}]
        set class $cut_layer
        set detail "$cuts cuts"
      }
    } else {
      if {$y0 == $y1} {
        set key "$layer0,h,[expr {$y0 / $bin}]"
      } else {
        set key "$layer0,v,[expr {$x0 / $bin}]"
      }
      set xlow [expr {min($x0, $x1)}]
      set xhigh [expr {max($x0, $x1)}]
      set ylow [expr {min($y0, $y1)}]
      set yhigh [expr {max($y0, $y1)}]
      set width ""
      foreach candidate [expr {[dict exists $wires $key] ? [dict get $wires $key] : {}}] {
        lassign $candidate rx0 ry0 rx1 ry1
        if {$rx0 <= $xlow && $rx1 >= $xhigh && $ry0 <= $ylow && $ry1 >= $yhigh} {
          set across [expr {$y0 == $y1 ? $ry1 - $ry0 : $rx1 - $rx0}]
          if {$width eq "" || $across > $width} {
            set width $across
          }
        }
      }
      if {$width ne "" && [dict exists $limit $layer0]} {
        set capacity [expr {double($width) / $dbu * [dict get $limit $layer0]}]
        set class $layer0
        set detail "[format %.2f [expr {double($width) / $dbu}]] um wide"
      }
    }
    if {$capacity eq ""} {
      incr unmatched
      if {$unmatched <= 10} {
        puts "current density: no shape found for $net_name segment $line"
      }
      continue
    }
    incr judged
    set ratio [expr {$milliamps / $capacity}]
    if {$ratio > 1.0} {
      incr over
    }
    if {![dict exists $worst $class] || $ratio > [lindex [dict get $worst $class] 0]} {
      set where "[format %.2f [expr {double($x0) / $dbu}]] [format %.2f [expr {double($y0) / $dbu}]]"
      dict set worst $class [list $ratio $milliamps $capacity $net_name $where $detail]
    }
  }
  close $csv
}

# report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [format "%-6s %7s %9s %10s %-4s %-18s %s" layer ratio mA "limit mA" net "at (um)" shape]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] ratio milliamps capacity net_name where detail
  puts $out [format "%-6s %7.3f %9.4f %10.4f %-4s %-18s %s" $class $ratio $milliamps $capacity $net_name $where $detail]
}
puts $out "segments judged $judged, over the limit $over, without a shape $unmatched"
close $out
puts [string trimright [read [open $report_file]]]

if {$judged == 0 || $unmatched > 0} {
  puts "current density: FAIL, $unmatched segments could not be judged"
  exit 1
}
if {$over > 0} {
  puts "current density: FAIL, $over segments over the kit's DC limit"
  exit 1
}
puts "current density: pass"
