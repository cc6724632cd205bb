VIEWS := build/views
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_REPORTS := $(VIEWS)/reports
PIPE_HANDOFF := $(VIEWS)/telemetry_pipe
QUAD_HANDOFF := $(VIEWS)/telemetry_quad
VIEW_CORNERS := SS TT FF

# the final databases that the views are written from; a trial can point
# these at another build folder
PIPE_FINAL_DIR ?= $(PIPE)
QUAD_FINAL_DIR ?= $(QUAD)
PIPE_FINAL := $(foreach file,6_final.odb 6_final.v 6_final.gds 6_final_ss.spef 6_final_ff.spef,$(PIPE_FINAL_DIR)/$(file))
QUAD_FINAL := $(foreach file,6_final.odb 6_final.v 6_final.gds 6_final_ss.spef 6_final_ff.spef,$(QUAD_FINAL_DIR)/$(file))

$(QUAD)/6_final.odb $(QUAD)/6_final.v $(QUAD)/6_final_ss.spef $(QUAD)/6_final_ff.spef: $(QUAD)/6_final.gds ;

# The kit has one set of extraction rules, so the flow writes one extraction
# under the names of SS and FF, and the TT views take the SS file.
final_spef = $(if $(filter FF ff,$(1)),ff,ss)

# $(1) step, $(2) script, $(3) the script's environment; threads set in each script
views_openroad = start=$$SECONDS; \
	$(3) $(OPENROAD) -no_init -exit -log $(VIEWS_LOGS)/$(1).log $(2) > /dev/null || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$((SECONDS - start)) s"

PIPE_HANDOFF_VIEWS := $(foreach file,.gds .lef .v _pg.v _ss.spef _tt.spef _ff.spef .sdc _shift.sdc _ports.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib),$(PIPE_HANDOFF)/telemetry_pipe$(file))
QUAD_HANDOFF_VIEWS := $(foreach file,.gds .lef .v _pg.v _ss.spef _tt.spef _ff.spef .sdc _shift.sdc _ports.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib),$(QUAD_HANDOFF)/telemetry_quad$(file))

.PHONY: views views-pipe views-top check-views test-views clean-views

# partition
$(STAMPS)/views-pipe: $(PIPE_FINAL) flow/quad/abstract.tcl flow/quad/kit.tcl flow/views/netlist.tcl FORCE
	$(content_stamp)

$(PIPE_HANDOFF)/telemetry_pipe.gds: $(STAMPS)/views-pipe
	@mkdir -p $(@D)
	cp $(PIPE_FINAL_DIR)/6_final.gds $@

$(PIPE_HANDOFF)/telemetry_pipe.v: $(STAMPS)/views-pipe
	@mkdir -p $(@D)
	cp $(PIPE_FINAL_DIR)/6_final.v $@

$(PIPE_HANDOFF)/telemetry_pipe_%.spef: $(STAMPS)/views-pipe
	@mkdir -p $(@D)
	cp $(PIPE_FINAL_DIR)/6_final_$(call final_spef,$*).spef $@

$(addprefix $(PIPE_HANDOFF)/,$(notdir $(PIPE_SDC))): $(PIPE_HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(PIPE_HANDOFF)/telemetry_pipe_pg.v: $(STAMPS)/views-pipe
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call views_openroad,pipe_pg,flow/views/netlist.tcl,ODB=$(PIPE_FINAL_DIR)/6_final.odb OUT=$@)

# the same abstract as the top reads
$(PIPE_HANDOFF)/telemetry_pipe.lef: $(STAMPS)/views-pipe
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call views_openroad,pipe_lef,flow/quad/abstract.tcl,PIPE_ODB=$(PIPE_FINAL_DIR)/6_final.odb VIEW=lef OUT=$@)

# one corner per session, since with several corners loaded the model of a
# fast corner takes the slow clock-to-output
$(PIPE_HANDOFF)/telemetry_pipe_%.lib: $(STAMPS)/views-pipe constraints/telemetry_pipe.sdc constraints/telemetry_pipe_ports.sdc
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call views_openroad,pipe_$*,flow/quad/abstract.tcl,PIPE_ODB=$(PIPE_FINAL_DIR)/6_final.odb \
		PIPE_SPEF=$(PIPE_FINAL_DIR)/6_final_$(call final_spef,$*).spef PIPE_SDC=constraints/telemetry_pipe.sdc \
		VIEW=lib CORNER=$* OUT=$@)

