include = ["signoff/telemetry_pipe.limits.toml", "flow/pipe/landings.toml"]
design = "designs/telemetry_pipe.json"
patience = 3

[files]
synth = "build/pipe/1_synth.v"
odb = "build/pipe/6_final.odb"
gds = "build/pipe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/telemetry_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/telemetry_pipe_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Partition budgets, derived in the constraints document. The clock needs a
# stated driver too, so the partition's timing views are written without one.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# The scan flops are swapped in at the floorplan and chained after global
# placement by the flow's own scan script, so the synthesized netlist has
# neither; the functional compare holds the scan controls at 0, as the
# functional mode does.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement (flow/scan.tcl)"

[[allow]]
what = "constant_output"
names = ["rpt_data[0]", "rpt_data[1]", "rpt_data[2]", "rpt_data[3]", "rpt_data[4]", "rpt_data[5]", "rpt_data[6]"]
reason = "bits 6 to 0 of a report are zero (interface specification, report format)"
