# STATUS.IDLE, a functional ECO on the routed databases of the released kit-update level
# (whitefish_rbin_idle) and of the 1.0 GHz grade (whitefish_rbin_1ghz_idle). rtl/ and tb/ stay
# as released; both revised levels read copies with the patches in eco/idle applied.
IDLE_SRC := build/idle_src
IDLE_STAMP := $(IDLE_SRC)/patched.stamp
IDLE_RELEASED := rtl/rbin_pkg.sv $(filter-out rtl/rbin_pkg.sv,$(sort $(wildcard rtl/*.sv)))
IDLE_ADDED := $(shell sed -n 's|^+++ b/\(rtl/[^ ]*\.sv\)$$|\1|p' eco/idle/rtl.patch)
IDLE_RTL := $(IDLE_SRC)/rtl/rbin_pkg.sv $(filter-out %/rbin_pkg.sv,$(sort \
	$(patsubst rtl/%,$(IDLE_SRC)/rtl/%,$(IDLE_RELEASED)) $(addprefix $(IDLE_SRC)/,$(IDLE_ADDED))))

# A copy is replaced only where its content changes, so that an unchanged source does not
# redo the synthesis and the ECO behind it.
$(IDLE_STAMP): eco/idle/rtl.patch eco/idle/tb.patch eco/idle/sources.sh $(IDLE_RELEASED) $(wildcard rtl/macros/*.sv) \
		tb/$(TOP)_tb.sv
	@mkdir -p $(dir $(IDLE_SRC))
	flock $(IDLE_SRC).lock sh eco/idle/sources.sh $(IDLE_SRC)
	touch $@

$(filter-out $(IDLE_STAMP),$(IDLE_RTL)): $(IDLE_STAMP) ;

.PHONY: idle-sources
idle-sources: $(IDLE_STAMP)

# each NAME-idle runs NAME for the revised 800 MHz level in build/idle, each NAME-1ghz-idle for the
# revised grade in build/1ghz_idle; both synthesize the patched RTL on the updated kit with their
# level's own constraints
IDLE_COMMON := RTL="$(IDLE_RTL)" RESET_RTL="$(IDLE_RTL)" FLOW_DONT_USE_FILE=$(CURDIR)/build/synth/dont_use.txt
IDLE_800_SETTINGS := IDLE_LEVEL=800 BUILD=build/idle SIGNOFF_CONFIG=signoff/$(TOP)_idle.toml $(IDLE_COMMON) \
	SYNTH_DONT_USE=$(ECO_KIT)/dont_use.txt IDLE_KIT=$(ECO_KIT) IDLE_START=$(ECO_RESULTS) \
	VIEWS_LEVEL=idle RESET_PLUSARGS=+idle
IDLE_1GHZ_SETTINGS := IDLE_LEVEL=1ghz BUILD=build/1ghz_idle SIGNOFF_CONFIG=signoff/$(TOP)_1ghz_idle.toml $(IDLE_COMMON) \
	SYNTH_SDC=constraints/func_1ghz.sdc FLOW_SDC=$(CURDIR)/constraints/func_1ghz.sdc \
	SYNTH_DONT_USE=$(GRADE_KIT)/dont_use.txt IDLE_KIT=$(GRADE_KIT) IDLE_START=$(CURDIR)/$(GRADE_BUILD)/flow/results \
	VIEWS_LEVEL=1ghz_idle RESET_PLUSARGS="+period_ns=1.0 +idle" CHECK_FLOORPLAN_ARGS="--max-start-util 0.60"

# the light targets need only the updated kit, the others the start level's routed database
IDLE_LIGHT := synth bench idle-early reset-sim
IDLE_HEAVY := idle-eco idle-gds idle-signoff idle-check idle-fault idle-equiv scan-sim idle-clocks idle-views \
	idle-floorplan idle-picture

.PHONY: $(foreach t,$(IDLE_LIGHT) $(IDLE_HEAVY),$(t)-idle $(t)-1ghz-idle) signoff-idle signoff-1ghz-idle \
	test-idle test-1ghz-idle

# the start level is built in its own context first, so that nothing here can rebuild it
$(addsuffix -idle,$(IDLE_LIGHT)):
	$(MAKE) --no-print-directory eco-kit
	$(MAKE) --no-print-directory $(IDLE_800_SETTINGS) $(@:-idle=)

$(addsuffix -idle,$(IDLE_HEAVY)):
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory $(IDLE_800_SETTINGS) $(@:-idle=)

$(addsuffix -1ghz-idle,$(IDLE_LIGHT)):
	$(MAKE) --no-print-directory grade-kit-1ghz
	$(MAKE) --no-print-directory $(IDLE_1GHZ_SETTINGS) $(@:-1ghz-idle=)

$(addsuffix -1ghz-idle,$(IDLE_HEAVY)):
	$(MAKE) --no-print-directory gds-1ghz
	$(MAKE) --no-print-directory $(IDLE_1GHZ_SETTINGS) $(@:-1ghz-idle=)

# the revised levels' lock, design and bench checks, for CI
test-idle:
	$(MAKE) --no-print-directory BENCH_CHECKS=lock,design,bench bench-idle

test-1ghz-idle:
	$(MAKE) --no-print-directory BENCH_CHECKS=lock,design,bench bench-1ghz-idle

# The sustained rate on levels spread evenly (run rate_spread on case spread, not one of the
# twelve), with Verilator on the patched copies at 1.25 and 1.0 ns. It prints the rate and fails
# only on a stream error.
.PHONY: rate-spread
rate-spread: $(IDLE_STAMP)
	@for period in 1.25 1.0; do \
	  echo "rate_spread at core_clk $$period ns"; \
	  BUILD=build/idle_tb SOURCES=$(IDLE_SRC) PERIOD_NS=$$period tests/bench/run_bench.sh rate_spread || exit 1; \
	  grep '^rate_spread:' build/idle_tb/logs/test=rate_spread.log; \
	done

signoff-idle: idle-signoff-idle
signoff-1ghz-idle: idle-signoff-1ghz-idle

ifneq ($(IDLE_LEVEL),)

# the configurations and the simulations read the patched copies
bench $(SYNTH_NETLIST) reset-sim: $(IDLE_STAMP)

$(SYNTH_NETLIST): | $(SYNTH_DIR)/

$(SYNTH_DIR)/:
	mkdir -p $@

IDLE_WORK := $(CURDIR)/$(BUILD)/eco
IDLE_RESULTS := $(IDLE_WORK)/results
IDLE_REPORTS := $(IDLE_WORK)/reports
IDLE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef)

# The ECO repeats exactly only at a fixed thread count, so it does not follow THREADS.
IDLE_THREADS := 4

idle_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/route.mk \
	WORK_HOME=$(IDLE_WORK) \
	RESULTS_DIR=$(IDLE_RESULTS) \
	LOG_DIR=$(IDLE_WORK)/logs \
	REPORTS_DIR=$(IDLE_REPORTS) \
	OBJECTS_DIR=$(IDLE_WORK)/objects \
	FLOW_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(IDLE_THREADS) \
	DONT_USE_CELLS="$$(cat $(IDLE_KIT)/dont_use.txt)" \
	RBIN_ECO_KIT=$(IDLE_KIT) \
	IDLE_PATCH=$(IDLE_RESULTS)/idle_patch.tcl \
	LAYER_PARASITICS_FILE=$(IDLE_KIT)/setRC.tcl \
	RCX_RULES=$(IDLE_KIT)/rcx_patterns.rules \
	$(FLOW_TOOL_SETTINGS)

.PHONY: idle-eco idle-gds idle-start

idle-eco: $(IDLE_RESULTS)/6_final.def

idle-gds: $(IDLE_RESULTS)/6_final.gds

# The start database is copied only when its content differs, so that a rebuilt but equal
# start level does not redo the ECO.
idle-start:
	@mkdir -p $(IDLE_RESULTS)
	cmp -s $(IDLE_START)/6_final.odb $(IDLE_RESULTS)/eco_start.odb || cp $(IDLE_START)/6_final.odb $(IDLE_RESULTS)/eco_start.odb
	cmp -s $(IDLE_START)/6_final.sdc $(IDLE_RESULTS)/5_route.sdc || cp $(IDLE_START)/6_final.sdc $(IDLE_RESULTS)/5_route.sdc
	cmp -s $(IDLE_START)/6_final.v $(IDLE_RESULTS)/start.v || cp $(IDLE_START)/6_final.v $(IDLE_RESULTS)/start.v

$(IDLE_RESULTS)/eco_start.odb $(IDLE_RESULTS)/start.v: | idle-start

# the new registers' cones and the changed outputs' cones, from the patched RTL's netlist
$(IDLE_RESULTS)/idle_patch.tcl: $(SYNTH_NETLIST) $(IDLE_RESULTS)/start.v eco/idle/cone.py eco/idle/points.txt
	$(PYTHON) eco/idle/cone.py --netlist $(SYNTH_NETLIST) --start $(IDLE_RESULTS)/start.v \
	  --points eco/idle/points.txt --lef $(IDLE_LEFS) -o $@

$(IDLE_RESULTS)/6_1_fill.odb: $(IDLE_RESULTS)/eco_start.odb $(IDLE_RESULTS)/idle_patch.tcl eco/idle/idle_eco.tcl \
		eco/idle/idle.mk flow/stage_report.tcl flow/scan_twin.tcl
	$(idle_make) run RUN_SCRIPT=$(CURDIR)/eco/idle/idle_eco.tcl RUN_LOG_NAME_STEM=idle_eco
	@test -f $@
	@cat $(IDLE_REPORTS)/idle_eco.rpt $(IDLE_REPORTS)/idle_paths.rpt

$(IDLE_RESULTS)/6_final.def: $(IDLE_RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	rm -f $(IDLE_WORK)/logs/6_report.log
	$(idle_make) do-6_final.sdc do-6_report

$(IDLE_RESULTS)/6_final.gds: $(IDLE_RESULTS)/6_final.def
	$(idle_make) do-gds

.PHONY: idle-early idle-check idle-fault idle-equiv idle-floorplan idle-clocks idle-views idle-picture idle-signoff

# CI does not lay the revised levels out, so their early sign-off reads the synthesized netlist
idle-early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early

SCAN_NETLIST := $(IDLE_RESULTS)/6_final.v
SCAN_REPORT := $(IDLE_REPORTS)/scan_chains.rpt
$(IDLE_REPORTS)/scan_chains.rpt: $(IDLE_RESULTS)/6_1_fill.odb ;
$(IDLE_RESULTS)/6_final.v: $(IDLE_RESULTS)/6_final.def ;
VT_DEF := $(IDLE_RESULTS)/6_final.def

# banned instances, at most 1% of standard-cell instances changed, outline, pins and pin order
idle-check: $(IDLE_RESULTS)/6_final.def
	$(PYTHON) scripts/eco_check.py --frozen $(IDLE_START)/6_final.def --eco $(IDLE_RESULTS)/6_final.def \
	  --banned $(IDLE_KIT)/banned.txt --max-changed 0.01

# the same check on a bad input: the revised DEF with its first added gate turned into a banned cell
idle-fault: $(IDLE_RESULTS)/6_final.def
	mkdir -p $(BUILD)/fault
	sed -E '0,/^    - (idle_eco_[0-9]+) [A-Za-z0-9_]+ /s//    - \1 AOI33xp33_ASAP7_75t_R /' $(IDLE_RESULTS)/6_final.def \
	  > $(BUILD)/fault/banned.def
	! $(PYTHON) scripts/eco_check.py --frozen $(IDLE_START)/6_final.def --eco $(BUILD)/fault/banned.def \
	  --banned $(IDLE_KIT)/banned.txt --max-changed 0.01 > $(BUILD)/fault/idle_check.txt
	grep "banned instance" $(BUILD)/fault/idle_check.txt
	@grep -q "^FAIL.*no banned instance" $(BUILD)/fault/idle_check.txt \
	  && echo "the ECO check failed on the DEF with a banned cell, as it must"

# the revised netlist against the patched RTL, by the project's own equivalence run
idle-equiv: $(IDLE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory NETLIST=$(IDLE_RESULTS)/6_final.v equiv

# outline, macros, utilization, pins, chains and layers of the revised layout
idle-floorplan: $(IDLE_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --def $(IDLE_RESULTS)/6_final.def --config $(FLOW_CONFIG) \
	  --netlist $(SYNTH_NETLIST) $(CHECK_FLOORPLAN_ARGS)

idle-clocks: $(IDLE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory IDLE_LEVEL= FLOW_WORK=$(IDLE_WORK) CLOCK_STAGE=6_final clock_report

idle-views: $(IDLE_RESULTS)/6_final.gds
	$(call hand_off,$(idle_make),$(IDLE_RESULTS),$(VIEWS_DIR)/$(VIEWS_LEVEL))

# the layout with the cells that the ECO added highlighted
idle-picture: $(IDLE_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen IDLE_RESULTS=$(IDLE_RESULTS) IDLE_REPORTS=$(IDLE_REPORTS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit $(CURDIR)/eco/idle/picture.tcl

# whole sign-off of the revised level and the project's own checks
idle-signoff: $(IDLE_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(RECORD),--record) --out $(BUILD)/signoff \
	  || { echo "sign-off of $(SIGNOFF_CONFIG) did not pass"; status=1; }; \
	$(MAKE) --no-print-directory idle-check idle-fault idle-equiv idle-floorplan reset-sim scan-sim idle-clocks vt-check \
	  || status=1; \
	exit $${status:-0}

endif
