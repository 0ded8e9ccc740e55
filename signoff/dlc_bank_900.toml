# Bank partition sign-off, 900 MHz speed grade
include = "signoff/dlc_bank_900.limits.toml"
design = "designs/dlc_bank_900.json"

[files]
synth = "build/dlc_bank_900/synth.v"
def = "build/dlc_bank_900/final.def"
gds = "build/dlc_bank_900/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/dlc_bank.sdc"]
vars = { SIGNOFF_MODE = "func", DLC_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["sdc/dlc_bank.sdc"]
vars = { SIGNOFF_MODE = "shift", DLC_GRADE = "900" }

# Bank port budget of the grade, derived in the plan's section on the speed
# grade: the scan inputs' hold budget is the loosest, the functional inputs'
# tighter
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.010, 0.50]
output_ns = [-0.06, 0.55]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.025, 0.50]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [-0.025, 0.50]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [-0.025, 0.50]

# The scan inputs, which the top's chains reach later in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.010, 0.825]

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
