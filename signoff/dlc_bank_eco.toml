# Bank partition sign-off after the set-index hash ECO
include = "signoff/dlc_bank.limits.toml"
design = "designs/dlc_bank_eco.json"

[files]
synth = "build/dlc_bank_eco/synth.v"
def = "build/dlc_bank_eco/final.def"
gds = "build/dlc_bank_eco/final.gds"

# The ECO starts from the frozen bank's routed layout and may change only the
# cells and fillers inside the hash and inverse-hash fences. The except list
# takes the names that the first ECO run prints.
# [frozen]
# start = "build/dlc_bank/final.def"
# keep = ["ports", "pins", "pin_order", "outline", "placement"]
# except = []
# reason = "the new mix is built from the fences' spare cells and refilled sites"

[[mode]]
name = "func"
sdc = ["sdc/dlc_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/dlc_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Bank port budget, derived in the plan's budget section
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.025, 0.60]
output_ns = [-0.06, 0.60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
