# Repair and antennas after global route

# repair slew and load on the global routes
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# setup and hold on the global routes, hold with the hold-fix list
estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/platform/hold_repair.tcl
repair_setup_and_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental

# buffer the scan enable's tree on the global routes
global_route -start_incremental
set scan_enable_estimate -global_routing
source $::env(FLOW_DIR)/scan_enable_repair.tcl
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
global_route -end_incremental

# The SRAM views carry antenna gate areas, so nets into the macros count too.
# Repair with a margin below the rule, since detailed routes come out longer.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
check_antennas

# report setup and hold on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
