# NPRACH compact derivative spare cell plan

source $flow_dir/nprach_final/spares.tcl

# Put both flops in the lowest row of a group and the tie cells in the top one. With a flop above and
# one below the gates, the clock net that serves both crossed the gates' pins on Metal2, which made
# them unusable in the final revision's first metal-only change.
set spare_rows {
  below  {flop_0 flop_1}
  middle {inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 aoi21_0 oai21_0 xor2_0 mux2_0 buf_0}
  above  {tielo_0 tiehi_0 tielo_1 tiehi_1}
}
set spare_half_width_um 17.0
