CHECKS := build/checks
STA ?= sta
SIGNOFF_OUT := build/signoff

.PHONY: check-targets ir-sum ir-maps clock-report-pipe clock-report-quad flat-timing

# targets that the sign-off command does not measure
check-targets:
	@mkdir -p $(CHECKS)
	$(OPENROAD) -no_init -exit -python scripts/check_targets.py --pipe-floorplan $(PIPE)/2_floorplan.odb \
		--pipe $(PIPE)/6_final.odb --quad $(QUAD)/6_final.odb 2>&1 | grep -v '^swig/python' | tee $(CHECKS)/check_targets.txt

# static drop of both levels at 1.25 times peak, from the sign-off reports
ir-sum:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/ir_sum.py --top $(SIGNOFF_OUT)/telemetry_quad/report.json \
		--partition $(SIGNOFF_OUT)/telemetry_pipe/report.json 2>&1 | tee $(CHECKS)/ir_sum.txt

# pictures and figures of the static drop at peak from both levels' sign-off
# results, for the physical design document. PIPE_RUN and QUAD_RUN name the
# runs that built the databases.
IR_PIPE ?= $(SIGNOFF_OUT)/telemetry_pipe
IR_QUAD ?= $(SIGNOFF_OUT)/telemetry_quad

ir-maps:
	@test -n "$(PIPE_RUN)" -a -n "$(QUAD_RUN)" \
		|| { echo "ir-maps: name both runs, as in make ir-maps PIPE_RUN=pipe-18 QUAD_RUN=quad-15"; exit 1; }
	$(OPENROAD) -no_init -exit -python scripts/ir_maps.py --pipe $(IR_PIPE) --quad $(IR_QUAD) \
		--pipe-run $(PIPE_RUN) --quad-run $(QUAD_RUN) --landings flow/pipe/landings.toml \
		--images doc/images --table doc/ir_figures.inc 2>&1 | grep -v '^swig/python'

# clock latency and skew, one session per corner
# $(1) level, $(2) its build folder, $(3) design, $(4) extra environment
define clock_report
	@mkdir -p $(CHECKS)
	for corner in ss ff; do \
		log=$(CHECKS)/clock_$(1)_$$corner.log; \
		ODB=$(2)/6_final.odb SPEF=$(2)/6_final_$$corner.spef SDC=constraints/$(3).sdc \
			CORNER=$${corner^^} $(4) $(OPENROAD) -no_init -exit -log $$log scripts/clock_report.tcl > /dev/null \
			|| { tail -n 5 $$log; exit 1; }; \
		sed -n '/^clock latency/,$$p' $$log > $(CHECKS)/clock_$(1)_$$corner.txt; \
		cat $(CHECKS)/clock_$(1)_$$corner.txt; \
	done
endef

clock-report-pipe:
	$(call clock_report,pipe,$(PIPE),telemetry_pipe,)

clock-report-quad:
	$(call clock_report,quad,$(QUAD),telemetry_quad,PIPE_LIB=$(QUAD)/views/telemetry_pipe_$${corner^^}.lib)

# flat timing of the top with every partition from its own netlist and SPEF,
# one session per mode and corner; all four run before the target fails
flat-timing:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/flat_timing.txt
	status=0; \
	for mode in func shift; do \
		sdc=constraints/telemetry_quad.sdc; \
		if [ $$mode = shift ]; then sdc=constraints/telemetry_quad_shift.sdc; fi; \
		for corner in ss ff; do \
			log=$(CHECKS)/flat_$${mode}_$$corner.log; \
			MODE=$$mode CORNER=$${corner^^} SDC=$$sdc \
				PIPE_NETLIST=$(PIPE)/6_final.v PIPE_SPEF=$(PIPE)/6_final_$$corner.spef \
				QUAD_NETLIST=$(QUAD)/6_final.v QUAD_SPEF=$(QUAD)/6_final_$$corner.spef \
				$(STA) -threads 2 -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 \
				|| { status=1; grep -E '^Error' $$log || tail -n 3 $$log; }; \
			grep -E '^(pass|FAIL) flat' $$log >> $(CHECKS)/flat_timing.txt || true; \
		done; \
	done; \
	cat $(CHECKS)/flat_timing.txt; \
	exit $$status

