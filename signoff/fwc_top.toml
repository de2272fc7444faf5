# Fluorite-FWC top sign-off
include = "signoff/fwc_top.limits.toml"
design = "designs/fwc_top.json"
# Each tool's time-out taken twice. The bench's reset_min run on the final
# netlist took 18.6 to 19.3 minutes of its 20 in the whole run of r10, and
# ran out in three of four starts in the release run beside other jobs.
patience = 2

# The bank's views, one Liberty file for each corner
[vars]
bank_views = "build/flow/bank/views"
bank_slow = "ss"
bank_typical = "tt"
bank_fast = "ff"

[files]
synth = "build/flow/top/synth.v"
def = "build/flow/top/final.def"
gds = "build/flow/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwc_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fwc_bank"
lef = "$bank_views/fwc_bank.lef"
gds = "build/flow/bank/final.gds"
lib = { slow = "$bank_views/fwc_bank_$bank_slow.lib", typical = "$bank_views/fwc_bank_$bank_typical.lib", fast = "$bank_views/fwc_bank_$bank_fast.lib" }

# Scan ports in functional mode, where the chains do not shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.write_gray*", "g_lane*.u_lane_rx.read_gray*",
        "u_lane_tx.lanes*.fifo.write_gray*", "u_lane_tx.lanes*.fifo.read_gray*"]
reason = "Gray pointers of the elastic buffers and the lane FIFOs, each bus into its own two-stage fwc_sync"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane_rx.rows*.word*", "u_lane_tx.lanes*.fifo.rows*.word*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through fwc_reset_sync in each domain that they reach"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the top's own scan_out bits low"

[power]
# The mask macros sit inside the bank, whose own run takes their power
macro_mw.fakeram7_64x256 = 2.5

# Committed hand-off views against those that make handoff builds. The
# manifest is left out: it names the commit that it was built from, which
# is never the commit that holds it.
[[rebuilt]]
committed = "handoff/fwc_top.lef"
built = "build/handoff/fwc_top.lef"

[[rebuilt]]
committed = "handoff/fwc_top_*.lib"
built = "build/handoff/fwc_top_*.lib"

[[rebuilt]]
committed = "handoff/fwc_top.*.sdc"
built = "build/handoff/fwc_top.*.sdc"
