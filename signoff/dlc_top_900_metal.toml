# Top level sign-off, 900 MHz grade after its metal-only ECO (revision 0x03)
include = ["signoff/dlc_top_900.limits.toml", "signoff/dlc_top_power.toml"]
design = "designs/dlc_top_900_metal.json"

[files]
synth = "build/dlc_top_900_metal/synth.v"
def = "build/dlc_top_900_metal/final.def"
gds = "build/dlc_top_900_metal/final.gds"

# The ECO connects spare cells that the routed grade top already holds, so
# every cell stays in its place, and only wires on M2 to M4 and vias on V1 to
# V3 change. M1 is left out of the kept layers: each new connection to a cell
# pin lands a V1 via, whose M1 enclosure counts as a new shape on M1.
[frozen]
start = "build/dlc_top_900/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "revision 0x03 adds FLAGS bit 6: fourteen spare cells of the islands near the round tagger and the register block, two of them flops, are connected to the kept nets of the tagger's lane enables and page terms, the FLAGS decode, the read value's bit 6, access_wdata[6] and the core reset, the readers of the read value's bit 6 move to the new term, and the readers of the revision's bit 0 move from its TIELO net to bit 1's TIEHI net; wires change on M2 to M4 and vias on V1 to V3, whose V1 vias add their M1 enclosures on the cells' M1 pins"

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
