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
# The tester drives and strobes each pin against the clock of the logic behind it. The
# scan ports go to the domains in a fixed order, west to east, as the flow's
# scan_port_domains gives them: chains 0 to 2 in clk_rx, 3 to 13 in clk_core, 14 in hclk
# and 15 in clk_tmg.
set functional_ports {
  clk_core {tx_amp* tx_phase* tx_valid*}
  clk_rx {rx_iq* rx_mark*}
  hclk {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp}
  clk_tmg {evt_pulse*}
}
foreach {clock names} $functional_ports {
  port_budget $clock [concat [dict get $scan_port_groups $clock] $names] 10.0 0.0
}
