# Metal-only change 1 as a metal edit of the final revision's routed database

These scripts built level `nprach_final_eco1` up to release 1.4: they connected spare cells of the
final revision's released layout in Metal1 and above (`edit.tcl`), routed the changed nets with
every other net held (`route_changed.tcl`, with `../hold_nets.py`), spliced their wires in
(`splice.tcl`, `antenna_jumper.tcl`), compared the nets (`compare_nets.py`) and reported
(`report.tcl`). They name cells and nets of that layout, which the final revision's new layout
with the delay check no longer has, so make and CI no longer run them. The level is now laid out
from its own RTL in the final revision's outline and flow. They run as they stand, through
`make DESIGN=nprach_final_eco1 gds`, at commit 77c528c.
