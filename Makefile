SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

STAMPS := build/stamps
PIPE := build/pipe
QUAD := build/quad
PIPE_LOGS := $(PIPE)/logs

RTL_PACKAGE := rtl/telemetry_pkg.sv
RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_PIPE := $(RTL_PACKAGE) $(RTL_LIB) $(sort $(wildcard rtl/pipe/*.sv))

PIPE_SDC := constraints/telemetry_pipe.sdc constraints/telemetry_pipe_shift.sdc constraints/telemetry_pipe_ports.sdc
PIPE_SETUP := flow/pipe/setup.tcl $(PIPE_SDC)
PIPE_CORNERS := flow/pipe/corners.tcl $(PIPE_SDC)

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of a stage's inputs and is rewritten only when
# they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's summary lines are shown with errors ignored, because a failed
# grep would otherwise delete the database the stage has just written.
run_openroad = start=$$SECONDS; \
	$(3) $(OPENROAD) -no_init -exit -log $(PIPE_LOGS)/$(1).log $(2) > /dev/null || { tail -n 20 $(PIPE_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$((SECONDS - start)) s"

.PHONY: all synth-pipe floorplan-pipe pdn-pipe global-place-pipe place-pipe cts-pipe global-route-pipe route-pipe eco-pipe eco-route-pipe final-pipe ci-flow check-floorplan ci ci-signoff-quad ci-signoff-pipe ci-early ci-layout clean-pipe FORCE
all: place-pipe

# synthesis
$(STAMPS)/pipe-synth: $(RTL_PIPE) flow/synth.tcl FORCE
	$(content_stamp)

$(PIPE)/1_synth.v: $(STAMPS)/pipe-synth
	@mkdir -p $(PIPE_LOGS)
	start=$$SECONDS; DESIGN_NAME=telemetry_pipe OUT_DIR=$(PIPE) RTL_FILES="$(RTL_PIPE)" \
		$(YOSYS) -q -l $(PIPE_LOGS)/1_synth.log -c flow/synth.tcl; \
		echo "1_synth: $$((SECONDS - start)) s"
	mv $(PIPE)/synth.v $@
	@cat $(PIPE)/synth_summary.txt

synth-pipe: $(PIPE)/1_synth.v

# floorplan, scan swap, macros, taps, pins and bands
$(STAMPS)/pipe-floorplan: $(PIPE)/1_synth.v flow/pipe/floorplan.tcl flow/pipe/grid.tcl flow/pipe/landings.toml flow/scan.tcl $(PIPE_SETUP) FORCE
	$(content_stamp)

$(PIPE)/2_floorplan.odb: $(STAMPS)/pipe-floorplan
	$(call run_openroad,2_floorplan,flow/pipe/floorplan.tcl)

floorplan-pipe: $(PIPE)/2_floorplan.odb

# power grid
$(STAMPS)/pipe-pdn: $(PIPE)/2_floorplan.odb flow/pipe/pdn.tcl flow/pipe/grid.tcl flow/pipe/check_grid.tcl $(PIPE_SETUP) FORCE
	$(content_stamp)

# The macro and supply checks run with the stage, so that a grid that fails
# them is never passed on.
$(PIPE)/3_pdn.odb: $(STAMPS)/pipe-pdn
	$(call run_openroad,3_pdn,flow/pipe/pdn.tcl)
	$(call run_openroad,3_pdn_check,flow/pipe/check_grid.tcl)
	@grep -E "pass|FAIL" $(PIPE_LOGS)/3_pdn_check.log

pdn-pipe: $(PIPE)/3_pdn.odb

# global placement and scan stitching
$(STAMPS)/pipe-global-place: $(PIPE)/3_pdn.odb flow/pipe/global_place.tcl flow/scan.tcl $(PIPE_SETUP) FORCE
	$(content_stamp)

$(PIPE)/4_1_global_place.odb: $(STAMPS)/pipe-global-place
	$(call run_openroad,4_1_global_place,flow/pipe/global_place.tcl)

global-place-pipe: $(PIPE)/4_1_global_place.odb

# repair, timing and detailed placement
$(STAMPS)/pipe-place: $(PIPE)/4_1_global_place.odb flow/pipe/place.tcl $(PIPE_SETUP) FORCE
	$(content_stamp)

$(PIPE)/4_place.odb: $(STAMPS)/pipe-place
	$(call run_openroad,4_place,flow/pipe/place.tcl)
	-@grep -E "^(worst slack|tns|Design area|slvt)" $(PIPE_LOGS)/4_place.log

place-pipe: $(PIPE)/4_place.odb

# clock tree, macro clock pins, timing repair at both corners
$(STAMPS)/pipe-cts: $(PIPE)/4_place.odb flow/pipe/cts.tcl flow/clock_leaves.tcl $(PIPE_CORNERS) FORCE
	$(content_stamp)

$(PIPE)/5_cts.odb: $(STAMPS)/pipe-cts
	$(call run_openroad,5_cts,flow/pipe/cts.tcl)
	-@grep -E "^(port registers|worst slack|tns|Design area)" $(PIPE_LOGS)/5_cts.log

cts-pipe: $(PIPE)/5_cts.odb

# global route and repair
$(STAMPS)/pipe-global-route: $(PIPE)/5_cts.odb flow/pipe/global_route.tcl $(PIPE_CORNERS) FORCE
	$(content_stamp)

$(PIPE)/6_1_global_route.odb: $(STAMPS)/pipe-global-route
	$(call run_openroad,6_1_global_route,flow/pipe/global_route.tcl)
	-@grep -E "^(overflow|global route|tns)" $(PIPE_LOGS)/6_1_global_route.log

global-route-pipe: $(PIPE)/6_1_global_route.odb

# detailed routing, extracted timing at both corners
$(STAMPS)/pipe-route: $(PIPE)/6_1_global_route.odb flow/pipe/route.tcl $(PIPE_CORNERS) FORCE
	$(content_stamp)

$(PIPE)/6_route.odb: $(STAMPS)/pipe-route
	$(call run_openroad,6_route,flow/pipe/route.tcl)
	-@grep -E "^(worst slack|tns|router|\[INFO ANT)" $(PIPE_LOGS)/6_route.log

route-pipe: $(PIPE)/6_route.odb

# ECO on the routed database: extraction in a session of its own, then
# faster or slower flavours on the failing paths, applied to the routed
# database with no new wire
$(STAMPS)/pipe-eco: $(PIPE)/6_route.odb flow/pipe/extract.tcl flow/pipe/eco.tcl scripts/apply_swaps.py $(PIPE_CORNERS) FORCE
	$(content_stamp)

$(PIPE)/6_eco.odb: $(STAMPS)/pipe-eco
	$(call run_openroad,6_eco_extract,flow/pipe/extract.tcl)
	$(call run_openroad,6_eco,flow/pipe/eco.tcl,SWAPS=$(PIPE)/reports/6_eco_swaps.txt REPORT=$(PIPE)/reports/6_eco.txt)
	$(OPENROAD) -no_init -exit -python scripts/apply_swaps.py --db $(PIPE)/6_route.odb \
		--swaps $(PIPE)/reports/6_eco_swaps.txt --out $@ | grep '^swaps applied' | tee -a $(PIPE)/reports/6_eco.txt
	@cat $(PIPE)/reports/6_eco.txt

eco-pipe: $(PIPE)/6_eco.odb

# what the swaps leave of hold and slew: buffers and resized drivers, with
# only the nets that they touch routed again
$(STAMPS)/pipe-eco-route: $(PIPE)/6_eco.odb flow/pipe/eco_route.tcl flow/pipe/route_again.tcl flow/clock_leaves.tcl $(PIPE_CORNERS) FORCE
	$(content_stamp)

$(PIPE)/6_eco_route.odb: $(STAMPS)/pipe-eco-route
	$(call run_openroad,6_eco_route,flow/pipe/eco_route.tcl,REPORT=$(PIPE)/reports/6_eco_route.txt)
	@cat $(PIPE)/reports/6_eco_route.txt

eco-route-pipe: $(PIPE)/6_eco_route.odb

# fill, netlist, parasitics per corner and GDS
# The macros ship no layout, so their cells stay empty in the GDS; the
# platform's def2stream.py takes the cells allowed to be empty from
# GDS_ALLOW_EMPTY.
PIPE_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/pipe-final: $(PIPE)/6_eco_route.odb flow/pipe/finish.tcl $(PIPE_CORNERS) FORCE
	$(content_stamp)

$(PIPE)/6_final.gds: $(STAMPS)/pipe-final
	$(call run_openroad,6_final,flow/pipe/finish.tcl)
	start=$$SECONDS; GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=telemetry_pipe \
		-rd in_def=$(PIPE)/6_final.def -rd in_files="$(PIPE_GDS)" -rd seal_file="" \
		-rd tech_file=$(PIPE)/asap7.lyt -rd layer_map="" -rd out_file=$@ \
		-rd config_file="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(PIPE_LOGS)/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(PIPE_LOGS)/6_final_gds.log; exit 1; }; \
		echo "6_final_gds: $$((SECONDS - start)) s"

final-pipe: $(PIPE)/6_final.gds

$(PIPE)/6_final.odb $(PIPE)/6_final.v $(PIPE)/6_final_ss.spef $(PIPE)/6_final_ff.spef: $(PIPE)/6_final.gds ;

# checks of the flow through global placement
ci-flow: $(PIPE)/4_1_global_place.odb
	$(call run_openroad,check_func,flow/pipe/check_timing.tcl,SDC=constraints/telemetry_pipe.sdc)
	@grep -E "pass" $(PIPE_LOGS)/check_func.log
	$(call run_openroad,check_shift,flow/pipe/check_timing.tcl,SDC=constraints/telemetry_pipe_shift.sdc)
	@grep -E "pass" $(PIPE_LOGS)/check_shift.log

check-floorplan: $(PIPE)/4_1_global_place.odb
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py $(PIPE)/4_1_global_place.odb

# sign-off groups that need only the sources, each level in its own folder
ci-signoff-quad:
	signoff run signoff/telemetry_quad.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-quad

ci-signoff-pipe:
	signoff run signoff/telemetry_pipe.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-pipe

# constraints and taps before routing: the placed partition, the top's netlist
ci-early: $(PIPE)/4_1_global_place.odb $(QUAD)/1_synth.v
	signoff run signoff/telemetry_pipe.toml --early $(PIPE)/4_1_global_place.odb
	signoff run signoff/telemetry_quad.toml --early $(QUAD)/1_synth.v

ci-layout: ci-flow check-floorplan test-floorplan ci-early test-scan-static ci-channels test-channels

# The layout checks take most of the eight threads, and each sign-off group
# runs its bench on one, so the three go side by side.
ci:
	@rm -f build/ci-results
	@mkdir -p build
	@$(MAKE) -k -j3 ci-layout-result ci-signoff-quad-result ci-signoff-pipe-result || true
	@cat build/ci-results
	@passed=$$(grep -c ' passed$$' build/ci-results || true); \
	failed=$$(grep -c ' failed$$' build/ci-results || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 -a "$$passed" -eq 3

ci-%-result:
	@if $(MAKE) ci-$* > build/ci-$*.log 2>&1; then echo "ci-$* passed" >> build/ci-results; \
	else echo "ci-$* failed" >> build/ci-results; tail -n 40 build/ci-$*.log; fi

clean-pipe:
	rm -rf $(PIPE) $(STAMPS)/pipe-*

-include flow/quad.mk
-include flow/sim.mk
-include flow/checks.mk
-include flow/views.mk

# Both levels to GDS, then the sign-off command on each and the project's own
# checks. Every step runs even when an earlier one fails, and the target fails
# when any did.
SIGNOFF_CHECKS := scan-flush-pipe scan-flush-quad four-state-pipe four-state-quad \
	check-targets clock-report-pipe clock-report-quad flat-timing \
	test-top-connectivity top-connectivity test-scan-static scan-static \
	bist-gls bist-fault-rtl bist-fault-gls test-bist-check

.PHONY: signoff layouts
# the partition's TT view is read by the top's sign-off, though no stage needs it
layouts: final-pipe final-quad views-quad

# The partition's sign-off runs first, since the top's levels check reads
# its finished report (run side by side in release 1.0, the top's levels
# check found no judged partition GDS). The top's run (about 40 minutes)
# then runs beside the project's own checks (about 30), each on 8 cores.
# The IR sum reads both levels' reports, so it runs once the top's run has
# ended (in release 1.0 it ran while the top's run was going). The sign-off command's lvs check grows
# past the machine's 48 GB on the top and the kernel then stops the whole
# run, so the top's run has an address-space limit of 24 GB per process:
# the check then fails in place with a MemoryError, which the command lists
# as a failed check, and the rest of the run ends and writes its record.
SIGNOFF_MEMORY_telemetry_pipe := unlimited
SIGNOFF_MEMORY_telemetry_quad := 25165824

signoff: layouts views
	@rm -f build/signoff-results build/signoff-results-*
	@if (ulimit -v $(SIGNOFF_MEMORY_telemetry_pipe) && signoff run signoff/telemetry_pipe.toml -j 8 --record); then \
		echo "telemetry_pipe passed" >> build/signoff-results; \
	else echo "telemetry_pipe failed" >> build/signoff-results; fi; \
	(ulimit -v $(SIGNOFF_MEMORY_telemetry_quad) && signoff run signoff/telemetry_quad.toml -j 8 --record \
		> build/signoff-quad.log 2>&1; echo $$? > build/signoff-results-quad) & \
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then echo "$$check passed" >> build/signoff-results; \
		else echo "$$check failed" >> build/signoff-results; fi; \
	done; \
	wait; cat build/signoff-quad.log; \
	if [ "$$(cat build/signoff-results-quad 2>/dev/null)" = 0 ]; then echo "telemetry_quad passed" >> build/signoff-results; \
	else echo "telemetry_quad failed" >> build/signoff-results; fi; \
	if $(MAKE) --no-print-directory ir-sum; then echo "ir-sum passed" >> build/signoff-results; \
	else echo "ir-sum failed" >> build/signoff-results; fi
	@cat build/signoff-results
	@! grep -q ' failed$$' build/signoff-results
