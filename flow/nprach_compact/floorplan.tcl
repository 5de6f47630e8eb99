# NPRACH compact derivative floorplan

# Place the macros, keep-out, rows and pins by the base revision's rules in this level's outline
source $flow_dir/nprach/floorplan.tcl
puts "floorplan: channel A [format %.2f $channel_a] um, channel B [format %.2f $channel_b] um"
