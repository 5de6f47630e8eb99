# NPRACH detector, final revision after metal-only change 1, laid out from its own RTL in the final
# revision's outline

include = ["signoff/nprach_final_eco1.limits.toml", "signoff/power_sources.toml"]
design = "designs/nprach_final_eco1.json"

# The layout that is judged; -D stage=3_place points the crossing and early checks at the placed database
[vars]
stage = "6_final"

[files]
synth = "build/nprach_final_eco1/1_synth.v"
odb = "build/nprach_final_eco1/$stage.odb"
gds = "build/nprach_final_eco1/6_final.gds"

# The level is built in the base revision's outline, with its pins, as the final revision is
[frozen]
start = "build/nprach/3_place.odb"
keep = ["pins", "pin_order", "outline"]
reason = "The level drops into the base revision's place on the chip. Pins: the chip routes to every pin's layer and shape as the base revision has it. Pin order: the chip's bus routing follows the base's order of the pins along each edge. Outline: the die and core are the base's, which the chip's floorplan reserves."

# Both SRAMs from the kit's SRAM library, whose 1P Liberty states the read-data load limit in pF
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["flow/nprach_final/nprach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nprach/nprach_shift.sdc"]

# Scan flops, chains and their ports are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after global placement"

# Shift bypasses the reset synchronizers and drives every register's reset from the ports
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the tester drives both resets, which reach the registers through the bypass multiplexers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port reaches only the first stage of its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.event_toggle", "u_core_reset.stages[2]", "u_ring_reset.stages[2]", "cfg_valid", "occ_correlating", "occ_estimating"]
reason = "handshake request and acknowledge, event toggles, each domain's reset into the other, and the status levels, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_config"]
reason = "the configuration word is held from request to acknowledge and captured only when the synchronized request rises"

# Synthesis merges these with address_lane
[[retimed]]
registers = ["g_bank[6].u_bank.address_lane_select", "g_bank[7].u_bank.address_lane_select"]
reason = "banks 6 and 7 are served by the pool of one lane, where address_lane_select always equals address_lane, and synthesis merges the two registers into address_lane"

# Report bits that are constant by construction
[[allow]]
what = "constant_output"
names = ["rpt_data[23]", "rpt_data[24]"]
reason = "the timing advance is at most 443 (delay candidates end at 200 samples), so its bits 10 and 9 (rpt_data[24:23]) are always zero"
