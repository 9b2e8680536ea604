PNR_EXE := $(shell command -v laypnr)

# synthesis
$(SYNTH_NETLIST) $(SYNTH_HIER_NETLIST) &: tools/synth.tcl $(SYNTH_SDC) $(RTL) $(SYNTH_DONT_USE)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  SYNTH_DONT_USE=$(SYNTH_DONT_USE) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SYNTH_SDC) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log

# netlist of the placed design, without the cells that have no function
$(PLACED_NETLIST): $(PLACED_ODB) tools/write_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT=$(PLACED_ODB) NETLIST=$@ $(PNR_EXE) -exit tools/write_netlist.tcl > $(@:.v=.netlist.log) 2>&1 \
	  || { tail -n 20 $(@:.v=.netlist.log); exit 1; }

# equivalence of a netlist with the RTL; the checker refuses paths through the build link
EQ_LIBS = $(ALL_SLOW_LIBS) $(MACRO_LIBS)
EQ_HOLDS_X = ^(x|undriven|full_case|parallel_case)\b

equiv: $(NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_RUN)/in/ref.findings -o $(EQ_RUN)/in/ref.v $(RTL) > $(EQ_RUN)/ref.log 2>&1 \
	  || { cat $(EQ_RUN)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(NETLIST) $(EQ_RUN)/in/net.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_RUN)/in/stages
	golden_x=$$(grep -qE '$(EQ_HOLDS_X)' $(EQ_RUN)/in/ref.findings && echo dont_care || echo free); \
	sed -e "s|@LIBERTY_FILES@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,\]|]|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQ_RUN)/job.yaml
	cd $$(realpath $(EQ_RUN)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E "Verdict|error" eqcheck.out | tail -n 5; exit $$status; }

# simulation of the testbench
TEST ?= workload
SEED ?= 1

sim:
	poppy sim $(RTL) $(wildcard rtl/macros/*.sv) tb/$(TOP)_tb.sv --top $(TOP)_tb --seed $(SEED) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=1.25

# scan shift on the stitched netlist, from X with the kit's cell models
scan-sim:
	poppy sim -f $(SCAN_LIST) --top scan_shift_tb --seed $(SEED) --threads $(THREADS) -nospecify \
	  --timescale 1ns/1ps > $(OWN_DIR)/scan/scan_sim.log 2>&1; status=$$?; cat $(OWN_DIR)/scan/scan_sim.log; exit $$status

# four-state reset of the RTL
reset-sim:
	poppy sim $(RESET_RTL) $(wildcard rtl/macros/*.sv) tests/xreset/xreset_tb.sv --top xreset_tb --seed $(SEED) \
	  --threads $(THREADS) --timescale 1ns/1ps +case=$(RESET_CASE) $(RESET_PLUSARGS) > $(OWN_DIR)/xreset/reset_sim.log 2>&1; \
	  status=$$?; cat $(OWN_DIR)/xreset/reset_sim.log; exit $$status