views-pipe: $(PIPE_HANDOFF_VIEWS)

# top, timed with the partition's views of the same corner
$(STAMPS)/views-quad: $(QUAD_FINAL) flow/views/quad_abstract.tcl flow/quad/kit.tcl flow/views/netlist.tcl FORCE
	$(content_stamp)

$(QUAD_HANDOFF)/telemetry_quad.gds: $(STAMPS)/views-quad
	@mkdir -p $(@D)
	cp $(QUAD_FINAL_DIR)/6_final.gds $@

$(QUAD_HANDOFF)/telemetry_quad.v: $(STAMPS)/views-quad
	@mkdir -p $(@D)
	cp $(QUAD_FINAL_DIR)/6_final.v $@

$(QUAD_HANDOFF)/telemetry_quad_%.spef: $(STAMPS)/views-quad
	@mkdir -p $(@D)
	cp $(QUAD_FINAL_DIR)/6_final_$(call final_spef,$*).spef $@

$(addprefix $(QUAD_HANDOFF)/,$(notdir $(QUAD_SDC))): $(QUAD_HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(QUAD_HANDOFF)/telemetry_quad_pg.v: $(STAMPS)/views-quad
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call views_openroad,quad_pg,flow/views/netlist.tcl,ODB=$(QUAD_FINAL_DIR)/6_final.odb OUT=$@)

$(QUAD_HANDOFF)/telemetry_quad.lef: $(STAMPS)/views-quad
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call views_openroad,quad_lef,flow/views/quad_abstract.tcl,QUAD_ODB=$(QUAD_FINAL_DIR)/6_final.odb VIEW=lef OUT=$@)

$(QUAD_HANDOFF)/telemetry_quad_%.lib: $(STAMPS)/views-quad $(PIPE_HANDOFF)/telemetry_pipe_%.lib $(QUAD_SDC)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(call views_openroad,quad_$*,flow/views/quad_abstract.tcl,QUAD_ODB=$(QUAD_FINAL_DIR)/6_final.odb \
		QUAD_SPEF=$(QUAD_FINAL_DIR)/6_final_$(call final_spef,$*).spef QUAD_SDC=constraints/telemetry_quad.sdc \
		PIPE_LIB=$(PIPE_HANDOFF)/telemetry_pipe_$*.lib VIEW=lib CORNER=$* OUT=$@)

views-top: $(QUAD_HANDOFF_VIEWS)

# read-back of every view
# The netlist views are read with the constraints of each mode. The ports
# come from the netlist without supplies in mode func, with the value that
# a tie cell or case analysis holds them at, since such a port has no arc in
# a timing model.
KNOWN_EMPTY := fakeregfile_128x64 fakeram7_128x64
VIEW_STA = $(STA) -threads 2 -no_splash -exit

# $(1) check, $(2) command; the last line of the log is the check's result,
# kept in $(VIEWS_REPORTS)/$(1).txt
define view_check
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_REPORTS)
	@$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { grep -v 'STA-1212\|Warning 1212' $(VIEWS_LOGS)/$(1).log | tail -n 12; exit 1; }
	@tail -n 1 $(VIEWS_LOGS)/$(1).log | grep '^pass ' | tee $(VIEWS_REPORTS)/$(1).txt
endef

$(VIEWS_REPORTS)/telemetry_pipe_ports.txt: $(PIPE_HANDOFF)/telemetry_pipe.v $(PIPE_HANDOFF)/telemetry_pipe.sdc \
		$(PIPE_HANDOFF)/telemetry_pipe_ports.sdc scripts/check_netlist.tcl
	$(call view_check,netlist_pipe,CELL=telemetry_pipe NETLIST=$< SDC=$(PIPE_HANDOFF)/telemetry_pipe.sdc OUT=$@ \
		$(VIEW_STA) scripts/check_netlist.tcl)

