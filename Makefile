FLOW_HOME ?= /opt/orfs/flow
BUILD = $(CURDIR)/build/flow
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/asap7/ecb/base
NUM_CORES = 8
# the cores the flow runs on; a second run beside CI takes another set (CPUS=7-14)
CPUS = 0-$(shell echo $$(($(NUM_CORES) - 1)))

# the platform sets DONT_USE_CELLS itself, so the whole list goes on the command line;
# DFFHQx4 has no scan twin and is kept out so that every flop maps to DFFHQN
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = taskset -c $(CPUS) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) constraints/flow.sdc flow/synth.mk
FLOORPLAN_INPUTS = flow/config.mk flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/scan_enable_tree.tcl flow/gate_clusters.tcl flow/supply_connect.tcl
CTS_INPUTS = flow/config.mk flow/cts.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/tree_balance.tcl \
	flow/gate_clusters.tcl flow/gate_trees.tcl flow/tree_constraints.tcl flow/hold_repair.tcl constraints/flow.sdc
ROUTE_INPUTS = flow/config.mk flow/route.mk flow/grt_layers.tcl flow/global_route_repair.tcl
FINAL_INPUTS = flow/config.mk flow/final_report.tcl

# A stage runs again only when the content of its inputs, or the stamp of the stage
# before it, has changed, or when its database is missing. The hash holds the previous
# stamp's content and paths relative to the checkout, so another checkout of the same
# commit with the same build results finds them up to date.
# SETTINGS are the stage's own settings in this Makefile, hashed with its inputs.
# $(call stage,NAME,PREVIOUS,INPUTS,DATABASE,COMMAND[,SETTINGS])
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( (echo "$(DONT_USE)"; $(if $(6),echo "$(6)";) $(if $(2),cat $(STAMPS)/$(2);) sha256sum $(3)) | sha256sum | cut -c1-16); \
	if [ -f $(RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1) && \
		$(5) && \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan place cts grt grt-hold route eco eco-reroute final signoff signoff-run check-floorplan report-timing layout-image routed-image ci ci-flow function early model clean

all: place

synth:
	$(call stage,synth,,$(SYNTH_INPUTS),1_synth.odb,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,floorplan,$(PLACE_INPUTS),3_place.odb,$(ORFS) do-place)

# hold repair after the tree runs in one session a corner, the fast corner first
HOLD_REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=4_2_hold_fast \
		CORNERS=fast HOLD_INPUT=4_1_cts.odb && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=4_3_hold_slow \
		CORNERS=slow HOLD_INPUT=4_cts.odb

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),4_cts.odb,$(ORFS) do-cts && $(HOLD_REPAIR))

# judged at global route before the detailed router is started; the balanced and repaired
# database is kept as 5_1_grt_balanced.odb for the hold stage
grt: cts
	$(call stage,grt,cts,$(ROUTE_INPUTS),5_1_grt.odb,$(ORFS) do-5_1_grt \
		&& cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_balanced.odb)

# hold on the global route's estimate, the fast corner first, each corner in a session of
# its own, to 10 ps above the limit to cover the estimate's error against extraction; the
# detailed route then starts from its 5_1_grt.odb. A margin of 15 ps doubled the hold cells
# (1,755) and left setup at -123.9 ps on the slow corner's estimate, against -88.1 ps at 10
GRT_HOLD_MARGIN = 10
GRT_HOLD_INPUTS = flow/config.mk flow/grt_hold.tcl flow/tree_constraints.tcl constraints/flow.sdc
GRT_HOLD = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_hold_fast \
		CORNERS=fast GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) HOLD_INPUT=5_1_grt_balanced.odb HOLD_OUTPUT=5_1_grt_hold_fast.odb && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_hold_slow \
		CORNERS=slow GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) HOLD_INPUT=5_1_grt_hold_fast.odb HOLD_OUTPUT=5_1_grt_hold.odb && \
	cp $(RESULTS)/5_1_grt_hold.odb $(RESULTS)/5_1_grt.odb

grt-hold: grt
	$(call stage,grt-hold,grt,$(GRT_HOLD_INPUTS),5_1_grt_hold.odb,$(GRT_HOLD),margin $(GRT_HOLD_MARGIN))

route: grt-hold
	$(call stage,route,grt-hold,$(ROUTE_INPUTS),5_route_drt.odb,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		&& cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb)

