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

# March test of all 32 macros, started by configuration in the bist run: on
# RTL, on the partition's netlist in the top's RTL, and on the top's netlist
# with the partition's in every place. Each netlist run must repeat the RTL
# run's holds of tm<n>_ready cycle for cycle.
BIST := $(PYTHON) scripts/bist_sim.py
BIST_REFERENCE := --reference $(SIM)/bist_rtl/clean.log

.PHONY: bist-rtl bist-gls bist-gls-pipe bist-gls-quad bist-fault-rtl bist-fault-gls test-bist-check

bist-rtl:
	$(BIST) --level rtl --out $(SIM)/bist_rtl

bist-gls-pipe: bist-rtl
	$(BIST) --level pipe --netlist $(PIPE_NETLIST) --out $(SIM)/bist_pipe $(BIST_REFERENCE)

bist-gls-quad: bist-rtl
	$(BIST) --level quad --netlist $(QUAD_NETLIST) --netlist $(PIPE_NETLIST) --out $(SIM)/bist_quad $(BIST_REFERENCE)

bist-gls: bist-gls-pipe bist-gls-quad

# one faulted macro per run, the bench's plusargs of tb/models
STUCK_FAULT := --fault u_pipe3.u_stat_bytes --stuck 42:17
ALIAS_FAULT := --fault u_pipe6.u_profile --alias 100:37

bist-fault-rtl:
	$(BIST) --level rtl --out $(SIM)/bist_rtl --name stuck $(STUCK_FAULT)
	$(BIST) --level rtl --out $(SIM)/bist_rtl --name alias $(ALIAS_FAULT)

bist-fault-gls:
	$(BIST) --level quad --netlist $(QUAD_NETLIST) --netlist $(PIPE_NETLIST) --out $(SIM)/bist_quad --name stuck $(STUCK_FAULT)
	$(BIST) --level quad --netlist $(QUAD_NETLIST) --netlist $(PIPE_NETLIST) --out $(SIM)/bist_quad --name alias $(ALIAS_FAULT)

# the check must reject a clean run held to a fault's result, a faulted run
# held to a clean result, and a fault placed in the wrong macro
test-bist-check: bist-rtl bist-fault-rtl
	! $(BIST) --level rtl --out $(SIM)/bist_rtl --check-only --name clean $(STUCK_FAULT)
	! $(BIST) --level rtl --out $(SIM)/bist_rtl --check-only --name stuck
	! $(BIST) --level rtl --out $(SIM)/bist_rtl --check-only --name alias --fault u_pipe6.u_stat_depth --alias 100:37
	@echo "memory test check rejects all three"
