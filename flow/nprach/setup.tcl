# NPRACH detector flow setup

# Design
set top nprach
set clocks {clk ring_clk}
set sdc_files(func) $flow_dir/nprach/nprach_func.sdc
set sdc_files(shift) $flow_dir/nprach/nprach_shift.sdc

# Runs repeat exactly only with a fixed thread count
set threads 8

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set site CoreSite

# Corners
set corners {slow fast}
set corner_cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set corner_macro_suffix(slow) slow_1p08V_125C
set corner_macro_suffix(typ) typ_1p20V_25C

# The SRAMs have no m40C view, so the fast corner pairs the cells' m40C with their m55C.
set corner_macro_suffix(fast) fast_1p32V_m55C

# Synthesis
set synth_clock_ps 8333
set synth_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set abc_script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Outline frozen with the RTL: 51.0% of the free core for the cell area of the routed trial outline
# (1,251,998 um2), widened from 2591.52 um at the same height
set die_width 2636.16
set die_height 1621.62
set core_margin_x 7.68
set core_margin_y 7.56

# Utilization of the routed layout: 51% at RTL freeze, which the routed base reached at 49.96%
set utilization_range {49.0 51.0}

# Floorplan rows and channels
set channel_a_height 370.0
set corridor_min 40.0
set keepout_width_fraction 0.20
set keepout_height_fraction 0.30
set macro_halo 1.0

# Keep the rows 9 sites from the SRAMs' side edges, whose wells and buried n-layer reach the edge
# and need 1.8 to 3.2 um of p-well to a cell's n-well (NW.b1, NBL.c, NBL.d)
set macro_side_halo 4.32
set capture_depth 25.0
set port_register_depth 25.0
set south_port_rows 8

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pins_west {smp_valid smp_ready smp_tag* smp_i* smp_q* scan_en scan_mode scan_in* scan_out*}
set pins_east {occ_strobe rpt_valid rpt_ready rpt_data*}
set pins_south {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}

# Power grid
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 25.2
set topmetal1_width 3.6
set topmetal1_pitch 75.6
set topmetal1_offset 18.0

# Scan
set test_controls {scan_en scan_mode}
set test_value(func) 0
set test_value(shift) 1
set scan_chains(clk) {0 1 2 3 4 5 6}
set scan_chains(ring_clk) {7}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set place_density 0.60
set place_pad 1
set scan_band 40.0

# Paths reported by name, registers given as regular expressions
set named_paths {
  "CORDIC angle loop" {-from {u_estimator\.angle\[[0-9]+\].*} -to {u_estimator\.angle\[[0-9]+\].*}}
}

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set sram_early_max 0.4
set clock_wire_max 400

# Repair
set setup_margin 0.05
set hold_margin 0.1
set route_setup_margin 0.02
set route_hold_margin 0.03
set slew_margin 20
set cap_margin 20

# Extraction, with the kit's capacitance spread at the slow and fast corners
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance(slow) 1.12
set corner_capacitance(fast) 0.88

# Routing
set signal_layers Metal1-Metal5
set route_layers Metal2-Metal5
set clock_route_layers $route_layers
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_iterations 64
set fix_route_iterations 20

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
