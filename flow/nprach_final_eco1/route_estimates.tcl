# As in the final revision

source $::env(FLOW_DIR)/nprach_final/route_estimates.tcl
