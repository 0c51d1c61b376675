source [file dirname [info script]]/setup.tcl

read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set failures {}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure [lrange $failures 0 50] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] layout failures"
}
puts "layout: [llength $macros] macros legal, every supply pin connected, grid complete"
