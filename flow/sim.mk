PYTHON ?= python3
SIM := build/sim
PIPE_NETLIST ?= build/pipe/6_final.v
QUAD_NETLIST ?= build/quad/6_final.v

.PHONY: scan-flush-pipe scan-flush-quad four-state-pipe four-state-quad

# scan shift through every chain, with scan_en and test_mode at 1
scan-flush-pipe:
	$(PYTHON) scripts/scan_flush.py --netlist $(PIPE_NETLIST) --top telemetry_pipe --out $(SIM)/scan_flush_pipe

scan-flush-quad:
	$(PYTHON) scripts/scan_flush.py --netlist $(QUAD_NETLIST) --netlist $(PIPE_NETLIST) --top telemetry_quad \
		--out $(SIM)/scan_flush_quad

# control outputs after reset and initialization, in Icarus from unknown flops
four-state-pipe:
	$(PYTHON) scripts/four_state.py --netlist $(PIPE_NETLIST) --top telemetry_pipe --out $(SIM)/four_state_pipe

four-state-quad:
	$(PYTHON) scripts/four_state.py --netlist $(QUAD_NETLIST) --netlist $(PIPE_NETLIST) --top telemetry_quad \
		--out $(SIM)/four_state_quad