# connectivity of the top's own layout against its DEF, with every partition
# as a black box, in place of the top's sign-off LVS, whose own run outgrows
# this machine's memory
.PHONY: top-connectivity test-top-connectivity
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CONNECTIVITY := $(PYTHON) scripts/top_connectivity.py
CONNECTIVITY_CASES := tests/cases/top_connectivity
CONNECTIVITY_OUT := $(CHECKS)/top_connectivity

top-connectivity:
	@mkdir -p $(CHECKS)
	$(CONNECTIVITY) --gds $(QUAD)/6_final.gds --def $(QUAD)/6_final.def \
		--lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PIPE_LEF) --report $(CHECKS)/top_connectivity.rpt | tee $(CHECKS)/top_connectivity.txt

# the clean case must pass, each broken one must fail as such, and an
# empty layer, an unreadable DEF or a missing GDS must stop the check
test-top-connectivity:
	@mkdir -p $(CONNECTIVITY_OUT)
	$(PYTHON) $(CONNECTIVITY_CASES)/make_cases.py --out $(CONNECTIVITY_OUT) > $(CONNECTIVITY_OUT)/make_cases.log
	@status=0; \
	expect() { \
		name=$$1; code=$$2; line=$$3; shift 3; \
		$(CONNECTIVITY) --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
			$(CONNECTIVITY_CASES)/block.lef "$$@" > $(CONNECTIVITY_OUT)/$$name.txt 2>&1 && result=0 || result=$$?; \
		if [ $$result = $$code ] && grep -q "$$line" $(CONNECTIVITY_OUT)/$$name.txt; then \
			echo "pass $$name: exit $$result, $$(grep -m 1 "$$line" $(CONNECTIVITY_OUT)/$$name.txt)"; \
		else \
			echo "FAIL $$name: exit $$result, expected $$code and '$$line'"; status=1; \
		fi; \
	}; \
	expect clean 0 '^pass top connectivity' --gds $(CONNECTIVITY_OUT)/clean.gds --def $(CONNECTIVITY_OUT)/case.def; \
	expect open 1 '^open nets: 1 in 2 parts' --gds $(CONNECTIVITY_OUT)/open.gds --def $(CONNECTIVITY_OUT)/case.def; \
	expect short 1 '^short clusters: 1 joining 2 nets' --gds $(CONNECTIVITY_OUT)/short.gds --def $(CONNECTIVITY_OUT)/case.def; \
	expect bare 1 '^open nets: 1 in 2 parts, terminals on no drawn shape: 1' --gds $(CONNECTIVITY_OUT)/bare.gds --def $(CONNECTIVITY_OUT)/case.def; \
	expect moved 1 'GDS and DEF disagree on 1 devices' --gds $(CONNECTIVITY_OUT)/moved.gds --def $(CONNECTIVITY_OUT)/case.def; \
	expect empty 2 'layer M7 70/0 has no shape' --gds $(CONNECTIVITY_OUT)/empty.gds --def $(CONNECTIVITY_OUT)/case.def; \
	expect truncated 2 'cannot run' --gds $(CONNECTIVITY_OUT)/clean.gds --def $(CONNECTIVITY_OUT)/truncated.def; \
	expect missing 2 'is missing' --gds $(CONNECTIVITY_OUT)/absent.gds --def $(CONNECTIVITY_OUT)/case.def; \
	exit $$status

# the func-mode false paths on scan_in and scan_out, proved on the netlist
# of each level; the top's proof stands on the partition's
.PHONY: scan-static test-scan-static
SCAN_STATIC := $(STA) -threads 2 -no_splash -exit scripts/scan_static.tcl
SCAN_STATIC_CASES := tests/cases/scan_static
SCAN_STATIC_OUT := $(CHECKS)/scan_static

scan-static:
	@mkdir -p $(SCAN_STATIC_OUT)
	@rm -f $(CHECKS)/scan_static.txt
	@status=0; \
	NETLIST=$(PIPE)/6_final.v TOP=telemetry_pipe SDC=constraints/telemetry_pipe.sdc CORNER=SS \
		$(SCAN_STATIC) > $(SCAN_STATIC_OUT)/pipe.log 2>&1 || status=1; \
	NETLIST=$(QUAD)/6_final.v TOP=telemetry_quad SDC=constraints/telemetry_quad.sdc CORNER=SS \
		PIPE_LIB=$(QUAD)/views/telemetry_pipe_SS.lib $(SCAN_STATIC) > $(SCAN_STATIC_OUT)/quad.log 2>&1 || status=1; \
	for level in pipe quad; do \
		tail -n 1 $(SCAN_STATIC_OUT)/$$level.log | grep -E '^(pass|FAIL) scan static' >> $(CHECKS)/scan_static.txt \
			|| echo "FAIL scan static: $$level stopped, see $(SCAN_STATIC_OUT)/$$level.log" >> $(CHECKS)/scan_static.txt; \
	done; \
	cat $(CHECKS)/scan_static.txt; \
	exit $$status

