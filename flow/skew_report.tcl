set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/llrf"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# budgets in ns
set budgets {
  rx_insertion 3.0
  rx_lane_spread 0.5
  rx_total_spread 1.0
  tx_lane_spread 0.6
  tx_to_inverter 0.3
  core_insertion 3.5
  core_skew 0.7
}
if {[info exists ::env(SKEW_BUDGETS)]} {
  dict for {name value} $::env(SKEW_BUDGETS) {
    if {![dict exists $budgets $name]} {
      error "SKEW_BUDGETS: no budget named $name"
    }
    dict set budgets $name $value
  }
}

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
set stage [file rootname [file tail $database]]

# libraries of one corner
if {![info exists ::env(CORNER)]} {
  error "set CORNER, for example ss_100C_1v60"
}
set corner $::env(CORNER)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_lib]} {
  error "no sky130_fd_sc_hd Liberty for corner $corner"
}
read_liberty $cell_lib
set sram_views [lsort [glob -nocomplain $build/views/*.lib]]
if {[llength $sram_views] == 0} {
  error "no SRAM views in $build/views"
}
foreach view $sram_views {
  read_liberty $view
}
read_db $database

# parasitics
# The signoff extraction is of the finished layout, so it is used only for that database.
set spef_files {}
if {$stage in {final 13_final}} {
  set spef_files [lsort [glob -nocomplain build/signoff/*/parasitics/$corner.spef]]
}
lappend spef_files {*}[glob -nocomplain $build/$stage.$corner.spef $build/$stage.spef]
if {[llength $spef_files] > 0} {
  set spef [lindex $spef_files 0]
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints
set ::clock_tree_built 1
utl::teeStringBegin
source constraints/llrf.func.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
  error "llrf.func.sdc: $warning"
}
set_propagated_clock [all_clocks]

# Uncertainty is taken out, so that a required time less the library check is the
# clock arrival at the flop, cycle shift included.
set_clock_uncertainty 0 [all_clocks]
sta::worst_slack_cmd max

set failures {}
proc check {name value {where ""}} {
  set limit [dict get $::budgets $name]
  if {$value > $limit} {
    lappend ::failures [format "%s %.3f ns over budget %.3f ns%s" $name $value $limit $where]
    return "FAIL"
  }
  return "ok"
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# clock pin of a register and the edge its setup checks use
proc clock_pin {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $cell] has [llength $found] register clock pins"
  }
  return [lindex $found 0]
}

proc active_edge {pin} {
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
  if {$edge_name eq ""} {
    error "[get_full_name $pin] has no setup check"
  }
  return $edge_name
}

