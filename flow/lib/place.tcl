source flow/lib/common.tcl

read_stage 3_1_gplace
source flow/lib/rules.tcl
read_constraints func
set_dont_use $dont_use

# The test inputs are constant in this mode, and the repair leaves constant nets alone. They are
# freed for the electrical repair, so that the scan enable gets its buffer tree, and then held again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# long wires get repeaters every 500 um, as at global route
repair_design -max_wire_length 500
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_endpoints func

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
