ECO_WORK    := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_WORK)/results
ECO_REPORTS := $(ECO_WORK)/reports
ECO_KIT     := $(ECO_WORK)/kit
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

# setup slack in ps that the ECO keeps in hand at the slow corner
RBIN_ECO_SETUP_MARGIN ?= 0

# The kit update's wire RC and extraction rules go on the command line, because the platform's
# own settings would replace them in a design configuration.
eco_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/route.mk \
	WORK_HOME=$(ECO_WORK) \
	RESULTS_DIR=$(ECO_RESULTS) \
	LOG_DIR=$(ECO_WORK)/logs \
	REPORTS_DIR=$(ECO_REPORTS) \
	OBJECTS_DIR=$(ECO_WORK)/objects \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$$(cat $(ECO_KIT)/dont_use.txt)" \
	RBIN_ECO_KIT=$(ECO_KIT) \
	RBIN_ECO_SETUP_MARGIN=$(RBIN_ECO_SETUP_MARGIN) \
	LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl \
	RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
	$(FLOW_TOOL_SETTINGS)

.PHONY: eco eco-kit eco-check eco-views

eco: $(ECO_RESULTS)/6_final.gds

eco-kit: $(ECO_KIT)/dont_use.txt

# run-time copy of the kit's cell lists and extraction set-up, with the update applied
$(ECO_KIT)/dont_use.txt: eco/kit_update.py $(FLOW_DONT_USE_FILE) $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
	$(PYTHON) eco/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --dont-use "$$(cat $(FLOW_DONT_USE_FILE))" --out $(ECO_KIT)

# the ECO starts from the signed-off routed database
$(ECO_RESULTS)/eco_start.odb: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_start.odb $(ECO_KIT)/dont_use.txt eco/eco.tcl eco/eco.mk flow/stage_report.tcl
	$(eco_make) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco
	@test -f $@
	@cat $(ECO_REPORTS)/eco.rpt

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	rm -f $(ECO_WORK)/logs/6_report.log
	$(eco_make) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(eco_make) do-gds

eco-check: $(ECO_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.def $(ECO_KIT)/dont_use.txt
	$(PYTHON) scripts/eco_check.py --frozen $(FLOW_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --banned $(ECO_KIT)/banned.txt

eco-views: $(ECO_RESULTS)/6_final.gds
	$(call hand_off,$(eco_make),$(ECO_RESULTS),$(VIEWS_DIR)/eco)
