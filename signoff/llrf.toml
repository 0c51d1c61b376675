include = "signoff/llrf.limits.toml"
design = "design.json"
patience = 4

# the flow's ECO stage reads this run's extraction of the routed database
# (-D layout=build/llrf/12_route.odb --only parasitics)
[vars]
layout = "build/llrf/final.odb"

[files]
synth = "build/llrf/1_synth.v"
odb = "$layout"
gds = "build/llrf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llrf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrf.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/llrf/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/llrf/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the SRAM views ask 0.04 ns of slew on these pins, which no cell meets; the SDC's
# max_transition holds there instead
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the kit's typical SRAM view limits address and mask slew to 0.04 ns, below any cell's output"

# budgets that the specification leaves open: hresetn is timed like the other AHB inputs,
# in shift every functional port gets the scan budget, and in func the scan ports, which
# do not shift, get 2 ns outside the block
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the scan ports stand in the RTL with the outputs tied low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on NONSEQ and SEQ alike, so only htrans[1] tells an active transfer from IDLE and BUSY (interface description, AHB behaviour)"

# clock-domain crossings, as the specification's Clocks and Resets sections give them
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_lane.read_gray", "g_lane[*].u_rx_lane.write_gray", "u_ahb_bridge.acknowledge_toggle", "u_ahb_bridge.request_toggle", "u_ahb_bridge.core_ready", "u_events.toggle"]
reason = "Gray-coded receive FIFO pointers, the bridge's request and acknowledge toggles, its core-ready level and the event toggles, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asserted and released on clock edges by two-flop synchronisers without a clear in clk_core and hclk, and is asserted at once and released through a two-flop synchroniser in clk_rx and clk_tmg, where it clears only the FIFO pointers, their synchronisers and the event toggles"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
modes = ["func"]
reason = "the capture reset is released through a two-flop synchroniser in clk_rx"

[[crossing]]
scheme = "reset"
from = ["rst_tmg_n"]
modes = ["func"]
reason = "the event sampling reset is released through a two-flop synchroniser in clk_tmg"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx_lane.g_entry[*].word"]
to = ["g_lane[*].u_rx_lane.sample_i", "g_lane[*].u_rx_lane.sample_mark", "g_lane[*].u_rx_lane.sample_q", "g_lane[*].u_rx_lane.sample_restart"]
reason = "receive FIFO words, read in clk_core only at entries that the synchronised write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_addr", "u_ahb_bridge.held_wdata", "u_ahb_bridge.held_write"]
to = ["u_ahb_bridge.copy_addr", "u_ahb_bridge.copy_wdata", "u_ahb_bridge.copy_write"]
reason = "the bridge's held request, stable from the request toggle until the acknowledge, copied into clk_core registers on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.response_data"]
to = ["u_ahb_bridge.read_data"]
reason = "the read response, written in clk_core before the acknowledge toggle and taken in hclk on the synchronised acknowledge"