$(VIEWS_REPORTS)/telemetry_quad_ports.txt: $(QUAD_HANDOFF)/telemetry_quad.v $(QUAD_HANDOFF)/telemetry_quad.sdc \
		$(QUAD_HANDOFF)/telemetry_quad_ports.sdc $(PIPE_HANDOFF)/telemetry_pipe_SS.lib scripts/check_netlist.tcl
	$(call view_check,netlist_quad,CELL=telemetry_quad NETLIST=$< SDC=$(QUAD_HANDOFF)/telemetry_quad.sdc \
		PIPE_LIB=$(PIPE_HANDOFF)/telemetry_pipe_SS.lib OUT=$@ $(VIEW_STA) scripts/check_netlist.tcl)

# the netlists with supplies, under the constraints of mode shift
$(VIEWS_REPORTS)/netlist_pipe_pg.txt: $(PIPE_HANDOFF)/telemetry_pipe_pg.v $(PIPE_HANDOFF)/telemetry_pipe_shift.sdc \
		$(PIPE_HANDOFF)/telemetry_pipe_ports.sdc $(VIEWS_REPORTS)/telemetry_pipe_ports.txt scripts/check_netlist.tcl
	$(call view_check,netlist_pipe_pg,CELL=telemetry_pipe NETLIST=$< SDC=$(PIPE_HANDOFF)/telemetry_pipe_shift.sdc \
		PORTS=$(VIEWS_REPORTS)/telemetry_pipe_ports.txt $(VIEW_STA) scripts/check_netlist.tcl)

$(VIEWS_REPORTS)/netlist_quad_pg.txt: $(QUAD_HANDOFF)/telemetry_quad_pg.v $(QUAD_HANDOFF)/telemetry_quad_shift.sdc \
		$(QUAD_HANDOFF)/telemetry_quad_ports.sdc $(VIEWS_REPORTS)/telemetry_quad_ports.txt $(PIPE_HANDOFF)/telemetry_pipe_SS.lib \
		scripts/check_netlist.tcl
	$(call view_check,netlist_quad_pg,CELL=telemetry_quad NETLIST=$< SDC=$(QUAD_HANDOFF)/telemetry_quad_shift.sdc \
		PORTS=$(VIEWS_REPORTS)/telemetry_quad_ports.txt PIPE_LIB=$(PIPE_HANDOFF)/telemetry_pipe_SS.lib \
		$(VIEW_STA) scripts/check_netlist.tcl)

# the partition's views under the top's final netlist, constraints and parasitics
$(VIEWS_REPORTS)/views_pipe_%.txt: $(PIPE_HANDOFF)/telemetry_pipe.lef $(PIPE_HANDOFF)/telemetry_pipe_%.lib \
		$(VIEWS_REPORTS)/telemetry_pipe_ports.txt $(QUAD_HANDOFF)/telemetry_quad.v $(QUAD_HANDOFF)/telemetry_quad.sdc \
		$(QUAD_HANDOFF)/telemetry_quad_ss.spef $(QUAD_HANDOFF)/telemetry_quad_ff.spef $(QUAD_HANDOFF)/telemetry_quad_tt.spef \
		scripts/check_views.tcl
	$(call view_check,views_pipe_$*,CELL=telemetry_pipe LEF=$< LIB=$(PIPE_HANDOFF)/telemetry_pipe_$*.lib \
		PORTS=$(VIEWS_REPORTS)/telemetry_pipe_ports.txt SDC=$(PIPE_HANDOFF)/telemetry_pipe.sdc CORNER=$* \
		TOP=telemetry_quad TOP_NETLIST=$(QUAD_HANDOFF)/telemetry_quad.v TOP_SDC=$(QUAD_HANDOFF)/telemetry_quad.sdc \
		TOP_SPEF=$(QUAD_HANDOFF)/telemetry_quad_$(call final_spef,$*).spef $(OPENROAD) -no_init -exit scripts/check_views.tcl)

# the top's abstract and model under a wrapper of one instance
$(VIEWS_REPORTS)/views_quad_%.txt: $(QUAD_HANDOFF)/telemetry_quad.lef $(QUAD_HANDOFF)/telemetry_quad_%.lib \
		$(VIEWS_REPORTS)/telemetry_quad_ports.txt $(QUAD_HANDOFF)/telemetry_quad.sdc scripts/check_views.tcl
	$(call view_check,views_quad_$*,CELL=telemetry_quad LEF=$< LIB=$(QUAD_HANDOFF)/telemetry_quad_$*.lib \
		PORTS=$(VIEWS_REPORTS)/telemetry_quad_ports.txt SDC=$(QUAD_HANDOFF)/telemetry_quad.sdc CORNER=$* \
		WRAPPER=$(VIEWS_REPORTS)/telemetry_quad_wrapper.v $(OPENROAD) -no_init -exit scripts/check_views.tcl)

