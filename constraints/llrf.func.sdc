# clocks
create_clock -name clk_core -period 12.0 [get_ports clk_core]
create_clock -name clk_rx -period 15.625 [get_ports clk_rx]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name clk_tmg -period 16.0 [get_ports clk_tmg]

# clk_tx is clk_core through u_clk_tx_inv, so its rising edge is the falling edge of clk_core
create_generated_clock -name clk_tx -source [get_ports clk_core] -divide_by 1 -invert [get_ports clk_tx]

# uncertainty
set_clock_uncertainty -setup 0.36 [get_clocks {clk_core clk_tx}]
set_clock_uncertainty -setup 0.469 [get_clocks clk_rx]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 0.48 [get_clocks clk_tmg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# functional operation holds the test inputs low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/llrf.common.sdc

# receive lanes
# data are valid 2.4 ns either side of every clk_rx edge at the pins
set rx_ports [get_ports {rx_iq* rx_mark*}]
set_input_delay -clock clk_rx -max 5.4125 $rx_ports
set_input_delay -clock clk_rx -min 2.4 $rx_ports
set_input_delay -clock clk_rx -clock_fall -add_delay -max 5.4125 $rx_ports
set_input_delay -clock clk_rx -clock_fall -add_delay -min 2.4 $rx_ports

# transmit lanes
# data must be valid 4.2 ns either side of every rising clk_tx edge at the pins
set tx_ports [get_ports {tx_amp* tx_phase* tx_valid*}]
set_output_delay -clock clk_tx -max 4.2 $tx_ports
set_output_delay -clock clk_tx -min -4.2 $tx_ports

# ahb
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 9.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 8.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# events
set outside [at_mean_arrival clk_tmg]
set_input_delay {*}$outside -max 7.0 [get_ports evt_pulse*]
set_input_delay {*}$outside -min 0.0 [get_ports evt_pulse*]

# scan ports
# The chains do not shift in functional operation, but each scan output still follows
# its chain's last flop, so every scan port is timed against its chain's clock, with
# 2 ns outside the block.
foreach {clock names} $scan_port_groups {
  port_budget $clock $names 2.0 0.0
}
