source [file dirname [info script]]/setup.tcl
source $flow/summary.tcl

set clock_tree_built 1
open_stage 11_global_route.odb

# detailed routing starts only from a global route without overflow
set stream [open $build/reports/11_overflow.txt]
set text [read $stream]
close $stream
if {![regexp {after repair: (\d+) cells, overflow (\d+)} $text -> cells overflow]} {
  error "$build/reports/11_overflow.txt: no overflow figure"
}
if {$overflow > 0} {
  error "global route left $overflow overflow in $cells cells; detailed routing not started"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set route_options [list -output_drc $build/reports/12_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# antennas left by the router
# Each repair places diodes and needs another detailed route, so this stops after two.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/12_antennas.txt
global_connect

write_db $build/12_route.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_route.spef
read_spef $build/12_route.spef
report_worst_slack -max
report_worst_slack -min
summarize 12_route $build/reports/12_route.txt
