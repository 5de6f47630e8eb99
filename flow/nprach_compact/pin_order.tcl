# Pins of the final revision along each edge, in order, with the segment that the pin script gives each edge.
# Written by scripts/write_pin_order.tcl from the final revision's routed database; do not edit.
# Each pin: position along the edge (um), name, layer, width and height (um)
set final_pin_segment(west) {232.33 596.02}
set final_pins(west) {
  {232.260 scan_in[7] Metal3 0.720 0.200}
  {474.180 smp_i[3] Metal3 0.720 0.200}
  {477.960 smp_i[5] Metal3 0.720 0.200}
  {481.740 smp_i[1] Metal3 0.720 0.200}
  {485.520 smp_q[1] Metal3 0.720 0.200}
  {489.300 smp_q[0] Metal3 0.720 0.200}
  {493.080 smp_i[4] Metal3 0.720 0.200}
  {496.860 smp_q[3] Metal3 0.720 0.200}
  {500.640 smp_i[0] Metal3 0.720 0.200}
  {504.420 smp_i[2] Metal3 0.720 0.200}
  {508.200 smp_q[2] Metal3 0.720 0.200}
  {511.980 smp_ready Metal3 0.720 0.200}
  {515.760 smp_tag[2] Metal3 0.720 0.200}
  {519.540 smp_tag[1] Metal3 0.720 0.200}
  {523.320 smp_tag[0] Metal3 0.720 0.200}
  {527.100 smp_i[11] Metal3 0.720 0.200}
  {530.880 smp_i[10] Metal3 0.720 0.200}
  {532.560 scan_in[2] Metal3 0.720 0.200}
  {534.660 smp_i[9] Metal3 0.720 0.200}
  {538.440 smp_i[8] Metal3 0.720 0.200}
  {542.220 smp_i[7] Metal3 0.720 0.200}
  {546.000 smp_i[6] Metal3 0.720 0.200}
  {549.780 smp_q[11] Metal3 0.720 0.200}
  {551.460 smp_valid Metal3 0.720 0.200}
  {553.560 smp_q[10] Metal3 0.720 0.200}
  {557.340 smp_q[9] Metal3 0.720 0.200}
  {561.120 smp_q[8] Metal3 0.720 0.200}
  {564.060 smp_q[7] Metal3 0.720 0.200}
  {565.740 smp_q[5] Metal3 0.720 0.200}
  {567.420 smp_q[6] Metal3 0.720 0.200}
  {569.100 scan_mode Metal3 0.720 0.200}
  {570.780 smp_q[4] Metal3 0.720 0.200}
  {572.460 scan_out[7] Metal3 0.720 0.200}
  {574.140 scan_out[6] Metal3 0.720 0.200}
  {575.820 scan_out[5] Metal3 0.720 0.200}
  {577.500 scan_out[4] Metal3 0.720 0.200}
  {579.180 scan_out[3] Metal3 0.720 0.200}
  {580.860 scan_out[2] Metal3 0.720 0.200}
  {582.540 scan_out[1] Metal3 0.720 0.200}
  {584.220 scan_out[0] Metal3 0.720 0.200}
  {585.900 scan_in[6] Metal3 0.720 0.200}
  {587.580 scan_in[5] Metal3 0.720 0.200}
  {589.260 scan_in[4] Metal3 0.720 0.200}
  {590.940 scan_in[3] Metal3 0.720 0.200}
  {592.620 scan_in[1] Metal3 0.720 0.200}
  {594.300 scan_in[0] Metal3 0.720 0.200}
  {595.980 scan_en Metal3 0.720 0.200}
}
set final_pin_segment(east) {825.79 1129.0}
set final_pins(east) {
  {826.560 rpt_data[0] Metal3 0.720 0.200}
  {828.240 rpt_data[1] Metal3 0.720 0.200}
  {829.920 rpt_data[23] Metal3 0.720 0.200}
  {831.600 rpt_data[24] Metal3 0.720 0.200}
  {833.280 rpt_valid Metal3 0.720 0.200}
  {834.960 rpt_data[2] Metal3 0.720 0.200}
  {836.640 rpt_data[3] Metal3 0.720 0.200}
  {838.320 rpt_data[4] Metal3 0.720 0.200}
  {840.000 rpt_data[5] Metal3 0.720 0.200}
  {848.400 rpt_ready Metal3 0.720 0.200}
  {859.740 occ_strobe Metal3 0.720 0.200}
  {931.560 rpt_data[12] Metal3 0.720 0.200}
  {935.340 rpt_data[10] Metal3 0.720 0.200}
  {939.120 rpt_data[17] Metal3 0.720 0.200}
  {942.900 rpt_data[19] Metal3 0.720 0.200}
  {946.680 rpt_data[18] Metal3 0.720 0.200}
  {950.460 rpt_data[16] Metal3 0.720 0.200}
  {954.240 rpt_data[27] Metal3 0.720 0.200}
  {965.580 rpt_data[20] Metal3 0.720 0.200}
  {969.360 rpt_data[21] Metal3 0.720 0.200}
  {984.480 rpt_data[15] Metal3 0.720 0.200}
  {988.260 rpt_data[25] Metal3 0.720 0.200}
  {992.040 rpt_data[28] Metal3 0.720 0.200}
  {995.820 rpt_data[22] Metal3 0.720 0.200}
  {999.600 rpt_data[14] Metal3 0.720 0.200}
  {1003.380 rpt_data[11] Metal3 0.720 0.200}
  {1007.160 rpt_data[9] Metal3 0.720 0.200}
  {1010.940 rpt_data[13] Metal3 0.720 0.200}
  {1014.720 rpt_data[30] Metal3 0.720 0.200}
  {1026.060 rpt_data[7] Metal3 0.720 0.200}
  {1041.180 rpt_data[31] Metal3 0.720 0.200}
  {1044.960 rpt_data[26] Metal3 0.720 0.200}
  {1048.740 rpt_data[8] Metal3 0.720 0.200}
  {1052.520 rpt_data[6] Metal3 0.720 0.200}
  {1056.300 rpt_data[29] Metal3 0.720 0.200}
}
set final_pin_segment(south) {1379.66 1941.99}
set final_pins(south) {
  {1386.240 rst_n Metal2 0.200 0.720}
  {1388.160 ring_rst_n Metal2 0.200 0.720}
  {1400.640 ring_clk Metal2 0.200 0.720}
  {1402.560 ring_in_valid Metal2 0.200 0.720}
  {1404.960 ring_in_start Metal2 0.200 0.720}
  {1413.600 ring_out_valid Metal2 0.200 0.720}
  {1424.160 ring_out_start Metal2 0.200 0.720}
  {1428.000 ring_in_data[1] Metal2 0.200 0.720}
  {1436.640 ring_out_data[5] Metal2 0.200 0.720}
  {1444.800 ring_in_data[4] Metal2 0.200 0.720}
  {1450.080 ring_out_data[7] Metal2 0.200 0.720}
  {1461.600 ring_out_data[3] Metal2 0.200 0.720}
  {1468.320 ring_out_data[4] Metal2 0.200 0.720}
  {1473.600 ring_in_data[0] Metal2 0.200 0.720}
  {1485.120 ring_in_data[6] Metal2 0.200 0.720}
  {1502.880 ring_out_data[6] Metal2 0.200 0.720}
  {1613.760 ring_in_data[3] Metal2 0.200 0.720}
  {1674.240 ring_out_data[1] Metal2 0.200 0.720}
  {1695.840 ring_out_data[0] Metal2 0.200 0.720}
  {1904.160 ring_in_data[7] Metal2 0.200 0.720}
  {1911.840 ring_in_data[5] Metal2 0.200 0.720}
  {1924.320 ring_out_data[2] Metal2 0.200 0.720}
  {1926.240 ring_in_data[2] Metal2 0.200 0.720}
  {1941.600 clk Metal2 0.200 0.720}
}
