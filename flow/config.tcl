# synthesis
set synth_period_ps 12000
set synth_corner ss_100C_1v60
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
  sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sdfxbp_*
  sky130_fd_sc_hd__sedf*
}

# floorplan
set target_utilization 0.48
set layout_growth 1.25
set core_margin 10.0
set macro_channel 60.0
set macro_grid_pitch 6.9
set macro_grid_offset 0.8
set macro_north_pin_gap 0.1
set pin_layer_horizontal met3
set pin_layer_vertical met2
set macro_halo 5.0
set sram_capture_reach 25.0
set port_strip 20.0
set tap_distance 14
set tap_row_min_width 14

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_strap_pitch 27.14
set met5_strap_pitch 27.2

# placement
set place_density 0.50

# repair
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set cts_setup_margin 0.2
set cts_hold_margin 0.05
set grt_hold_margin 0.03

# routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_routing_layer met3

# clock trees
set core_leaf_sinks 20
set core_leaf_span 150.0
# A tap with eight gates and their balance buffers (12 loads) gave 0.62 ns of slew at the
# gates' clock pins and 0.87 ns through a gate at ss on the sixth layout, which made two
# gated groups the latest registers of the tree.
set gates_per_tap 4
# The placement estimate charges the trunk's wide, double-spaced met3 and met4 wires at the
# met3 capacitance. On the seventh layout the routed trunk came 0.26 ns faster than the
# estimate at the band registers (0.32 ns at the outer ones), and 0.04 ns at the gated ones,
# which came last by 0.25 ns, so the gates are balanced to that much ahead of the middle.
set gate_route_offset 0.25
# about 1.04 + 1.04 ns at ss and 0.37 + 0.37 ns at ff; with a third cell (dlygate4sd2)
# and the stronger clock gates the window centre came 0.61 to 0.75 ns after the clock at ss
set rx_delay_cells {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd3_1}

# scan
set scan_max_length 600
# scan ports by domain, west to east: the shift-mode constraints name the same ranges
set scan_port_domains {clk_rx 3 clk_core 11 hclk 1 clk_tmg 1}
