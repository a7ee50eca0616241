[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_models.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram_models.v"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Ports that the specification leaves without a budget: scan outputs and the BIST levels are
# read by the tester, so they get the tile boundary's half period in the functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# In shift mode the tracking ports keep the scan ports' 20 ns, counted from the mean clock arrival like
# every shift budget. Their registers hang on the early branch, about 2 ns ahead of that mean at the
# slow corner. The outputs' lower bound of 2 ns is the functional one (0 ns from the core_clk pin)
# moved to the mean at the slow corner; the tracking side's registers take their scan input in shift.
[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The tracking port registers and the tracking cluster's spare flops run on their own early branch of
# core_clk, at most 0.6 ns from the clock pin, as "Crenel-LCR plan", section "Tracking port budget", asks.
[[timing.offset]]
name = ["u_trk_if.sample_in*", "u_trk_if.valid_in*", "u_trk_if.chip_in*", "u_trk_if.epoch_in*", "u_handover.trk_phase*", "u_handover.trk_lock*", "spare_trk_sdfrbpq_*"]
reason = "the tracking port registers, and the spare flops beside them for a later fix, are clocked from an early branch near the core_clk pin, which chip integration counts into the tracking side's budget"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot"]
reason = "the slave ignores the low address bits and the protection bits, and takes each access in its setup phase, as Crenel-LCR interface, section APB4 slave, says"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_bist_start_sync.stage1"]
reason = "an outside pin, asynchronous to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.ack", "u_apb_if.request", "u_regs.irq_level"]
reason = "the request and acknowledge toggles of the APB handshake and the interrupt level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is released through a synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset is released through a synchronizer in apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n"]
to = ["u_apb_reset_core.stage1"]
reason = "the crossing's core side takes the APB reset on core_clk edges, through a two-flop synchronizer that asserts and releases it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.response_data", "u_apb_if.response_err"]
reason = "read data and the error flag are held in core_clk registers until the acknowledge toggle has been taken"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.held_addr", "u_apb_if.held_strb", "u_apb_if.held_wdata", "u_apb_if.held_write"]
reason = "address, write data and strobes are held in apb_clk registers for the whole access, behind the request toggle"

# The density rules run on the GDS with its fill.
[decks]
density = true

[[goal]]
figure = "power_mw"
max = 30.0
