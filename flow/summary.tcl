# Stage figures for the routing stages: slack by clock at both corners, and the
# insertion delay and skew of each clock tree, written to reports/STAGE.txt.

proc slack_line {group delay corner} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $worst] == 0} {
    return [format "%-12s %-4s %-3s no paths" $group $delay $corner]
  }
  set worst [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "%-12s %-4s %-3s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
    $group $delay $corner $worst $total [llength $failing]]
}

# {clock {corner {pin seconds}}} for every register clock pin, SRAMs included
proc sink_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set found $clock $corner [get_full_name $pin] $time
      }
    }
  }
  return $found
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $high [expr {[tcl::mathfunc::max {*}$times] - $low}]]
}

proc summarize {stage report} {
  set stream [open $report w]
  puts $stream "$stage, mode func, clocks propagated"
  puts $stream ""
  foreach group [lsort [sta::path_group_names]] {
    puts $stream [slack_line $group max ss]
  }
  foreach group [lsort [sta::path_group_names]] {
    puts $stream [slack_line $group min ff]
  }
  puts $stream ""

  # insertion delay and skew over the register clock pins
  puts $stream "clock    corner  sinks  insertion min / max (ns)  skew (ns)"
  dict for {clock corners} [sink_latencies] {
    dict for {corner pins} $corners {
      lassign [spread [dict values $pins]] low high skew
      puts $stream [format "%-8s %-6s %6d  %7.3f / %7.3f        %6.3f" $clock $corner \
        [dict size $pins] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$skew * 1e9}]]
    }
  }
  puts $stream ""
  close $stream
}
