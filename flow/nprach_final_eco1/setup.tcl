# NPRACH final revision after metal-only change 1: laid out from its own RTL in the final revision's
# outline, with its pins, macros, grid and flow. The metal-only edit of the final revision's routed
# database that this level was first built by is kept in metal_change/ and no longer runs.

source $flow_dir/nprach_final/setup.tcl

# Not a metal-only change of the final revision's layout: the floorplan check holds it as a revision
set own_layout 1
