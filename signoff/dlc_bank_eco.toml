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
  "rebuffer980", "rebuffer981", "rebuffer982", "rebuffer983", "rebuffer1321", "rebuffer1322",
  "rebuffer1361", "rebuffer1362", "rebuffer1388", "rebuffer1389", "rebuffer1391", "rebuffer1392",
  "rebuffer1393", "rebuffer1394", "rebuffer1395", "rebuffer1396", "rebuffer1397", "rebuffer1400",
  "rebuffer1401", "rebuffer1402", "rebuffer1403", "rebuffer1404", "rebuffer1405", "rebuffer1406",
  "rebuffer1407", "rebuffer1408", "rebuffer1409", "rebuffer1410", "rebuffer1411", "rebuffer1412",
  "rebuffer1413", "rebuffer1414", "rebuffer1415", "rebuffer1416", "rebuffer1419", "rebuffer1420",
  "rebuffer1425", "rebuffer1426", "rebuffer1633", "rebuffer1634", "rebuffer1635", "rebuffer1636",
  "rebuffer1637", "rebuffer1638", "rebuffer1639", "rebuffer1640", "rebuffer1641", "rebuffer1642",
  "rebuffer1643", "rebuffer1644", "rebuffer1645", "rebuffer1646", "rebuffer1647", "rebuffer1648",
  "rebuffer1649", "rebuffer1652", "rebuffer1653", "rebuffer1654", "rebuffer1689", "rebuffer2065",
  "rebuffer2067", "rebuffer2187", "rebuffer2188", "rebuffer2210", "rebuffer2211", "rebuffer2212",
  "rebuffer2213", "rebuffer2214", "rebuffer2221", "rebuffer2222", "rebuffer2270", "rebuffer2279",
  "rebuffer2491", "rebuffer2492", "rebuffer2493", "rebuffer2504", "rebuffer2505", "remap2751",
  "remap2752", "remap2753", "remap2754", "remap2755", "remap2756", "remap2757",
  "remap2758", "remap2759", "remap2760", "remap2807", "remap2808", "remap2809",
  "remap2810", "remap2811", "remap2812", "remap2813", "remap2814", "remap2815",
  "remap2816", "remap2817", "remap2818", "remap2819", "remap2820", "remap2821",
  "remap2822", "remap2824", "remap2855", "remap2856", "remap2857", "remap2858",
  "remap2884", "remap2885", "remap2886", "remap2887", "remap2888", "remap2889",
  "remap2890", "remap2891", "remap2892", "remap2893", "remap2949", "remap2950",
  "remap2952", "remap2953", "remap3026", "remap3027", "remap3104", "remap3105",
  "remap3107", "remap3108", "remap3112", "remap3113", "remap3144", "remap3145",
  "remap6319",
  # repair cells outside the fences that fed only the old cones or hung only on their outputs
  "rebuffer1326", "rebuffer1327", "rebuffer1329", "rebuffer1330", "rebuffer1332", "rebuffer1333",
  "rebuffer1339", "rebuffer1663", "rebuffer1664", "rebuffer1665", "rebuffer1666", "rebuffer1667",
  "rebuffer1668", "rebuffer1691", "rebuffer1692", "rebuffer1693", "rebuffer1694", "rebuffer1695",
  "rebuffer1696", "rebuffer1698", "rebuffer1699", "rebuffer2059", "rebuffer2122", "rebuffer2124",
  "rebuffer2126", "rebuffer2202", "rebuffer2203", "rebuffer2266", "rebuffer2278", "rebuffer2472",
  "rebuffer2473", "rebuffer2474", "rebuffer2475", "rebuffer2499", "rebuffer2502", "remap3123",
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
