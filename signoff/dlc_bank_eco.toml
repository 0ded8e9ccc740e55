# Bank partition sign-off after the set-index hash ECO
include = "signoff/dlc_bank.limits.toml"
design = "designs/dlc_bank_eco.json"

[files]
synth = "build/dlc_bank_eco/synth.v"
def = "build/dlc_bank_eco/final.def"
gds = "build/dlc_bank_eco/final.gds"

# The ECO starts from the frozen bank's routed layout. Ports, pins, their
# order, the outline and the placement of every cell outside the hash and
# inverse-hash fences must not change, so that the bank's LEF and the top's
# layout stay valid.
[frozen]
start = "build/dlc_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  # old cones of the hash and inverse-hash instances
  "u_bank_in.g_hash*.u_set_hash.*",
  "u_drain.g_unhash*.u_unhash.*",
  "u_set_table.u_even.u_unhash.*",
  "u_set_table.u_odd.u_unhash.*",
  # repair cells inside the fences, on the old cones' internal nets
  "rebuffer914", "rebuffer915", "rebuffer916", "rebuffer917", "rebuffer918", "rebuffer919",
  "rebuffer920", "rebuffer921", "rebuffer922", "rebuffer923", "rebuffer924", "rebuffer925",
  "rebuffer926", "rebuffer927", "rebuffer928", "rebuffer929", "rebuffer930", "rebuffer931",
  "rebuffer932", "rebuffer933", "rebuffer934", "rebuffer935", "rebuffer936", "rebuffer937",
  "rebuffer938", "rebuffer939", "rebuffer940", "rebuffer941", "rebuffer942", "rebuffer943",
  "rebuffer944", "rebuffer945", "rebuffer946", "rebuffer947", "rebuffer948", "rebuffer949",
  "rebuffer950", "rebuffer951", "rebuffer952", "rebuffer953", "rebuffer954", "rebuffer955",
  "rebuffer956", "rebuffer957", "rebuffer958", "rebuffer959", "rebuffer960", "rebuffer961",
  "rebuffer962", "rebuffer963", "rebuffer964", "rebuffer965", "rebuffer966", "rebuffer967",
  "rebuffer968", "rebuffer969", "rebuffer970", "rebuffer971", "rebuffer972", "rebuffer973",
  "rebuffer974", "rebuffer975", "rebuffer976", "rebuffer977", "rebuffer978", "rebuffer979",
  "rebuffer980", "rebuffer981", "rebuffer982", "rebuffer983", "rebuffer1315", "rebuffer1316",
  "rebuffer1375", "rebuffer1376", "rebuffer1377", "rebuffer1378", "rebuffer1381", "rebuffer1382",
  "rebuffer1391", "rebuffer1392", "rebuffer1395", "rebuffer1396", "rebuffer1397", "rebuffer1398",
  "rebuffer1399", "rebuffer1400", "rebuffer1401", "rebuffer1402", "rebuffer1403", "rebuffer1404",
  "rebuffer1405", "rebuffer1406", "rebuffer1407", "rebuffer1408", "rebuffer1409", "rebuffer1410",
  "rebuffer1411", "rebuffer1412", "rebuffer1413", "rebuffer1620", "rebuffer1621", "rebuffer1623",
  "rebuffer1624", "rebuffer1625", "rebuffer1626", "rebuffer1627", "rebuffer1628", "rebuffer1629",
  "rebuffer1630", "rebuffer1631", "rebuffer1632", "rebuffer1634", "rebuffer1635", "rebuffer1636",
  "rebuffer1637", "rebuffer1638", "rebuffer1639", "rebuffer1640", "rebuffer1641", "rebuffer1643",
  "rebuffer1644", "rebuffer1645", "rebuffer1647", "rebuffer1648", "rebuffer2051", "rebuffer2052",
  "rebuffer2149", "rebuffer2150", "rebuffer2151", "rebuffer2152", "rebuffer2159", "rebuffer2163",
  "rebuffer2164", "rebuffer2165", "rebuffer2166", "rebuffer2167", "rebuffer2169", "rebuffer2185",
  "rebuffer2186", "rebuffer2188", "rebuffer2189", "rebuffer2190", "rebuffer2245", "rebuffer2246",
  "rebuffer2548", "rebuffer2549", "rebuffer2550", "rebuffer2551", "rebuffer2567", "rebuffer2586",
  "rebuffer2598", "rebuffer3291", "rebuffer3292", "rebuffer3293", "rebuffer3295", "rebuffer3296",
  "rebuffer3297", "rebuffer3298", "rebuffer3299", "rebuffer3543", "rebuffer3544", "rebuffer3545",
  "rebuffer3546", "remap2799", "remap2800", "remap2826", "remap2827", "remap2854",
  "remap2918", "remap2919", "remap2921", "remap3361", "remap3362", "remap3374",
  "remap3375", "remap3400", "remap3402", "remap3418", "remap3419", "remap3456",
  "remap3457", "remap3563", "remap3564", "remap3565", "remap3569", "remap3570",
  "remap3578", "remap3579",
  # repair cells outside the fences that fed only the old cones or hung only on their outputs
  "rebuffer469", "rebuffer1661", "rebuffer1698", "rebuffer2038", "rebuffer2091", "rebuffer2092",
  "rebuffer2093", "rebuffer2479", "rebuffer2480", "rebuffer2539", "rebuffer3289", "rebuffer3300",
  "rebuffer3301", "rebuffer3302",
]
reason = "the ECO removes the old cones in the two fences with the repair cells on their nets, and sweeps the repair cells outside that then drive nothing"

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
