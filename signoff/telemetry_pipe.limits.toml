kind = "block"
kit = "asap7"
cells = 52000                     # twice the estimate of 26,000

[limits]
ir_drop_pct = 0.8                 # 3% at 1.25 times peak is 2.4% at peak, 0.8 of it inside the partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"           # cell and macro area at the starting utilization of 48%, with the core margins
max = 13700
