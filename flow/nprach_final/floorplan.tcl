# NPRACH final revision floorplan

# Stop without the base revision's layout, or on a die or core other than its own
if {![info exists base_macros]} {
  utl::error FLW 60 "$base_layout not found, place the base revision first"
}
set block [ord::get_db_block]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]
  if {$microns ne [set base_$kind]} {
    utl::error FLW 61 "$kind $microns differs from the base revision's [set base_$kind]"
  }
}

# Place each macro where the base revision's placed database has it, ignoring the place that the base
# script works out, and keep the base script's keep-out, rows and pins
set base_places {}
foreach {name master x y orient} $base_macros {
  dict set base_places $name [list $master $x $y $orient]
}
rename place_macro place_macro_at
proc place_macro {args} {
  global base_places
  set name [lindex $args [expr {[lsearch -exact $args -macro_name] + 1}]]
  if {![dict exists $base_places $name]} {
    utl::error FLW 62 "macro $name is not in the base revision's layout"
  }
  lassign [dict get $base_places $name] master x y orient
  place_macro_at -macro_name $name -location [list $x $y] -orientation $orient -exact
  dict unset base_places $name
}
source $flow_dir/nprach/floorplan.tcl
rename place_macro {}
rename place_macro_at place_macro
if {[dict size $base_places]} {
  utl::error FLW 63 "macros of the base revision left unplaced: [dict keys $base_places]"
}
puts "floorplan: die, core and [expr {[llength $base_macros] / 5}] macros as in the base revision"
