include = "signoff/llrf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/llrf/1_synth.v"
odb = "build/llrf/final.odb"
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
# and in shift every functional port gets the scan budget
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
names = ["rx_mark[1]", "rx_mark[2]", "rx_mark[3]", "rx_mark[4]"]
reason = "the revolution marker is used on the beam lane only, and the markers of the cavity lanes 1 to 4 are ignored by specification"
