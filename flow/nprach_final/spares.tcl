# NPRACH final revision spare cell plan, read by the spares step of placement and by the floorplan check.
# The plan and its reasons are in the flow notes, "Spare cells".

# A group is one complete set. Each entry: kind, master, count.
set spare_group {
  inv   sg13g2_inv_1     2
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  aoi21 sg13g2_a21oi_1   1
  oai21 sg13g2_o21ai_1   1
  xor2  sg13g2_xor2_1    1
  mux2  sg13g2_mux2_1    1
  buf   sg13g2_buf_4     1
  flop  sg13g2_sdfrbpq_1 2
  tielo sg13g2_tielo     2
  tiehi sg13g2_tiehi     2
}

# Every spare input and the tie cell of its group that holds it, at most 8 loads a tie cell (the
# global-route tie split leaves a tie net of 8 or fewer loads alone). A spare flop is held out of any
# chain with its scan enable low, and from reset with RESET_B high; its clock pin is on clk.
set spare_ties {
  inv_0/A tielo_0     inv_1/A tielo_0
  nor2_0/A tielo_0    nor2_0/B tielo_0    nor2_1/A tielo_0    nor2_1/B tielo_0
  aoi21_0/A1 tielo_0  aoi21_0/A2 tielo_0
  aoi21_0/B1 tielo_1  xor2_0/A tielo_1    xor2_0/B tielo_1    buf_0/A tielo_1
  flop_0/D tielo_1    flop_1/D tielo_1    flop_0/SCE tielo_1  flop_1/SCE tielo_1
  nand2_0/A tiehi_0   nand2_0/B tiehi_0   nand2_1/A tiehi_0   nand2_1/B tiehi_0
  oai21_0/A1 tiehi_0  oai21_0/A2 tiehi_0  oai21_0/B1 tiehi_0
  mux2_0/A0 tiehi_1   mux2_0/A1 tiehi_1   mux2_0/S tiehi_1
  flop_0/RESET_B tiehi_1 flop_1/RESET_B tiehi_1 flop_0/SCD tiehi_1 flop_1/SCD tiehi_1
}
set spare_tie_pin(tielo) L_LO
set spare_tie_pin(tiehi) L_HI
set spare_tie_loads_max 8

# Cells of a group on three rows about its centre
set spare_rows {
  below  {flop_0 tielo_0 tiehi_0}
  middle {inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 aoi21_0 oai21_0 xor2_0 mux2_0 buf_0}
  above  {flop_1 tielo_1 tiehi_1}
}
set spare_half_width_um 14.5

# Largest Manhattan distance from a placed logic cell's centre to the centre of the nearest complete
# group (derived in the flow notes from what a changed path can afford at 120 MHz), and the margin that
# the sites keep below it
set spare_distance_um 200.0
set spare_site_margin_um 15.0

# Density: no group is the nearest of more than this weight of logic cells. Cells of the final drop's
# change-prone logic weigh more: the registers below and their fan-in cones down to this many levels.
set spare_capacity 2000
set spare_weight 4.0
set spare_cone_depth 6
set spare_registers {
  {^u_estimator\.}
  {offset_(enable|limit)}
  {^u_report_fifo\.entries\[[0-9]+\]\[[0-5]\]\$}
  {^rpt_data\[[0-5]\]\$}
}

# Barred: the keep-out, each macro grown by this halo, and the port and capture register regions
set spare_macro_halo_um 10.0

# Names
set spare_prefix spare_g
proc spare_name {group member} {
  return [format "spare_g%03d_%s" $group $member]
}
proc is_spare {name} {
  return [regexp {^spare_g[0-9]+_} $name]
}
