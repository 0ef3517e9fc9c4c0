# the views for the die integrator, written from the final database and sign-off's own
# extraction after make signoff, each read back and checked
HANDOFF_RESULTS = $(RESULTS)
HANDOFF_SIGNOFF = $(CURDIR)/build/signoff/full
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS = SS TT FF

# model arcs against the block's own, in ps: the values are written with five decimals, and
# the largest difference read back from the fourth routed layout's models was below 0.001 ps
HANDOFF_TOLERANCE = 0.01
# pin shapes of the LEF against the GDS, in um: both come from one database
HANDOFF_PIN_TOLERANCE = 0.001

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_LEF = $(HANDOFF_TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# a corner's cells as the platform lists them for ORFS, in the two flavors that the flow
# maps to, and the macros' own typical Liberty
corner_liberty = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

HANDOFF_INPUTS = $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_SIGNOFF)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) constraints/func.sdc
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ecb_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ecb_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF)/ecb.gds $(HANDOFF)/ecb.lef $(HANDOFF_MODELS) $(HANDOFF)/ecb.v $(HANDOFF_SPEFS) \
	$(HANDOFF)/ecb.sdc $(HANDOFF)/ecb_pins.csv

OPENROAD = openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
TIMING_ENV = HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_LEF='$(HANDOFF_LEF)' HANDOFF_NETLIST=$(HANDOFF)/ecb.v \
	HANDOFF_SDC=$(HANDOFF_LOGS)/view.sdc

# Each step runs in a shell of its own, pinned to one of cores 8 to 14 in turn, and logs to
# build/handoff/logs/STEP.log; the steps between two calls of finish run side by side.
HANDOFF_SHELL = passed=0; failed=0; pids=""; names=""; core=0; \
	step() { \
		name=$$1; shift; \
		taskset -c $$((8 + core % 7)) sh -c "$$*" > $(HANDOFF_LOGS)/$$name.log 2>&1 & \
		pids="$$pids $$!"; names="$$names $$name"; core=$$((core + 1)); \
	}; \
	finish() { \
		set -- $$names; \
		for pid in $$pids; do \
			if wait $$pid; then passed=$$((passed + 1)); echo "handoff $$1: pass"; \
			else failed=$$((failed + 1)); echo "handoff $$1: FAIL"; grep -h '^FAIL' $(HANDOFF_LOGS)/$$1.log | head -5; fi; \
			shift; \
		done; \
		pids=""; names=""; \
	}

# model arcs of one corner against the block's own; $(1) corner, $(2) model
handoff_compare = $(TIMING_ENV) HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(2) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	HANDOFF_LIBERTY='$(call corner_liberty,$(1))' HANDOFF_SPEF=$(HANDOFF)/ecb_$(1).spef \
	$(OPENROAD) scripts/handoff_compare.tcl
# LEF read back, its pins written out; $(1) LEF, $(2) pin list
handoff_read_lef = HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_ABSTRACT=$(1) HANDOFF_PINS=$(2) \
	HANDOFF_NETLIST=$(HANDOFF)/ecb.v $(OPENROAD) scripts/handoff_read_lef.tcl
handoff_gds_pins = $(PYTHON_EXE) scripts/handoff_gds_pins.py $(HANDOFF)/ecb.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(1) $(HANDOFF_PIN_TOLERANCE)

.PHONY: handoff handoff-check-bad

