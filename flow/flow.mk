FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_NETLIST ?= $(CURDIR)/build/synth/whitefish_rbin.v
FLOW_SDC     ?= $(CURDIR)/constraints/whitefish_rbin.sdc
FLOW_THREADS ?= 8

FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_LOGS    := $(FLOW_WORK)/logs
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
ROUTE_CONFIG := $(CURDIR)/flow/route.mk

# each stage is redone when its own settings or hooks change
FLOW_INPUTS := $(FLOW_CONFIG) $(CURDIR)/flow/ac_pins.csv $(addprefix $(CURDIR)/flow/,outline.tcl \
	scan_twin.tcl scan_swap.tcl regions.tcl pins.tcl macro_place.tcl checks.tcl check_macros.tcl \
	tapcell.tcl pdn.tcl check_grid.tcl supply_rc.tcl scan_stitch.tcl place_reports.tcl)
REPORT_INPUTS := $(CURDIR)/flow/stage_report.tcl
CTS_INPUTS := $(FLOW_CONFIG) $(ROUTE_CONFIG) $(REPORT_INPUTS) $(CURDIR)/flow/cts_prepare.tcl \
	$(CURDIR)/flow/cts_finish.tcl $(CURDIR)/flow/clock_tree.tcl $(CURDIR)/flow/scan_enable.tcl
GRT_INPUTS := $(ROUTE_CONFIG) $(REPORT_INPUTS) $(CURDIR)/flow/grt_finish.tcl $(CURDIR)/flow/congestion.tcl \
	$(CURDIR)/flow/scan_enable.tcl
DRT_INPUTS := $(ROUTE_CONFIG) $(CURDIR)/flow/route_finish.tcl $(CURDIR)/flow/fill_finish.tcl
FINAL_INPUTS := $(ROUTE_CONFIG) $(REPORT_INPUTS) $(CURDIR)/flow/supply_rc.tcl $(CURDIR)/flow/final_reports.tcl

# The don't-use list is the one that synthesis reads: the installed platform's list with scan
# flops and clock gates taken off it and DFFHQx4 put on, since it has no scan twin. The
# platform sets its own list, so it must come from the command line.
FLOW_DONT_USE_FILE ?= $(CURDIR)/build/synth/dont_use.txt

# settings that belong to the router alone come from the tools' include
FLOW_TOOL_SETTINGS ?=
# settings of a speed grade, such as the kit update's layer RC (grade/1ghz.mk)
FLOW_GRADE_SETTINGS ?=

flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) \
	WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_LOGS) \
	REPORTS_DIR=$(FLOW_REPORTS) \
	OBJECTS_DIR=$(FLOW_WORK)/objects \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$$(cat $(FLOW_DONT_USE_FILE))" \
	$(FLOW_TOOL_SETTINGS) \
	$(FLOW_GRADE_SETTINGS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_MAKE = $(call flow_make,$(FLOW_CONFIG))
ROUTE_MAKE = $(call flow_make,$(ROUTE_CONFIG))

# stage times and results, one line each, for the run record
stage_done = @printf '%-8s %s %5d s\n' $(1) "$$(date '+%F %T')" $$(( $$(date +%s) - $$(cat $(FLOW_LOGS)/.$(1).start) )) \
	>> $(FLOW_REPORTS)/stage_times.txt
stage_start = @mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) && date +%s > $(FLOW_LOGS)/.$(1).start

picture = QT_QPA_PLATFORM=offscreen FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) PICTURE_STAGE=$(1) PICTURE_NAME=$(2) \
	openroad -no_init -exit $(CURDIR)/flow/picture.tcl

.PHONY: floorplan place check_floorplan power_sources cts grt route final gds clock_report views path_classes

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_INPUTS) $(FLOW_DONT_USE_FILE)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (see tools/)"; exit 1; }
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place
	$(call picture,3_place,place)

check_floorplan: $(FLOW_RESULTS)/3_place.odb
	python3 $(CURDIR)/scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def \
		--config $(FLOW_CONFIG) --netlist $(abspath $(FLOW_NETLIST)) $(CHECK_FLOORPLAN_ARGS)
	python3 $(CURDIR)/scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.def > $(FLOW_REPORTS)/power_sources.toml
	@diff -u $(CURDIR)/signoff/whitefish_rbin.power.toml $(FLOW_REPORTS)/power_sources.toml \
		|| { echo "signoff/whitefish_rbin.power.toml differs from the feed points of this floorplan (make power_sources)"; exit 1; }
	@echo "IR feed points equal to those of this floorplan"

# IR feed points of the sign-off configurations, from this floorplan
power_sources: $(FLOW_RESULTS)/2_floorplan.odb
	python3 $(CURDIR)/scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.def > $(CURDIR)/signoff/whitefish_rbin.power.toml

