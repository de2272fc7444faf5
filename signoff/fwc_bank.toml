# Merge bank sign-off
include = "signoff/fwc_bank.limits.toml"
design = "designs/fwc_bank.json"

[files]
synth = "build/flow/bank/synth.v"
def = "build/flow/bank/final.def"
gds = "build/flow/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwc_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Port budgets, derived in the constraints document (Bank port budgets)
[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.025, 0.29]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [-0.025, 0.29]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.025, 0.29]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [-0.025, 0.29]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.5

# The bank's own testbench, for the status outputs that the top does not read
[[extra_bench]]
top = "fwc_bank_tb"
files = ["tb/fwc_bank_tb.sv"]
plusargs = ["+test=parked"]
timescale = "1ns/1ps"
