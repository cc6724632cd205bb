include = ["signoff/telemetry_quad.limits.toml", "flow/quad/bump_sources.toml"]
design = "design.json"
patience = 6

# the partition's final layout; another build of it can be named with
# -D pipe_build=FOLDER
[vars]
pipe_build = "build/pipe"

[files]
synth = "build/quad/1_synth.v"
odb = "build/quad/6_final.odb"
gds = "build/quad/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/telemetry_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/telemetry_quad_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "telemetry_pipe"
lef = "build/quad/views/telemetry_pipe.lef"
gds = "$pipe_build/6_final.gds"
lib = { slow = "build/quad/views/telemetry_pipe_SS.lib", typical = "build/quad/views/telemetry_pipe_TT.lib", fast = "build/quad/views/telemetry_pipe_FF.lib" }

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port budgets that the specification leaves to the project, with every
# driver and load, as derived in the constraints document.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tod_ns"
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in[34]", "scan_out[34]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In mode shift scan_en is held at the scan flops' SE pins, not at the
# port, so that the clock gates pass the clock, and the tester settles it
# between shifts like the chains.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# The mission ports keep their budgets in mode shift, where they carry nothing.
[[timing.port]]
name = "tm*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "mac*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg*"
modes = ["shift"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "exp*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# The scan flops are swapped in at the floorplan and chained after global
# placement by the flow's own scan script, so the synthesized netlist has
# neither; the functional compare holds the scan controls at 0, as the
# functional mode does.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement (flow/scan.tcl)"

# Clock-domain crossings and asynchronous inputs, as the specification's
# clocking and reset sections describe them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "the core reset input is asynchronous and enters only the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tod_rst_n"]
to = ["u_reset.u_tod_sync.stage1"]
modes = ["func"]
reason = "the time-sync reset input is asynchronous and enters only the two-stage time-sync reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod_sample.sample_toggle", "u_time.toggle_seen"]
reason = "the request and acknowledge toggles of the time-sample handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.tod_reset_n"]
reason = "the time-sync domain's reset, which tells the core side whether time is running, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tod_sample.sample_ns"]
to = ["u_time.sample"]
reason = "held data: the time-sync side holds the sample from its toggle until the acknowledge returns, and the core loads it through a clock gate enabled by the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_pipe*.scan_in"]
modes = ["func"]
reason = "in mode func scan_en and test_mode hold every scan flop on its functional input, so nothing on scan_in is captured and setup is cut on it (constraints, scan ports in mode func; proved by make scan-static)"

[[crossing]]
scheme = "static"
from = ["u_pipe*.rpt_data[0]", "u_pipe*.rpt_data[1]", "u_pipe*.rpt_data[2]", "u_pipe*.rpt_data[3]", "u_pipe*.rpt_data[4]", "u_pipe*.rpt_data[5]", "u_pipe*.rpt_data[6]"]
reason = "report bits 6 to 0 are zero in every report (interface specification, report format), so the partition's timing view has no arc for them; they never change"