$(VIEWS_REPORTS)/gds_pipe.txt: $(PIPE_HANDOFF)/telemetry_pipe.gds $(PIPE_HANDOFF)/telemetry_pipe.lef scripts/check_gds.py
	$(call view_check,gds_pipe,$(PYTHON) scripts/check_gds.py --gds $< --top telemetry_pipe \
		--lef $(PIPE_HANDOFF)/telemetry_pipe.lef --empty $(KNOWN_EMPTY))

$(VIEWS_REPORTS)/gds_quad.txt: $(QUAD_HANDOFF)/telemetry_quad.gds $(QUAD_HANDOFF)/telemetry_quad.lef scripts/check_gds.py
	$(call view_check,gds_quad,$(PYTHON) scripts/check_gds.py --gds $< --top telemetry_quad \
		--lef $(QUAD_HANDOFF)/telemetry_quad.lef --empty $(KNOWN_EMPTY))

# every net of each netlist view under its SPEF of each corner
$(VIEWS_REPORTS)/spef_pipe_%.txt: $(PIPE_HANDOFF)/telemetry_pipe.v $(PIPE_HANDOFF)/telemetry_pipe_%.spef scripts/check_spef.tcl
	$(call view_check,spef_pipe_$*,CELL=telemetry_pipe NETLIST=$< SPEF=$(PIPE_HANDOFF)/telemetry_pipe_$*.spef \
		$(VIEW_STA) scripts/check_spef.tcl)

$(VIEWS_REPORTS)/spef_quad_%.txt: $(QUAD_HANDOFF)/telemetry_quad.v $(QUAD_HANDOFF)/telemetry_quad_%.spef \
		$(PIPE_HANDOFF)/telemetry_pipe_SS.lib scripts/check_spef.tcl
	$(call view_check,spef_quad_$*,CELL=telemetry_quad NETLIST=$< SPEF=$(QUAD_HANDOFF)/telemetry_quad_$*.spef \
		PIPE_LIB=$(PIPE_HANDOFF)/telemetry_pipe_SS.lib $(VIEW_STA) scripts/check_spef.tcl)

VIEW_CHECKS := $(VIEWS_REPORTS)/telemetry_pipe_ports.txt $(VIEWS_REPORTS)/telemetry_quad_ports.txt \
	$(VIEWS_REPORTS)/netlist_pipe_pg.txt $(VIEWS_REPORTS)/netlist_quad_pg.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_REPORTS)/views_pipe_$(corner).txt $(VIEWS_REPORTS)/views_quad_$(corner).txt) \
	$(VIEWS_REPORTS)/gds_pipe.txt $(VIEWS_REPORTS)/gds_quad.txt \
	$(foreach corner,ss tt ff,$(VIEWS_REPORTS)/spef_pipe_$(corner).txt $(VIEWS_REPORTS)/spef_quad_$(corner).txt)

check-views: $(VIEW_CHECKS)

views: views-pipe views-top check-views
	@cat $(filter-out %_ports.txt,$(VIEW_CHECKS)) $(VIEWS_REPORTS)/netlist_pipe.txt $(VIEWS_REPORTS)/netlist_quad.txt

# each read-back must fail on a damaged copy of a view, made here from the
# views just built: a partition LEF without one pin, a partition Liberty with
# its cell renamed, a top LEF without one pin, a truncated GDS, a LEF wider
# than its GDS, a SPEF without one net, a netlist with an unknown cell and
# constraints that name a port the partition lacks
VIEW_CASES := $(VIEWS)/cases

