source [file dirname [info script]]/setup.tcl

open_stage 6_global_place.odb

# The test inputs are left free here, so that their nets are buffered and the
# shift-mode paths (the reset bypass, the scan enable) are repaired as well.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns -max

write_db $build/7_repair.odb