# the clean case must pass, each broken one must fail on its fault, and a
# missing or unreadable netlist must stop the check
test-scan-static:
	@mkdir -p $(SCAN_STATIC_OUT)
	@status=0; \
	expect() { \
		name=$$1; code=$$2; line=$$3; netlist=$$4; \
		NETLIST=$$netlist TOP=scan_case SDC=$(SCAN_STATIC_CASES)/case.sdc CORNER=SS \
			$(SCAN_STATIC) > $(SCAN_STATIC_OUT)/case_$$name.txt 2>&1 && result=0 || result=$$?; \
		last=$$(tail -n 1 $(SCAN_STATIC_OUT)/case_$$name.txt); \
		if [ $$result = $$code ] && echo "$$last" | grep -q "$$line"; then \
			echo "pass $$name: exit $$result, $$last"; \
		else \
			echo "FAIL $$name: exit $$result, expected $$code and '$$line'"; status=1; \
		fi; \
	}; \
	expect clean 0 '^pass scan static: scan_case, 3 scan flops' $(SCAN_STATIC_CASES)/clean.v; \
	expect data_load 1 'scan_in\[0\] reaches u_reg1/D of SDFHx1' $(SCAN_STATIC_CASES)/data_load.v; \
	expect enable 1 'u_reg2/SE is X, not 0' $(SCAN_STATIC_CASES)/enable.v; \
	expect gate_out 1 'scan_out\[1\] is driven by u_port1/Y of AND2x2' $(SCAN_STATIC_CASES)/gate_out.v; \
	expect missing 2 '^FAIL scan static: cannot run: netlist .* is missing' $(SCAN_STATIC_CASES)/absent.v; \
	expect unread 2 '^FAIL scan static: cannot run: netlist: .*syntax error' $(SCAN_STATIC_CASES)/case.sdc; \
	exit $$status

# channels between the top's partitions in CI, on a floorplan built from views
# of the placed partition, whose outline and pins its own floorplan fixes
.PHONY: ci-channels test-channels
CI_TOP := build/ci-top
CI_TOP_LOGS := $(CI_TOP)/logs
CHANNELS := $(OPENROAD) -no_init -exit -python scripts/check_targets.py --channels
CHANNEL_CASES := $(CI_TOP)/cases

