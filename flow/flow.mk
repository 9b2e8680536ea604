FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_NETLIST ?= $(CURDIR)/build/synth/whitefish_rbin.v
FLOW_SDC     ?= $(CURDIR)/constraints/whitefish_rbin.sdc
FLOW_THREADS ?= 8

FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_INPUTS  := $(FLOW_CONFIG) $(wildcard $(CURDIR)/flow/*.tcl) $(CURDIR)/flow/ac_pins.csv

# the platform sets its own list, so it must come from the command line. Scan flops and
# clock gates are taken off it, DFFHQx4 goes on since it has no scan twin, and so does
# BUFx2 in SLVT, which the kit update bans
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* BUFx2_ASAP7_75t_SL

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_WORK)/logs \
	REPORTS_DIR=$(FLOW_REPORTS) \
	OBJECTS_DIR=$(FLOW_WORK)/objects \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place check_floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_INPUTS)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (see tools/)"; exit 1; }
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_WORK)/logs
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place
	QT_QPA_PLATFORM=offscreen FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit $(CURDIR)/flow/picture.tcl

check_floorplan: $(FLOW_RESULTS)/3_place.odb
	python3 $(CURDIR)/scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def \
		--config $(FLOW_CONFIG)
