# LenaDelta-DLC bank partition, 900 MHz speed grade, from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # size ceiling for synthesis, as the 800 MHz grade

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.4  # 3 mW at 800 MHz, scaled with the clock

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[goal]]
figure = "die_area_um2"     # the 800 MHz grade's outline: the grade is a drop-in
max = 10400
