# LenaDelta-DLC top level, 900 MHz speed grade, from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # size ceiling for synthesis, as the 800 MHz grade

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.4      # 3 mW at 800 MHz, scaled with the clock

[timing]
max_delay_ns = 1.111               # crossings between reg_clk and clk: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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

# The card's budgets, as at 800 MHz: the neighbours' delays don't shrink with this clock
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
figure = "die_area_um2"     # the 800 MHz grade's die: the grade is a drop-in
max = 66700
