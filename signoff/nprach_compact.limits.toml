# NPRACH detector, compact derivative of the final revision after its first metal-only change: the specification's
# limits, the same as the final revision's, in the outline that gives the specification's about 55% after the final drop

kind = "block"
kit = "ihp-sg13g2"

# twice the specification's estimate for the final drop (about 8% over 30,000 cells); sign-off's size check allows
# 1.5 times this setting in the synthesized netlist (97,200), against about 60,300 for the final RTL after change 1
cells = 64800

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 120 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# register ring clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample link from the adjacent front end
[[timing.port]]
name = ["smp_valid", "smp_tag", "smp_i", "smp_q", "smp_ready"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# occasion strobe from the timing unit across the die
[[timing.port]]
name = ["occ_strobe"]
modes = ["func"]
input_ns = [0.0, 4.6]

# report link
[[timing.port]]
name = ["rpt_valid", "rpt_data", "rpt_ready"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# register ring, on ring_clk
[[timing.port]]
name = ["ring_in_valid", "ring_in_start", "ring_in_data", "ring_out_valid", "ring_out_start", "ring_out_data"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# any other timed port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every timed port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained sample rate: eight streams at 960 ksps
[[goal]]
figure = "bench_sustained_msps"
min = 7.68

# the compact outline: at most 4.000 mm2, the die that gives the final revision's routed cells (1,201,650 um2
# without spares and decaps) about 55% of the core less the macros and the keep-out, at an aspect ratio of about 1.6
[[goal]]
figure = "die_area_um2"
max = 4000000


# power of the workload run at full lane load, in functional mode at the typical corner, over the whole run
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload,revision=final"

# power target of the final revision: 10% below release 1.1, which spent 78.8 mW over the 4,945 us workload
# run, 389,800 nJ; the energy bound keeps a longer run from diluting the power figure
[[goal]]
figure = "power_mw"
max = 70.9

[[goal]]
figure = "workload_energy_nj"
max = 350800
