TOP := whitefish_rbin
BUILD := build
THREADS ?= 4
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/$(TOP).toml
# constraints and cell list that synthesis reads; the 1.0 GHz grade gives its own (grade/1ghz.mk)
SYNTH_SDC := constraints/func.sdc

export FLOW_HOME ?= /opt/orfs/flow

RTL := rtl/rbin_pkg.sv $(filter-out rtl/rbin_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# slow-corner libraries as the platform lists them, first threshold first
platform = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f scripts/platform.mk ASAP7_USE_VT="$(1)" print-$(2))
SLOW_LIBS := $(call platform,LVT RVT,WC_NLDM_LIB_FILES)
ALL_SLOW_LIBS := $(call platform,LVT RVT SLVT,WC_NLDM_LIB_FILES)
MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_64x256.lib)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_HIER_NETLIST := $(SYNTH_DIR)/$(TOP).hier.v
EQ_DIR := $(BUILD)/equiv
EQ_RUN := $(EQ_DIR)/run

# the layout flow reads the synthesized netlist and the functional constraints
FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))
FLOW_SDC := $(abspath constraints/func.sdc)
FLOW_THREADS := $(THREADS)
FLOW_DONT_USE_FILE := $(abspath $(SYNTH_DIR)/dont_use.txt)
SYNTH_DONT_USE := $(SYNTH_DIR)/dont_use.txt

-include flow/flow.mk

FLOW_RESULTS ?= $(BUILD)/flow/results
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(EQ_DIR)/3_place.v
NETLIST ?= $(PLACED_NETLIST)

BENCH_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test model-test bench synth equiv early validate sim

# Four chains side by side, each on its own build folders and at THREADS threads: the 800 MHz
# function checks, the 800 MHz layout through placement, the 1.0 GHz grade, and the revised
# levels. The don't-use list and the kits that several of them read are written first, and each
# step runs alone in its chain.
test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/test_times.txt
	$(MAKE) --no-print-directory $(SYNTH_DIR)/dont_use.txt eco-kit grade-kit-1ghz idle-sources
	$(MAKE) --no-print-directory -j 4 --output-sync=line test-function test-layout test-grade test-revised
	@cat $(BUILD)/test_times.txt

.PHONY: test-function test-layout test-grade test-revised

test-function:
	$(call step,model-test)
	$(call step,bench)
	$(call step,reset-sim)

test-layout:
	$(call step,synth)
	$(call step,place)
	$(call step,equiv)
	$(call step,scan-sim)
	$(call step,early)
	$(call step,check_floorplan)

test-grade:
	$(call step,test-1ghz)
	$(call step,place-1ghz)
	$(call step,check_floorplan-1ghz)
	$(call step,grade-floorplan-fault-1ghz)
	$(call step,early-1ghz)

test-revised:
	$(call step,test-idle)
	$(call step,test-1ghz-idle)
	$(call step,idle-early-idle)
	$(call step,idle-early-1ghz-idle)

# runs one target and notes its wall time
step = @start=$$(date +%s); $(MAKE) --no-print-directory -j1 $(1) || exit 1; \
	echo "$(1): $$(( $$(date +%s) - start )) s" >> $(BUILD)/test_times.txt

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

$(PLACED_DEF): $(PLACED_ODB) ;

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

validate:
	signoff lock
	signoff validate $(SIGNOFF_CONFIG)

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_count.txt

$(FLOW_NETLIST): $(SYNTH_NETLIST) ;

# the installed platform's don't-use list, with scan flops and clock gates freed and DFFHQx4
# added since it has no scan twin; synthesis and every layout stage read this one file
$(SYNTH_DIR)/dont_use.txt: scripts/platform.mk $(FLOW_HOME)/platforms/asap7/config.mk
	@mkdir -p $(@D)
	echo '$(filter-out SDF% ICG%,$(call platform,,DONT_USE_CELLS)) DFFHQx4_ASAP7_75t_*' > $@

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_HIER_NETLIST) scripts/cell_count.py
	$(PYTHON) scripts/cell_count.py $(SYNTH_HIER_NETLIST) $(SLOW_LIBS) $(MACRO_LIBS) > $@
	@cat $@