handoff:
	@for input in $(HANDOFF_INPUTS); do \
		test -f $$input || { echo "handoff: no $$input (make signoff writes it; HANDOFF_RESULTS and HANDOFF_SIGNOFF name another build)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); $(HANDOFF_SHELL); \
	step copies "cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/ecb.gds && cp $(HANDOFF_SIGNOFF)/layout/final.v $(HANDOFF)/ecb.v \
		$(foreach corner,$(HANDOFF_CORNERS),&& cp $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF)/ecb_$(corner).spef) \
		&& tclsh scripts/handoff_sdc.tcl view constraints/func.sdc $(HANDOFF_LOGS)/view.sdc"; \
	finish; \
	$(foreach corner,$(HANDOFF_CORNERS),step model_$(corner) "$(TIMING_ENV) HANDOFF_OUT=$(HANDOFF) HANDOFF_CORNER=$(corner) \
		HANDOFF_LIBERTY='$(call corner_liberty,$(corner))' HANDOFF_SPEF=$(HANDOFF)/ecb_$(corner).spef \
		$(OPENROAD) scripts/handoff_model.tcl";) \
	finish; \
	step sdc "tclsh scripts/handoff_sdc.tcl integrator constraints/func.sdc $(HANDOFF)/ecb.sdc $(HANDOFF_LOGS)/reference_pins_SS.txt"; \
	finish; \
	step layout "HANDOFF_OUT=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
		HANDOFF_SDC=$(HANDOFF)/ecb.sdc HANDOFF_LIBERTY='$(call corner_liberty,SS)' $(OPENROAD) scripts/handoff_layout.tcl"; \
	finish; \
	views=0; for view in $(HANDOFF_VIEWS); do test -s $$view && views=$$((views + 1)); done; \
	passed=0; \
	step read_lef "$(call handoff_read_lef,$(HANDOFF)/ecb.lef,$(HANDOFF_LOGS)/lef_pins.txt)"; \
	step read_gds "$(PYTHON_EXE) scripts/handoff_gds_pins.py $(HANDOFF)/ecb.gds $(PLATFORM_DIR)/KLayout/asap7.lyt"; \
	step read_liberty "HANDOFF_MODELS='$(HANDOFF_MODELS)' $(OPENROAD) scripts/handoff_read_liberty.tcl"; \
	step read_netlist "HANDOFF_LEF='$(HANDOFF_LEF)' HANDOFF_LIBERTY='$(call corner_liberty,TT)' HANDOFF_NETLIST=$(HANDOFF)/ecb.v \
		HANDOFF_MODELS='$(HANDOFF_MODELS)' $(OPENROAD) scripts/handoff_read_netlist.tcl"; \
	step read_spef "HANDOFF_LEF='$(HANDOFF_LEF)' HANDOFF_LIBERTY='$(call corner_liberty,TT)' HANDOFF_NETLIST=$(HANDOFF)/ecb.v \
		HANDOFF_SPEFS='$(HANDOFF_SPEFS)' $(OPENROAD) scripts/handoff_read_spef.tcl && ! grep -i 'not found' $(HANDOFF_LOGS)/read_spef.log"; \
	step read_sdc "HANDOFF_LEF='$(HANDOFF_LEF)' HANDOFF_LIBERTY='$(call corner_liberty,SS)' HANDOFF_NETLIST=$(HANDOFF)/ecb.v HANDOFF_SDC=$(HANDOFF)/ecb.sdc \
		$(OPENROAD) scripts/handoff_read_sdc.tcl"; \
	finish; \
	step lef_gds "$(call handoff_gds_pins,$(HANDOFF_LOGS)/lef_pins.txt)"; \
	$(foreach corner,$(HANDOFF_CORNERS),step compare_$(corner) "$(call handoff_compare,$(corner),$(HANDOFF)/ecb_$(corner).lib)";) \
	finish; \
	grep -h -E "^(model check|write_timing_model alone|LEF and GDS pins)" $(HANDOFF_LOGS)/*.log; \
	echo "handoff took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	echo "$$views views written, $$passed checks passed, $$failed failed"; \
	test $$views -eq $(words $(HANDOFF_VIEWS)) && test $$failed -eq 0

# Each comparison must fail on a bad input: one LEF pin moved by 0.1 um, and one setup arc
# of the TT model made 1 ps larger, both written from the views of make handoff. The
# target passes only when both comparisons fail.
HANDOFF_BAD = $(HANDOFF)/bad
handoff-check-bad:
	@test -f $(HANDOFF)/ecb.lef && test -f $(HANDOFF)/ecb_TT.lib || { echo "handoff-check-bad: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	tclsh tests/cases/handoff_pin_moved.tcl $(HANDOFF)/ecb.lef $(HANDOFF_BAD)/ecb.lef
	tclsh tests/cases/handoff_arc_changed.tcl $(HANDOFF)/ecb_TT.lib $(HANDOFF_BAD)/ecb_TT.lib
	@$(HANDOFF_SHELL); \
	step bad_lef_gds "$(call handoff_read_lef,$(HANDOFF_BAD)/ecb.lef,$(HANDOFF_BAD)/lef_pins.txt) \
		&& $(call handoff_gds_pins,$(HANDOFF_BAD)/lef_pins.txt)"; \
	step bad_compare_TT "$(call handoff_compare,TT,$(HANDOFF_BAD)/ecb_TT.lib)"; \
	finish; \
	if [ $$passed -eq 0 ]; then echo "both comparisons failed on their bad inputs, as they must"; \
	else echo "handoff-check-bad: $$passed comparisons passed a bad input"; exit 1; fi
