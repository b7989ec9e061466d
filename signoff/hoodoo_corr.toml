include = ["signoff/hoodoo_corr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# Corners on the graded views
# make grade writes these copies, with every max_transition at most 1.0 ns.
# The SRAMs' fast view is characterized at -55 C and is matched to the fast
# corner by its role.
[[corner]]
name = "slow_1p08V_125C"
lib = ["build/grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/grade/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/grade/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "build/grade/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/grade/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "build/grade/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/grade/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/grade/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_fanout = 8

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two flops in each clock that they reset (u_core_reset and u_bridge.u_reg_reset_copy in clk_core, u_reg_reset and u_bridge.u_core_reset_copy in clk_reg); the clk_reg copy of the core reset also resets u_bridge.u_ack_live_sync, which only reg_ack reads, and reaches the bridge's other decisions only through the two-flop synchronizer u_bridge.u_core_alive_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes each reset straight from its pin, so that scan controls every flop, and the tester times it against the shift clocks"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.core_ack"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_we*", "u_bridge.access_addr*", "u_bridge.access_wdata*", "u_bridge.held_id*", "u_bridge.held_rdata*"]
reason = "the access is loaded with the request and held until the acknowledge, and the read data is loaded with the acknowledge and held until the next access; each side takes them only after the level has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow puts one lockup latch (sg13g2_dllrq_1, reset tied high) where a scan chain passes from clk_reg flops to clk_core flops; it is transparent while clk_reg is low and holds the shifted bit through the high phase"

# Coverage exclusions
[[coverage.exclude]]
module = "corr_reg_bridge"
text = ["default: begin"]
reason = "the pattern matches the default arms of both state machines: host_state names all four codes of its two bits, so its default arm is never reached, and core_state has three named states in two bits, is reset asynchronously and is only ever assigned a named state, so the fourth code never occurs"

[[coverage.exclude]]
module = "corr_sequencer"
text = ["default: begin"]
reason = "each slot state has five named states in three bits, is reset asynchronously and is only ever assigned a named state, so the other three codes never occur"
