# NPRACH compact derivative estimates against extraction

source $::env(FLOW_DIR)/nprach_final/route_estimates.tcl
