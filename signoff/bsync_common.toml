# SETTINGS OF BOTH GRADES
# The 160 and 142 MHz configurations sign off one layout and include this
# file beside their own limits.
# The rtl check's second ABC step (conflict limit 3,000) took 3.5 min in
# r16 and 5.6 min in 1.1's check; a busy machine ran past the 6 min that
# patience 3 gives it, and its points then fell to random cycles. Six
# gives that step 12 min.
patience = 6

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bsync.v"
def = "$flow/final/bsync.def"
gds = "$flow/final/bsync.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload"

# SHIFT MODE PORT BUDGETS
# Derived in the plan's section on scan port budgets. The data ports keep
# their functional budgets in the shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["eq_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["mac_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.rd_ptr_gray_q", "u_egress_fifo.wr_packets_gray_q", "u_ingress_fifo.rd_ptr_gray_q", "u_ingress_fifo.wr_packets_gray_q"]
reason = "Gray-coded FIFO pointers and packet counts, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
reason = "outside reset of clk_core, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.meta_q", "u_fab_reset_sync.sync_q"]
reason = "outside reset of clk_fab, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core_reset_sync.sync_q", "u_fab_reset_sync.sync_q"]
to = ["u_core_reset_fab_sync.meta_q", "u_fab_reset_core_sync.meta_q"]
reason = "each domain's synchronized reset is sampled by a two-flop synchronizer in the other domain, which resets that domain's north logic on its own edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core_reset_sync.sync_q"]
to = ["u_mac_if.core_seen_q", "mac_in_ready"]
reason = "the core reset must act on the clk_fab ports at once: the port hold samples it once a clk_fab edge in one flop, whose settling time make mtbf measures, with a whole clk_fab cycle before the port buffer or the hold takes it; mac_in_ready drops with it through a gate, since the ingress FIFO's read side is cleared at once, and rises only with the clk_fab north logic"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_fab_reset_sync.sync_q"]
to = ["u_cfg_regs.drops_clear_q", "u_cfg_regs.missed_clear_q"]
reason = "one-flop samplers, whose settling time make mtbf measures: a counter clear is cut by the fabric reset in its write cycle through one flop each, which has a whole clk_core cycle to settle before the counter takes it"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.g_word*.word_q", "u_ingress_fifo.g_word*.word_q"]
reason = "FIFO words are read only behind the synchronized packet count, so they are stable when taken"
