SIMS = $(CURDIR)/build/sims
SIM_CPUS = $(CPUS)
SIM_JOBS = 2

.PHONY: scan-sim xprop-sim

# scan shift through every chain of a placed or final database
DB = $(RESULTS)/6_final.odb
SCAN = $(SIMS)/scan
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach vt,LVT SLVT RVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
MACRO_MODELS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v

scan-sim:
	test -f $(DB)
	rm -rf $(SCAN) && mkdir -p $(SCAN)
	SCAN_DB=$(DB) SCAN_NETLIST=$(SCAN)/netlist.v taskset -c $(SIM_CPUS) \
		openroad -no_init -no_splash -exit scripts/scan_netlist.tcl
	python3 scripts/scan_chains.py $(SCAN)/netlist.v --include $(SCAN)/chains.svh

# cell models from the kit's Liberty; read_liberty leaves out the clock gates, which
# are all copies of the one model
	taskset -c $(SIM_CPUS) yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); \
		write_verilog -noattr $(SCAN)/cells.v"
	for cell in $$(sed -n 's/^ *cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p' $(filter %SEQ_LVT_TT_nldm_220123.lib \
		%SEQ_SLVT_TT_nldm_220123.lib %SEQ_RVT_TT_nldm_220123.lib,$(CELL_LIBERTY))); do \
		sed "s/ICGx1_ASAP7_75t_L/$$cell/" models/ICGx1_ASAP7_75t_L.sv; \
	done > $(SCAN)/clock_gates.sv

	taskset -c $(SIM_CPUS) verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module scan_tb -I$(SCAN) --Mdir $(SCAN)/obj -o scan_sim tb/scan/scan_tb.sv \
		$(SCAN)/cells.v $(SCAN)/clock_gates.sv $(MACRO_MODELS) $(SCAN)/netlist.v > $(SCAN)/build.log 2>&1 \
		|| (tail -n 20 $(SCAN)/build.log; false)
	taskset -c $(SIM_CPUS) $(SCAN)/obj/scan_sim > $(SCAN)/scan.log 2>&1; status=$$?; \
		cat $(SCAN)/scan.log; test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN)/scan.log

# four-state simulation of the RTL through reset, idle and a few transfers
XPROP = $(SIMS)/xprop
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')
XPROP_MODELS = models/ICGx1_ASAP7_75t_L.sv models/AO22x2_ASAP7_75t_L.sv $(MACRO_MODELS)

# Icarus cannot read some of the RTL's constructs, so read_slang elaborates it to plain
# Verilog first. Its multiplexers give X on an unknown select, and its case selections
# take the default, as the RTL's case statements do.
xprop-sim:
	rm -rf $(XPROP) && mkdir -p $(XPROP)
	taskset -c $(SIM_CPUS) yosys -q -l $(XPROP)/yosys.log -p "read_verilog -sv -lib $(XPROP_MODELS); \
		read_slang --top ecb $(XPROP_RTL); write_verilog -noattr $(XPROP)/ecb.v"
	iverilog -g2012 -o $(XPROP)/xprop.vvp -s xprop_tb tb/xprop/xprop_tb.sv $(XPROP)/ecb.v $(XPROP_MODELS)
	taskset -c $(SIM_CPUS) vvp -n $(XPROP)/xprop.vvp > $(XPROP)/xprop.log 2>&1; status=$$?; \
		cat $(XPROP)/xprop.log; test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP)/xprop.log