include tools/tools.mk
include eco/eco.mk
include grade/1ghz.mk
include eco/idle/idle.mk

# own simulation checks, a scan shift through every chain of the stitched
# netlist and the RTL from an unknown start through both resets

OWN_DIR := $(BUILD)/ownchecks
FLOW_REPORTS ?= $(BUILD)/flow/reports
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.v) $(PLACED_NETLIST))
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LIST := $(OWN_DIR)/scan/scan.f
RESET_RTL ?= $(RTL)
RESET_CASE ?= tests/cases/regs

# the list is written on every run, since the netlist may be named on the command line
.PHONY: scan-sim reset-sim $(SCAN_LIST)

$(SCAN_LIST): $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --cells $(SCAN_CELLS) \
	  $(addprefix --macro ,$(wildcard rtl/macros/fakeram*.sv)) --bench tests/scan/scan_shift_tb.sv --out $(@D)

scan-sim: $(SCAN_LIST)

reset-sim: $(RESET_RTL) tests/xreset/xreset_tb.sv $(RESET_CASE).in.hex | $(OWN_DIR)/xreset

$(OWN_DIR)/xreset:
	mkdir -p $@

# threshold voltages of a level's final DEF, at most this share of the cells in SLVT
SLVT_MAX_SHARE := 0.25
VT_DEF ?= $(FLOW_RESULTS)/6_final.def

.PHONY: vt-check vt-fault

vt-check: $(VT_DEF)
	$(PYTHON) scripts/vt_check.py $(VT_DEF) --max-slvt $(SLVT_MAX_SHARE)

# the same check on a bad input, the DEF with every RVT scan flop swapped to its SLVT twin (about 31%
# of the cells in SLVT), on which it must fail
vt-fault: $(VT_DEF)
	mkdir -p $(BUILD)/fault
	sed -E 's/^(    - \S+ SDFH\w+_ASAP7_75t_)R /\1SL /' $(VT_DEF) > $(BUILD)/fault/slvt.def
	! $(PYTHON) scripts/vt_check.py $(BUILD)/fault/slvt.def --max-slvt $(SLVT_MAX_SHARE) > $(BUILD)/fault/vt_check.txt
	grep "SLVT share" $(BUILD)/fault/vt_check.txt
	@grep -q "^FAIL.*SLVT share" $(BUILD)/fault/vt_check.txt \
	  && echo "the Vt check failed on the DEF with SLVT scan flops, as it must"

# whole sign-off from a clean checkout: every stage to GDS, the sign-off
# command and the project's own checks, then the kit-update ECO on the routed
# database and its own sign-off; RECORD=1 records the figures
RECORD ?=
SIGNOFF_OUT := $(BUILD)/signoff
ECO_SIGNOFF_OUT := $(BUILD)/signoff-eco

.PHONY: signoff signoff-frozen signoff-eco

signoff:
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $${status:-0}

signoff-frozen: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(RECORD),--record) --out $(SIGNOFF_OUT) \
	  || { echo "sign-off did not pass"; status=1; }; \
	$(MAKE) --no-print-directory check_floorplan reset-sim scan-sim clock_report CLOCK_STAGE=6_final vt-check vt-fault \
	  || status=1; \
	exit $${status:-0}

signoff-eco: eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(if $(RECORD),--record) --out $(ECO_SIGNOFF_OUT) \
	  || { echo "ECO sign-off did not pass"; status=1; }; \
	$(MAKE) --no-print-directory eco-check vt-check VT_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v OWN_DIR=$(BUILD)/ownchecks-eco \
	  || status=1; \
	exit $${status:-0}
