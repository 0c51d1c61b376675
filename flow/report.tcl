source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
open_stage $::env(STAGE).odb [set ${mode}_sdc]
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/$::env(STAGE).$mode.txt

proc slack_summary {group delay corner} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $worst] == 0} {
    return [format "%-12s %-4s %-3s no paths" $group $delay $corner]
  }
  # a later search frees these paths, so read them first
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

set stream [open $report w]
puts $stream "$::env(STAGE), mode $mode, estimated parasitics"
puts $stream ""

# slack by path group
puts $stream "setup at ss, hold at ff (clocks ideal before the tree)"
foreach group [lsort [sta::path_group_names]] {
  puts $stream [slack_summary $group max ss]
}
foreach group [lsort [sta::path_group_names]] {
  puts $stream [slack_summary $group min ff]
}
puts $stream ""

# registers by clock
foreach clock [all_clocks] {
  puts $stream [format "%-8s %6d registers" [get_name $clock] [llength [all_registers -clock $clock -cells]]]
}
puts $stream ""
close $stream

# worst paths
foreach group [lsort [sta::path_group_names]] {
  report_checks -path_group [list $group] -path_delay max -corner ss -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}

# cycle 17
# the harmonic-scaled sum of each group, from its own copy of the common correction
report_checks -from [get_cells *u_combiner*common_copy*] -path_delay max -corner ss -group_path_count 4 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# checks
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
sta::redirect_file_append_begin $report
report_design_area
sta::redirect_file_end

puts "report: $report"
