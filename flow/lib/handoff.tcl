# Hand-off views

source $::env(FLOW_DIR)/lib/common.tcl

# Load one corner and one mode a session. With several corners loaded, the fast timing view would take
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set corners [list $corner]
set ::clock_tree_built 1
file mkdir $build_dir/handoff

# Write the timing view from the functional constraints without their driving cell. With the driving
# cell on the clock port, every arc from the clock took its delay, 27 ps at the fast corner, which
# the top would count again behind its own clock tree and so read hold too optimistically.
if {$mode eq "model"} {
  set file [open $sdc_files(func)]
  set text [read $file]
  close $file
  if {![regsub -line -all {^set_driving_cell .*$} $text {} model_text]} {
    utl::error FLW 50 "no set_driving_cell in $sdc_files(func)"
  }
  set sdc_files(model) $build_dir/handoff/model.sdc.tmp
  set file [open $sdc_files(model) w]
  puts -nonewline $file $model_text
  close $file
  load_stage 6_final model
  read_spef -corner $corner $build_dir/6_final_$corner.spef
  read_constraints model
  file delete $sdc_files(model)
  write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $build_dir/handoff/${top}_$corner.lib
  file copy -force $build_dir/6_final_$corner.spef $build_dir/handoff/${top}_$corner.spef
  puts "handoff: wrote the $corner timing view and parasitics"
  exit
}

# Write the constraints as resolved on the extracted tree, so they need no helper script
load_stage 6_final $mode
read_spef -corner $corner $build_dir/6_final_$corner.spef
read_constraints $mode
write_sdc -no_timestamp $build_dir/handoff/${top}_${mode}_$corner.sdc

# Write the abstract, the netlists and the GDS once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/handoff/$top.lef
  write_verilog $build_dir/handoff/$top.v
  write_verilog -include_pwr_gnd $build_dir/handoff/${top}_pg.v
  file copy -force $build_dir/6_final.gds $build_dir/handoff/$top.gds
  puts "handoff: wrote the abstract, netlists and GDS"
}
