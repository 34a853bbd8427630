# After global placement

source $::env(FLOW_DIR)/capture_flops.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/spares.tcl
