# LenaDelta-DLC top level, from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # size ceiling for synthesis

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0      # assumed for an abstract SRAM

[timing]
max_delay_ns = 1.25                # crossings between reg_clk and clk

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "list_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_records_per_kcycle"
min = 4000

[[goal]]
figure = "die_area_um2"     # outline from the banks at 52% round the spine, frozen with the RTL
max = 66700