# $(1) step, $(2) script, $(3) the script's environment; 4 threads, set in each script
ci_top_openroad = start=$$SECONDS; \
	$(3) $(OPENROAD) -no_init -exit -log $(CI_TOP_LOGS)/$(1).log $(2) > /dev/null || { tail -n 20 $(CI_TOP_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$((SECONDS - start)) s"

$(CI_TOP)/telemetry_pipe.lef: $(PIPE)/4_1_global_place.odb flow/quad/abstract.tcl flow/quad/kit.tcl
	@mkdir -p $(CI_TOP_LOGS)
	$(call ci_top_openroad,views_lef,flow/quad/abstract.tcl,PIPE_ODB=$< VIEW=lef OUT=$@)

# placement parasitics, since the placed partition has no SPEF
$(CI_TOP)/telemetry_pipe_SS.lib: $(PIPE)/4_1_global_place.odb constraints/telemetry_pipe.sdc \
		constraints/telemetry_pipe_ports.sdc flow/quad/abstract.tcl flow/quad/kit.tcl
	@mkdir -p $(CI_TOP_LOGS)
	$(call ci_top_openroad,views_SS,flow/quad/abstract.tcl,PIPE_ODB=$< PIPE_SDC=constraints/telemetry_pipe.sdc \
		VIEW=lib CORNER=SS OUT=$@)

$(CI_TOP)/2_floorplan.odb: $(QUAD)/1_synth.v $(CI_TOP)/telemetry_pipe.lef $(CI_TOP)/telemetry_pipe_SS.lib \
		flow/quad/floorplan.tcl flow/quad/kit.tcl flow/scan.tcl
	$(call ci_top_openroad,2_floorplan,flow/quad/floorplan.tcl,NETLIST=$(QUAD)/1_synth.v \
		PIPE_LEF=$(CI_TOP)/telemetry_pipe.lef PIPE_LIB=$(CI_TOP)/telemetry_pipe_SS.lib \
		REPORT=$(CI_TOP)/2_floorplan.txt OUT=$@)

ci-channels: $(CI_TOP)/2_floorplan.odb
	$(CHANNELS) $< 2>&1 | grep -v '^swig/python' | tee $(CI_TOP)/channels.txt
	@tail -n 1 $(CI_TOP)/channels.txt | grep -q '^target checks: pass'

# the floorplan and a channel of exactly 12 um must pass, a wider channel and
# a partition turned outward must fail, and a database with no partition, a
# truncated one or a missing one must stop the check
test-channels: $(CI_TOP)/2_floorplan.odb
	@mkdir -p $(CHANNEL_CASES)
	$(OPENROAD) -no_init -exit -python tests/cases/top_channels/make_cases.py --floorplan $< --out $(CHANNEL_CASES) \
		> $(CHANNEL_CASES)/make_cases.log 2>&1 || { tail -n 20 $(CHANNEL_CASES)/make_cases.log; exit 1; }
	@status=0; \
	expect() { \
		name=$$1; code=$$2; line=$$3; database=$$4; \
		{ $(CHANNELS) $$database; } > $(CHANNEL_CASES)/$$name.txt 2>&1 && result=0 || result=$$?; \
		if [ $$result = $$code ] && grep -q "$$line" $(CHANNEL_CASES)/$$name.txt; then \
			echo "pass $$name: exit $$result, $$(grep -m 1 "$$line" $(CHANNEL_CASES)/$$name.txt)"; \
		else \
			echo "FAIL $$name: exit $$result, expected $$code and '$$line'"; status=1; \
		fi; \
	}; \
	expect floorplan 0 '^pass quad channels: widest' $<; \
	expect edge 0 '^pass quad channels: widest 12.000 um' $(CHANNEL_CASES)/edge.odb; \
	expect wide 1 '^FAIL quad channels: .*u_pipe1 to u_pipe2 is 12.048 um' $(CHANNEL_CASES)/wide.odb; \
	expect flipped 1 '^FAIL quad channels: .*u_pipe5 is R0 in the south row' $(CHANNEL_CASES)/flipped.odb; \
	expect bare 1 '^FAIL quad channels: .*rows of 0 and 0' $(CHANNEL_CASES)/bare.odb; \
	expect truncated 134 'truncated.odb is invalid' $(CHANNEL_CASES)/truncated.odb; \
	expect missing 1 '^FAIL database: .* is missing' $(CHANNEL_CASES)/absent.odb; \
	exit $$status

# the placed partition must pass, a stub cut short of its landing and one
# that runs on past it must fail
FLOORPLAN_CASES := build/checks/floorplan_cases
FLOORPLAN_CHECK := $(OPENROAD) -no_init -exit -python scripts/check_floorplan.py
.PHONY: test-floorplan

test-floorplan: $(PIPE)/4_1_global_place.odb
	@mkdir -p $(FLOORPLAN_CASES)
	$(OPENROAD) -no_init -exit -python tests/cases/floorplan/make_cases.py --placed $< --out $(FLOORPLAN_CASES) \
		> $(FLOORPLAN_CASES)/make_cases.log 2>&1 || { tail -n 20 $(FLOORPLAN_CASES)/make_cases.log; exit 1; }
	@status=0; \
	expect() { \
		name=$$1; code=$$2; line=$$3; database=$$4; \
		{ $(FLOORPLAN_CHECK) $$database; } > $(FLOORPLAN_CASES)/$$name.txt 2>&1 && result=0 || result=$$?; \
		if [ $$result = $$code ] && grep -q "$$line" $(FLOORPLAN_CASES)/$$name.txt; then \
			echo "pass $$name: exit $$result, $$(grep -m 1 "$$line" $(FLOORPLAN_CASES)/$$name.txt)"; \
		else \
			echo "FAIL $$name: exit $$result, expected $$code and '$$line'"; status=1; \
		fi; \
	}; \
	expect placed 0 '^floorplan and scan checks: pass' $<; \
	expect short 1 '^FAIL in_data\[300\] is .* um long for its landing' $(FLOORPLAN_CASES)/short.odb; \
	expect long 1 '^FAIL out_data\[100\] is .* um long for its landing' $(FLOORPLAN_CASES)/long.odb; \
	exit $$status
