source [file dirname [info script]]/setup.tcl

open_stage 8_detail_place.odb
set block [ord::get_db_block]
set domains {clk_core clk_rx hclk clk_tmg}

# clock port and edge of a flop
# The clock pin is followed back through clock gates, buffers and inverters to its port.
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  set negative 0
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
    set negative 1
  }
  set net [$pin getNet]
  while 1 {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $negative]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "[$inst getName]: clock net [$net getName] has no driver"
    }
    set master [$driver getMaster]
    set input [expr {[$master findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {![regexp {__(clk)?(buf|inv|dlygate)|__s?dlclkp} [$master getName]] || [$master findMTerm $input] eq "NULL"} {
      error "[$inst getName]: clock passes [$driver getName] ([$master getName])"
    }
    if {[string match *inv* [$master getName]]} {
      set negative [expr {!$negative}]
    }
    set net [[$driver findITerm $input] getNet]
  }
}

proc is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

# flops by domain
foreach domain $domains {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [clock_of $inst] port negative
  if {$port ni $domains} {
    error "[$inst getName]: clocked from $port, which is no scan domain"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst $negative [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan ports, west to east
proc port_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
    lappend ports [list $index [port_x [$term getName]]]
  }
}
set ports [lmap entry [lsort -real -index 1 $ports] {lindex $entry 0}]
set chain_count [llength $ports]

# chains for each domain
# Every domain gets one chain, and each further chain goes to the domain whose chains are
# then longest, which keeps the chain lengths close to the flop counts' proportion.
set total 0
foreach domain $domains {
  set count [llength [dict get $flops $domain]]
  if {$count == 0} {
    error "$domain has no scan flops"
  }
  dict set chains_of $domain 1
  incr total $count
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
  set longest ""
  foreach domain $domains {
    set length [expr {double([llength [dict get $flops $domain]]) / [dict get $chains_of $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}
puts "scan split: $total flops in $chain_count chains"
foreach domain $domains {
  set count [llength [dict get $flops $domain]]
  set chains [dict get $chains_of $domain]
  puts [format "  %-8s %5d flops  %2d chains  %4d flops a chain at most" $domain $count $chains \
    [expr {($count + $chains - 1) / $chains}]]
}

# order within a chain
# A chain runs north through the west half of its strip and back south through the east
# half, in bands of ten rows that alternate direction, so that it starts and ends near the
# scan ports on the south edge.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {entries band} {
  if {[llength $entries] == 0} {
    return {}
  }
  set entries [lsort -integer -index 2 $entries]
  set half [expr {[llength $entries] / 2}]
  set order {}
  foreach column [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] north [list 1 0] {
    set keyed {}
    foreach entry $column {
      set row [expr {[lindex $entry 3] / $band}]
      set x [expr {$row % 2 ? -[lindex $entry 2] : [lindex $entry 2]}]
      lappend keyed [list [expr {$north ? $row : -$row}] $x $entry]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# split each domain into vertical strips of equal flop count, west to east
set groups {}
foreach domain $domains {
  set entries [lsort -integer -index 2 [dict get $flops $domain]]
  set count [llength $entries]
  set chains [dict get $chains_of $domain]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $entries $first $last]
    set x 0.0
    foreach entry $strip {
      set x [expr {$x + [lindex $entry 2]}]
    }
    lappend groups [list [expr {$x / [llength $strip]}] $domain $strip]
  }
}

# ports by domain
# The shift-mode constraints time each scan port against its chain's clock, so the ports
# go to the domains in a fixed order, west to east (scan_port_domains in config.tcl), and
# within a domain the strips take its ports west to east.
set ordered {}
set port_position 0
foreach {domain count} $scan_port_domains {
  set strips [lsearch -all -inline -index 1 $groups $domain]
  if {[llength $strips] != $count} {
    error "$domain has [llength $strips] chains, and scan_port_domains gives it $count"
  }
  lappend ordered {*}[lsort -real -index 0 $strips]
  incr port_position $count
}
if {$port_position != [llength $ports] || [llength $ordered] != [llength $groups]} {
  error "scan_port_domains names $port_position ports for [llength $groups] chains and [llength $ports] ports"
}

# negative-edge flops first, and no chain ends on a synchronizer's first stage
set chains {}
foreach group $ordered index $ports {
  lassign $group x domain strip
  set falling [serpentine [lsearch -all -inline -index 1 $strip 1] $band]
  set rising [serpentine [lsearch -all -inline -index 1 $strip 0] $band]
  set order [lmap entry [concat $falling $rising] {lindex $entry 0}]
  if {[is_first_stage [lindex $order end]]} {
    set edge [lindex [concat $falling $rising] end 1]
    for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
      set inst [lindex $order $position]
      if {![is_first_stage $inst] && [lindex [concat $falling $rising] $position 1] == $edge} break
    }
    if {$position < 0} {
      error "scan_out\[$index\]: every flop of the chain is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $position $position] [list $inst]]
  }
  lappend chains [list $index $domain $order]
}

# stitching
set stitched 0
set removed 0
set wire 0
set longest 0
foreach chain $chains {
  lassign $chain index domain order
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set from [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  if {[llength [$port_net getITerms]] != 0} {
    error "scan_in\[$index\] already drives [llength [$port_net getITerms]] pins"
  }

  # each scan input gets a buffer beside its pin, as every other input has
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] scan_in_${index}_buffer]
  set net [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [dbu 10.0], [$from xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [dbu 10.0], [$from yMin]))}]
  $buffer setPlacementStatus PLACED
  foreach inst $order {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm Q] getNet]
    set to [$inst getBBox]
    set length [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]
    set wire [expr {$wire + $length}]
    set longest [expr {max($longest, $length)}]
    set from $to
    incr stitched
  }

  # the tie behind the scan output buffer gives way to the chain's last flop
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer ""
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set terms [$tie_net getITerms]
  if {[llength $terms] == 1 && [string match sky130_fd_sc_hd__conb* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    set tie [[lindex $terms 0] getInst]
    set tie_nets [lmap term [$tie getITerms] {$term getNet}]
    odb::dbInst_destroy $tie
    foreach tie_net $tie_nets {
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    incr removed
  }
}
puts "scan: $stitched flops stitched into [llength $chains] chains, $removed tie cells removed"
puts [format "scan links: %.1f mm in all, the longest %.0f um" [expr {[um $wire] / 1000}] [um $longest]]

set stream [open $build/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain order
  puts $stream "scan_out\[$index\] $domain [llength $order] [string map {\\ {}} [join [lmap inst $order {$inst getName}]]]"
}
close $stream

# The ports sit between the south macros, so the links to far strips are long. Their slew
# and load are repaired with the test inputs free, as in the repair stage.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Each Q now drives one more pin. The transmit output flops, which have half a clk_core
# period to their ports, lost up to 0.2 ns by it, so setup is repaired again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/9_scan.odb