# late arrival of an edge at a pin, less the time of that edge at the clock source
proc latency {pin clock edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    error "no $edge arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [ns [expr {[$path arrival] - [$clock time $edge]}]]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set report_lines {}
proc out {args} {
  lappend ::report_lines [join $args]
}

out "$stage at $corner, mode func, clocks propagated, parasitics $parasitics"
out "clock arrivals are late arrivals of the edge each pin's setup check uses, from the clock source edge"
out "a receive window opens with the setup check (late data, early clock) and closes with the hold check (early data, late clock)"
out ""

# receive lanes
set rx_clock [get_clocks clk_rx]
set rx_period [get_property $rx_clock period]
set rx_centres {}
set rx_latencies {}
out "receive lanes, data window at D against the clock at the flop (ns), window +-2.4 ns at the pins"
out [format "%-4s %-12s %-5s %8s %8s %8s %8s  %s" lane port edge latency open close centre flop]
set lane_lines {}
foreach lane {0 1 2 3 4} {
  set ports {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend ports [get_ports "rx_iq\[$bit\]"]
  }
  lappend ports [get_ports "rx_mark\[$lane\]"]
  set centres {}
  foreach port $ports {
    set port_name [get_full_name $port]
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    set edges {}
    foreach endpoint $endpoints {
      # a later search frees these paths, so read them first
      set setup [find_timing_paths -from $port -to $endpoint -path_delay max]
      if {[llength $setup] != 1} {
        error "no timed path from $port_name to [get_full_name $endpoint]"
      }
      set capture [$setup target_clk_edge]
      if {[get_name [$capture clock]] ne "clk_rx"} {
        error "[get_full_name $endpoint] is not clocked by clk_rx"
      }
      set edge [expr {[$capture transition] eq "^" ? "rise" : "fall"}]
      set clock_setup [expr {[$setup data_required_time] + [$setup margin]}]
      set cycles [expr {($clock_setup - [[$setup target_clk_path] arrival]) / $rx_period}]
      if {abs($cycles - round($cycles)) > 1e-3} {
        error "clock arrival at [get_full_name $endpoint] does not match its setup check"
      }
      set open [ns [expr {[$setup data_arrival_time] - $clock_setup}]]
      set clock_pin [[$setup target_clk_path] pin]

      set hold [find_timing_paths -from $port -to $endpoint -path_delay min]
      if {[llength $hold] != 1} {
        error "no timed hold path from $port_name to [get_full_name $endpoint]"
      }
      set close [ns [expr {[$hold data_arrival_time] - [$hold data_required_time] + [$hold margin]}]]
      lappend edges $edge
      set centre [expr {($open + $close) / 2}]
      set flop_latency [latency $clock_pin $rx_clock $edge]
      lappend centres $centre
      lappend rx_latencies $flop_latency
      out [format "%-4d %-12s %-5s %8.3f %8.3f %8.3f %8.3f  %s" $lane $port_name $edge \
        $flop_latency $open $close $centre [get_full_name [$clock_pin instance]]]
    }
    if {[lsort $edges] ne {fall rise}} {
      error "$port_name reaches capture flops on the edges {$edges}, not one rising and one falling"
    }
  }
  if {[llength $centres] != 2 * [llength $ports]} {
    error "receive lane $lane has [llength $centres] capture flops for [llength $ports] ports"
  }
  set width [spread $centres]
  lappend lane_lines [format "%-4d %5d %8.3f %8.3f %8.3f  %s" $lane [llength $centres] \
    [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres] $width [check rx_lane_spread $width ", lane $lane"]]
  lappend rx_centres {*}$centres
}
out ""
out "receive lane centres (ns), spread budget [dict get $budgets rx_lane_spread] ns"
out [format "%-4s %5s %8s %8s %8s" lane flops min max spread]
foreach line $lane_lines {
  out $line
}
set width [spread $rx_centres]
out [format "all  %5d %8.3f %8.3f %8.3f  %s (budget %.3f ns)" [llength $rx_centres] \
  [tcl::mathfunc::min {*}$rx_centres] [tcl::mathfunc::max {*}$rx_centres] $width \
  [check rx_total_spread $width] [dict get $budgets rx_total_spread]]
set insertion [tcl::mathfunc::max {*}$rx_latencies]
out [format "clk_rx insertion at the capture flops %.3f ns, min %.3f ns  %s (budget %.3f ns)" $insertion \
  [tcl::mathfunc::min {*}$rx_latencies] [check rx_insertion $insertion] [dict get $budgets rx_insertion]]
out ""

# transmit lanes
set core_clock [get_clocks clk_core]
set inverters {}
foreach cell [get_fanin -to [get_ports clk_tx] -flat -only_cells] {
  set liberty_cell [$cell liberty_cell]
  if {$liberty_cell ne "NULL" && [$liberty_cell is_inverter]} {
    lappend inverters $cell
  }
}
if {[llength $inverters] != 1} {
  error "clk_tx is driven through [llength $inverters] inverters, not one"
}
set inverter [lindex $inverters 0]
set inverter_input [get_pins -of_objects $inverter -filter "direction == input"]
set inverter_time [latency $inverter_input $core_clock rise]
out [format "transmit lanes, clock arrival at the output flops against %s %.3f ns" \
  [get_full_name $inverter_input] $inverter_time]
out [format "%-4s %5s %8s %8s %8s %12s  %s" lane flops min max spread "to inverter" "spread, to inverter"]
foreach lane {0 1 2 3} {
  set ports {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend ports [get_ports "tx_amp\[$bit\]"] [get_ports "tx_phase\[$bit\]"]
  }
  lappend ports [get_ports "tx_valid\[$lane\]"]
  set pins {}
  foreach port $ports {
    set flops [get_fanin -to $port -startpoints_only -flat -only_cells]
    if {[llength $flops] != 1} {
      error "[get_full_name $port] is driven by [llength $flops] registers, not one"
    }
    lappend pins [clock_pin [lindex $flops 0]]
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] != 33} {
    error "transmit lane $lane has [llength $pins] output flops, not 33"
  }
  set times [lmap pin $pins {latency $pin $core_clock [active_edge $pin]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set width [expr {$high - $low}]
  set offset [expr {max(abs($high - $inverter_time), abs($low - $inverter_time))}]
  out [format "%-4d %5d %8.3f %8.3f %8.3f %12.3f  %s %s" $lane [llength $times] $low $high $width $offset \
    [check tx_lane_spread $width ", lane $lane"] [check tx_to_inverter $offset ", lane $lane"]]
}
out [format "budgets: spread %.3f ns, to inverter %.3f ns" [dict get $budgets tx_lane_spread] \
  [dict get $budgets tx_to_inverter]]
out ""

# core clock tree
set times {}
set sram_pins 0
set tied {}
foreach pin [all_registers -clock $core_clock -clock_pins] {
  # an unused SRAM port's clock pin tied to a constant carries no clock
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend tied [get_full_name $pin]
    continue
  }
  set time [latency $pin $core_clock [active_edge $pin]]
  lappend times [list $time [get_full_name $pin]]
  if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
    incr sram_pins
  }
}
if {[llength $times] == 0 || $sram_pins == 0} {
  error "clk_core reaches [llength $times] register clock pins, $sram_pins of them on SRAMs"
}
set times [lsort -real -index 0 $times]
lassign [lindex $times 0] low low_pin
lassign [lindex $times end] high high_pin
out "clk_core tree over [llength $times] register clock pins, $sram_pins of them on SRAMs"
if {[llength $tied]} {
  out "left out, tied to a constant: [join [lsort $tied] {, }]"
}
out [format "earliest %8.3f ns  %s" $low $low_pin]
out [format "latest   %8.3f ns  %s" $high $high_pin]
out [format "insertion %.3f ns  %s (budget %.3f ns)" $high [check core_insertion $high] [dict get $budgets core_insertion]]
set skew [expr {$high - $low}]
out [format "skew      %.3f ns  %s (budget %.3f ns)" $skew [check core_skew $skew] [dict get $budgets core_skew]]
out ""

out [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/skew.$corner.txt"}]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $report_lines \n]
close $stream
puts "report: $report"
foreach failure $failures {
  puts "skew budget missed: $failure"
}
if {[llength $failures]} {
  exit 1
}
