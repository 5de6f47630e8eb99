# NPRACH compact derivative settings

source $flow_dir/nprach/setup.tcl
set sdc_files(func) $flow_dir/nprach_final/nprach_func.sdc

# Outline for about 55% with the final revision's routed cells, at a core aspect ratio of 1.7
set die_width 2598.24
set die_height 1534.68

# Channels A and B as even as the rows allow, with B the taller
set channel_a_height 331.0

# Utilization of the routed layout, spares aside
set utilization_range {54.0 56.0}

# Place at the final revision's target density relative to the utilization, 0.60 x 55 / 49.85. At 0.60
# the placer spread 112 of the 160 sample_count registers of channel A into channel B, and paths from
# their logic round the macro rows read -3.2 ns at global route.
set place_density 0.66

# Route the clock nets on Metal3 and above, so that a clock wire on Metal2 is only a sink's pin access
# and never runs across a spare group
set clock_route_layers Metal3-Metal5

# Hold every clock wire off the spare pins but the spare flops' own clock pins
set spare_clock_free 1