test-views: $(VIEW_CHECKS)
	@mkdir -p $(VIEW_CASES)
	$(PYTHON) tests/cases/views/make_cases.py --views $(VIEWS) --out $(VIEW_CASES) > $(VIEW_CASES)/make_cases.log
	@status=0; \
	expect() { \
		name=$$1; line=$$2; shift 2; \
		env "$$@" > $(VIEW_CASES)/$$name.txt 2>&1 && result=0 || result=$$?; \
		if [ $$result != 0 ] && grep -q "$$line" $(VIEW_CASES)/$$name.txt; then \
			echo "pass $$name: exit $$result, $$(grep -m 1 "$$line" $(VIEW_CASES)/$$name.txt)"; \
		else \
			echo "FAIL $$name: exit $$result, expected a failure and '$$line'"; status=1; \
		fi; \
	}; \
	expect pipe_lef_pin 'LEF has no pin' CELL=telemetry_pipe LEF=$(VIEW_CASES)/telemetry_pipe.lef \
		LIB=$(PIPE_HANDOFF)/telemetry_pipe_SS.lib PORTS=$(VIEWS_REPORTS)/telemetry_pipe_ports.txt \
		SDC=$(PIPE_HANDOFF)/telemetry_pipe.sdc CORNER=SS TOP=telemetry_quad TOP_NETLIST=$(QUAD_HANDOFF)/telemetry_quad.v \
		TOP_SDC=$(QUAD_HANDOFF)/telemetry_quad.sdc TOP_SPEF=$(QUAD_HANDOFF)/telemetry_quad_ss.spef \
		$(OPENROAD) -no_init -exit scripts/check_views.tcl; \
	expect pipe_lib_cell 'has no cell telemetry_pipe' CELL=telemetry_pipe LEF=$(PIPE_HANDOFF)/telemetry_pipe.lef \
		LIB=$(VIEW_CASES)/telemetry_pipe_SS.lib PORTS=$(VIEWS_REPORTS)/telemetry_pipe_ports.txt \
		SDC=$(PIPE_HANDOFF)/telemetry_pipe.sdc CORNER=SS TOP=telemetry_quad TOP_NETLIST=$(QUAD_HANDOFF)/telemetry_quad.v \
		TOP_SDC=$(QUAD_HANDOFF)/telemetry_quad.sdc TOP_SPEF=$(QUAD_HANDOFF)/telemetry_quad_ss.spef \
		$(OPENROAD) -no_init -exit scripts/check_views.tcl; \
	expect quad_lef_pin 'LEF has no pin' CELL=telemetry_quad LEF=$(VIEW_CASES)/telemetry_quad.lef \
		LIB=$(QUAD_HANDOFF)/telemetry_quad_SS.lib PORTS=$(VIEWS_REPORTS)/telemetry_quad_ports.txt \
		SDC=$(QUAD_HANDOFF)/telemetry_quad.sdc CORNER=SS WRAPPER=$(VIEW_CASES)/telemetry_quad_wrapper.v \
		$(OPENROAD) -no_init -exit scripts/check_views.tcl; \
	expect gds_truncated 'cannot read' $(PYTHON) scripts/check_gds.py --gds $(VIEW_CASES)/telemetry_pipe.gds \
		--top telemetry_pipe --empty $(KNOWN_EMPTY); \
	expect gds_size 'bounding box differs' $(PYTHON) scripts/check_gds.py --gds $(PIPE_HANDOFF)/telemetry_pipe.gds \
		--top telemetry_pipe --lef $(VIEW_CASES)/telemetry_pipe_wider.lef --empty $(KNOWN_EMPTY); \
	expect spef_net 'FAIL spef' CELL=telemetry_pipe NETLIST=$(PIPE_HANDOFF)/telemetry_pipe.v \
		SPEF=$(VIEW_CASES)/telemetry_pipe_ss.spef $(VIEW_STA) scripts/check_spef.tcl; \
	expect netlist_cell 'FAIL netlist' CELL=telemetry_pipe NETLIST=$(VIEW_CASES)/telemetry_pipe_pg.v \
		SDC=$(PIPE_HANDOFF)/telemetry_pipe_shift.sdc PORTS=$(VIEWS_REPORTS)/telemetry_pipe_ports.txt \
		$(VIEW_STA) scripts/check_netlist.tcl; \
	expect sdc_port 'FAIL netlist' CELL=telemetry_pipe NETLIST=$(PIPE_HANDOFF)/telemetry_pipe_pg.v \
		SDC=$(VIEW_CASES)/telemetry_pipe_shift.sdc PORTS=$(VIEWS_REPORTS)/telemetry_pipe_ports.txt \
		$(VIEW_STA) scripts/check_netlist.tcl; \
	exit $$status

clean-views:
	rm -rf $(VIEWS) $(STAMPS)/views-*
