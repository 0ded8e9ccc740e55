# Top level sign-off
include = ["signoff/dlc_top.limits.toml", "signoff/dlc_top_power.toml"]
design = "design.json"

[files]
synth = "build/dlc_top/synth.v"
def = "build/dlc_top/final.def"
gds = "build/dlc_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/dlc_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/dlc_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan ports in functional mode: registered at both ends, timed against clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.30]

[[macro]]
name = "dlc_bank"
lef = "build/dlc_bank/dlc_bank.lef"
gds = "build/dlc_bank/final.gds"
lib = { slow = "build/dlc_bank/dlc_bank_slow.lib", fast = "build/dlc_bank/dlc_bank_fast.lib", typical = "build/dlc_bank/dlc_bank_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "outside reset pins, synchronized in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
