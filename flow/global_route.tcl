source [file dirname [info script]]/setup.tcl
source $flow/summary.tcl

set clock_tree_built 1
open_stage 10_cts.odb
unset_case_analysis [get_ports {scan_en test_mode}]

# layers and capacity
# Lower layers give up more of their tracks to pin access and the met1 rails, so
# global routing leaves the detailed router room where it needs it most.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The gate-window SRAM's port 0 pins lie in the row of routing cells that straddles its
# north edge, and the router maps several of them into the row below, inside the macro.
# The edges into that row have no vertical capacity, so each such pin counts as overflow
# (about 50 cells of 1 or 2) that the detailed router does not see. Global routing is
# therefore allowed to finish with congestion, and the report is checked instead.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $build/reports/11_congestion.rpt

# overflow anywhere but along that edge stops the run
proc check_congestion {report} {
  set window [[[ord::get_db_block] findInst u_tables.u_window_ram.u_sram] getBBox]
  set edge [um [$window yMax]]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count 0
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    if {$y1 < $edge - 10.0 || $y0 > $edge + 10.0 || $x1 < [um [$window xMin]] || $x0 > [um [$window xMax]]} {
      error "$report: overflow at ($x0, $y0) - ($x1, $y1), away from the gate-window SRAM's north edge"
    }
    incr count
  }
  puts "global route: $count overflowing cells, all at the gate-window SRAM's north edge"
}
check_congestion $build/reports/11_congestion.rpt

# timing on routed parasitics, before antenna diodes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $build/reports/11_antennas.txt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $build/11_global_route.odb

set_case_analysis 0 [get_ports {scan_en test_mode}]
summarize 11_global_route $build/reports/11_global_route.txt
