CHECKS := build/checks
STA ?= sta
SIGNOFF_OUT := build/signoff

.PHONY: check-targets ir-sum clock-report-pipe clock-report-quad flat-timing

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