# clock tree and timing repair at both corners
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) $(CTS_INPUTS)
	$(call stage_start,cts)
	$(ROUTE_MAKE) do-cts
	$(call stage_done,cts)

# global routing alone, to judge congestion and timing before the long detailed route
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(GRT_INPUTS)
	$(call stage_start,grt)
	$(ROUTE_MAKE) do-5_1_grt
	QT_QPA_PLATFORM=offscreen FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
		openroad -no_init -exit $(CURDIR)/flow/congestion.tcl > $(FLOW_LOGS)/5_1_congestion.log
	$(call stage_done,grt)

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(DRT_INPUTS)
	$(call stage_start,route)
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_done,route)

final: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb $(FINAL_INPUTS)
	$(call stage_start,final)
	$(ROUTE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call picture,6_final,route)
	$(call stage_done,final)

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(call stage_start,gds)
	$(ROUTE_MAKE) do-gds
	$(call stage_done,gds)

# skew and insertion delay of each clock at each corner, on the latest layout
CLOCK_STAGE ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.def),6_final,4_cts)
# Hand-off views. Each corner's timing model is written in a session of its own, because
# with both corners loaded the fast model takes the slow corner's delays. The router's abstract
# blocks the whole bounding box, notch included, so it stays in the results under a name of its
# own, and the hand-off LEF is cut to the L of the routed DEF and checked against that DEF.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_LEVEL ?= frozen

define hand_off
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	mv $(2)/whitefish_rbin.lef $(2)/whitefish_rbin_abstract.lef
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical \
		TYPICAL_LIB_FILES="$(CLOCK_LIBS_typical)"
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	mkdir -p $(3)
	cp $(2)/6_final.gds $(3)/whitefish_rbin.gds
	cp $(2)/whitefish_rbin_slow.lib $(2)/whitefish_rbin_typical.lib $(2)/whitefish_rbin_fast.lib $(3)/
	cp $(2)/6_final.v $(3)/whitefish_rbin.v
	cp $(2)/6_final.spef $(3)/whitefish_rbin.spef
	cp $(2)/6_final.sdc $(3)/whitefish_rbin.sdc
	rm -f $(3)/whitefish_rbin.lef
	$(PYTHON) $(CURDIR)/scripts/abstract_lef.py $(2)/whitefish_rbin_abstract.lef --def $(2)/6_final.def \
		-o $(2)/whitefish_rbin_l.lef
	$(PYTHON) $(CURDIR)/scripts/check_lef.py $(2)/whitefish_rbin_l.lef --def $(2)/6_final.def \
		--ac-pins $(CURDIR)/flow/ac_pins.csv
	cp $(2)/whitefish_rbin_l.lef $(3)/whitefish_rbin.lef
	ls -l $(3)
endef

views: $(FLOW_RESULTS)/6_final.gds $(CURDIR)/flow/views.tcl
	$(call hand_off,$(ROUTE_MAKE),$(FLOW_RESULTS),$(VIEWS_DIR)/$(VIEWS_LEVEL))

flow_libs = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(CURDIR)/scripts/platform.mk \
	FLOW_HOME=$(FLOW_HOME) ASAP7_USE_VT="LVT RVT SLVT" print-$(1)_NLDM_LIB_FILES) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_64x256.lib)
CLOCK_LIBS_slow = $(call flow_libs,WC)
CLOCK_LIBS_typical = $(call flow_libs,TC)
CLOCK_LIBS_fast = $(call flow_libs,BC)

clock_report:
	rm -f $(FLOW_REPORTS)/clock_$(CLOCK_STAGE).rpt
	$(foreach corner,slow typical fast,$(call clock_corner,$(corner)))
	cat $(FLOW_REPORTS)/clock_$(CLOCK_STAGE).rpt

define clock_corner
FLOW_HOME=$(FLOW_HOME) CLOCK_DEF=$(FLOW_RESULTS)/$(CLOCK_STAGE).def CLOCK_SDC=$(abspath $(FLOW_SDC)) \
	  CLOCK_CORNER=$(1) CLOCK_LIBS="$(CLOCK_LIBS_$(1))" \
	  $(PNR_EXE) -exit $(CURDIR)/scripts/clock_report.tcl > $(FLOW_LOGS)/clock_$(1).log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/clock_$(1).log; exit 1; }
	sed -n '/^clock report/,$$p' $(FLOW_LOGS)/clock_$(1).log | grep -v '^\[' >> $(FLOW_REPORTS)/clock_$(CLOCK_STAGE).rpt

endef

# worst setup path of each class of the timing plan at the slow corner, on the routed design
path_classes: $(FLOW_RESULTS)/6_final.def $(CURDIR)/flow/path_classes.tcl
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=path_classes \
		PATH_CLASSES_STAGE=6_final