# ECO rounds on the routed database by threshold-voltage swaps, each in a session with one
# corner: setup and slew at the slow corner in func, hold at the fast corner in func and in
# shift, then setup again. Shift has no setup round: its clocks leave over 4 ns of slack. A swap keeps every wire, so no
# round routes again; the flow's hold cells are laid before the detailed route (grt-hold).
# 5_route.odb, which the final stage reads, is the last round's database.
ECO_SWAP = $(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl
ECO_INPUTS = flow/config.mk flow/eco_swap.tcl constraints/flow.sdc constraints/func.sdc constraints/shift.sdc
ECO_ROUNDS = 1:slow:func:setup:5 2:fast:func:hold:3 3:fast:shift:hold:3 4:slow:func:setup:5

eco: route
	$(call stage,eco,route,$(ECO_INPUTS),5_eco.odb, \
		input=$(RESULTS)/5_route_drt.odb; \
		for round in $(ECO_ROUNDS); do \
			set -- $$(echo $$round | tr : ' '); \
			$(ECO_SWAP) RUN_LOG_NAME_STEM=5_eco_$$1_$$3_$$4 CORNERS=$$2 \
				ECO_MODE=$$3 ECO_CHECK=$$4 ECO_MARGIN=$$5 ECO_INPUT=$$input \
				ECO_OUTPUT=$(RESULTS)/5_eco_$$1.odb || exit 1; \
			input=$(RESULTS)/5_eco_$$1.odb; \
		done; \
		cp $$input $(RESULTS)/5_eco.odb && cp $(RESULTS)/5_eco.odb $(RESULTS)/5_route.odb,rounds $(ECO_ROUNDS))

# the ECO stage of incremental routing, kept for its trials (run ECO stage): its detailed
# route in a new session walked the whole block, so it is not in the path
ECO = $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO_REROUTE_INPUTS = flow/config.mk flow/eco.tcl flow/eco_check.tcl constraints/flow.sdc

eco-reroute: route
	$(call stage,eco-reroute,route,$(ECO_REROUTE_INPUTS),5_eco_shift_hold.odb, \
		$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func_setup CORNERS=slow ECO_MODE=func ECO_CHECK=setup \
			ECO_INPUT=$(RESULTS)/5_route_drt.odb ECO_OUTPUT=$(RESULTS)/5_eco_func_setup.odb \
		&& $(ECO) RUN_LOG_NAME_STEM=5_5_eco_func_hold CORNERS=fast ECO_MODE=func ECO_CHECK=hold \
			ECO_INPUT=$(RESULTS)/5_eco_func_setup.odb ECO_OUTPUT=$(RESULTS)/5_eco_func_hold.odb \
		&& $(ECO) RUN_LOG_NAME_STEM=5_6_eco_shift_hold CORNERS=fast ECO_MODE=shift ECO_CHECK=hold \
			ECO_INPUT=$(RESULTS)/5_eco_func_hold.odb ECO_OUTPUT=$(RESULTS)/5_eco_shift_hold_unchecked.odb \
		&& $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl \
			RUN_LOG_NAME_STEM=5_7_eco_check CORNERS=slow ECO_INPUT=$(RESULTS)/5_eco_shift_hold_unchecked.odb \
			ECO_SETUP_FLOOR=$(RESULTS)/5_eco_func_setup.setup \
		&& mv $(RESULTS)/5_eco_shift_hold_unchecked.odb $(RESULTS)/5_eco_shift_hold.odb)

final: eco
	$(call stage,final,eco,$(FINAL_INPUTS),6_final.gds,$(ORFS) do-finish do-gds)

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

report-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing

layout-image: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.py RUN_LOG_NAME_STEM=layout_image \
		LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_IMAGE=$(BUILD)/place.png

# picture of the final GDS's routing, M3 to M7 (the Python that has the klayout module)
PYTHON_EXE ?= python3
routed-image: final
	$(PYTHON_EXE) scripts/gds_image.py $(RESULTS)/6_final.gds $(BUILD)/routed.png 1600

# synthesis through global placement, held to the floorplan and scan targets
ci-flow: check-floorplan

include scripts/sims.mk
include scripts/reports.mk
include scripts/handoff.mk

SIGNOFF = signoff run signoff/ecb.toml -j $(NUM_CORES)

# lock, design.json, every testbench run on the RTL, the mutants and, from RTL freeze on, coverage
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# constraints and taps of the placed database, both modes
early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

# each step is run and counted; the closing line is read by CI
ci:
	@passed=0; failed=0; \
	for step in function ci-flow early; do \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			echo "ci step failed: $$step"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off on the final database, then the project's own scripts
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS =
signoff-run: final
	$(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/full

# the reports read the parasitics that sign-off extracted
signoff:
	@passed=0; failed=0; \
	for step in signoff-run "reports SPEF_DIR=build/signoff/full/parasitics" scan-sim xprop-sim; do \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			echo "sign-off step failed: $$step"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)
