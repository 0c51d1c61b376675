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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the scan ports stand in the RTL with the outputs tied low"
