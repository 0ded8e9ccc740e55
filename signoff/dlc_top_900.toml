# Top level sign-off, 900 MHz speed grade
include = ["signoff/dlc_top_900.limits.toml", "signoff/dlc_top_power.toml"]
design = "designs/dlc_top_900.json"

[files]
synth = "build/dlc_top_900/synth.v"
def = "build/dlc_top_900/final.def"
gds = "build/dlc_top_900/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/dlc_top.sdc"]
vars = { SIGNOFF_MODE = "func", DLC_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["sdc/dlc_top.sdc"]
vars = { SIGNOFF_MODE = "shift", DLC_GRADE = "900" }

# Scan ports in functional mode: registered at both ends, timed against clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.30]

[[macro]]
name = "dlc_bank"
lef = "build/dlc_bank_900/dlc_bank.lef"
gds = "build/dlc_bank_900/final.gds"
lib = { slow = "build/dlc_bank_900/dlc_bank_slow.lib", fast = "build/dlc_bank_900/dlc_bank_fast.lib", typical = "build/dlc_bank_900/dlc_bank_typical.lib" }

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

# Inputs the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ing_record[60]", "ing_record[61]", "ing_record[62]", "ing_record[124]", "ing_record[125]", "ing_record[126]", "ing_record[188]", "ing_record[189]", "ing_record[190]", "ing_record[252]", "ing_record[253]", "ing_record[254]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "record bits 62:60 are reserved and ignored, and every register is at most 16 bits wide, so reg_wdata bits 31:16 are ignored"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_reg_port.request_level", "u_regs.answer_level"]
reason = "request and answer levels of the four-phase register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_reg_port.request_write", "u_reg_port.request_wdata", "u_reg_port.request_addr"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "request fields held stable while the request level is high, captured in clk after its synchronized level rises"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_regs.answer_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held stable while the answer level is high, captured in reg_clk after its synchronized level rises"
