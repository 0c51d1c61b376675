source [file dirname [info script]]/config.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/llrf"}]

# database
if {[info exists ::env(DB)]} {
  set database $::env(DB)
} elseif {[info exists ::env(STAGE)]} {
  set database $build/$::env(STAGE).odb
} else {
  error "set STAGE or DB"
}
if {![file exists $database]} {
  error "$database not found"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set microns [$block getDbUnitsPerMicron]

# core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
if {$core_area <= 0.0} {
  error "$database has no core area"
}

# cells by kind
foreach kind {cells taps macros fill decap} {
  set count($kind) 0
  set area($kind) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match sky130_fd_sc_hd__fill_* $name]} {
    set kind fill
  } elseif {[string match sky130_fd_sc_hd__decap_* $name]} {
    set kind decap
  } elseif {[string match sky130_fd_sc_hd__tapvpwrvgnd_* $name]} {
    set kind taps
  } else {
    set kind cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
}
foreach kind {cells taps macros} {
  if {$count($kind) == 0} {
    error "$database has no $kind"
  }
}
if {$unplaced > 0} {
  error "$database has $unplaced unplaced instances"
}

# band
# The band is the one the floorplan check uses, 8 points below and 1 above the target.
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {100.0 * $target_utilization}]
set low [expr {$target - 8}]
set high [expr {$target + 1}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]

set lines {}
lappend lines "[file tail $database], utilization of the core without fill and decap cells"
lappend lines [format "%-15s %8s %14s" kind count "area (um2)"]
foreach kind {cells taps macros fill decap} {
  lappend lines [format "%-15s %8d %14.1f" [dict get {cells "standard cells" taps taps macros macros fill fill decap decap} $kind] \
    $count($kind) $area($kind)]
}
lappend lines [format "%-15s %8s %14.1f" counted "" $used]
lappend lines [format "%-15s %8s %14.1f  (%.2f by %.2f um)" core "" $core_area \
  [expr {double([$core dx]) / $microns}] [expr {double([$core dy]) / $microns}]]
lappend lines [format "utilization %.2f%%, target %.0f%%, band %.0f to %.0f%%  %s" $utilization $target $low $high $verdict]

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/utilization.[file rootname [file tail $database]].txt"}]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}
