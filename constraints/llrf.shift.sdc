# clocks
# the tester runs every clock input at 25 MHz while the chains shift
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name clk_tmg -period 40.0 [get_ports clk_tmg]

# clk_tx is clk_core through u_clk_tx_inv, so its rising edge is the falling edge of clk_core
create_generated_clock -name clk_tx -source [get_ports clk_core] -divide_by 1 -invert [get_ports clk_tx]

# uncertainty
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# the tester holds test_mode and scan_en high while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/llrf.common.sdc

# ports
# the tester drives and strobes every pin against clk_core while the chains shift
set outside [at_mean_arrival clk_core]
set inputs [get_ports {scan_in* rx_iq* rx_mark* hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready evt_pulse*}]
set outputs [get_ports {scan_out* tx_amp* tx_phase* tx_valid* ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
