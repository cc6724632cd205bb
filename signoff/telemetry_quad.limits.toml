kind = "block"
kit = "asap7"
cells = 28000                     # twice the estimate of 14,000, partitions excluded

[limits]
ir_drop_pct = 1.6                 # 3% at 1.25 times peak is 2.4% at peak, 1.6 of it from bumps to partition pins

[routing]
top_layer = "M7"
top_supply_layer = "Pad"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tod_clk"
modes = ["func"]
period_ns = 4.0                   # 250 MHz time sync
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "tm*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "exp*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[goal]]
figure = "bench_throughput_gbps"  # FIGURE throughput_gbps of the workload run
min = 576

[[goal]]
figure = "die_area_um2"           # eight partitions at 48%, channels of 12 um, west column, spine and port-buffer rows
max = 160000
