source [file dirname [info script]]/setup.tcl

open_stage 7_repair.odb

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement

# Legalization moves the long-wire repeaters, so setup is repaired once more and the
# cells that changed are legalized again, with the test inputs free as in repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/8_detail_place.odb
