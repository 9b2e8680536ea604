# each NAME-1ghz runs NAME with the grade's settings, in build/1ghz
GRADE_BUILD := build/1ghz
GRADE_KIT := $(CURDIR)/$(GRADE_BUILD)/kit
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1ghz.toml

# The 800 MHz loop margin is held for a slower kit. The grade is built on the updated kit and
# has no ECO, so its loop is repaired against the clock alone. Its outline is the released one,
# so the floorplan check holds the starting utilization under a ceiling instead of a band.
GRADE_SETTINGS := GRADE=1ghz BUILD=$(GRADE_BUILD) \
	SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
	SYNTH_SDC=constraints/func_1ghz.sdc SYNTH_DONT_USE=$(GRADE_KIT)/dont_use.txt \
	FLOW_SDC=$(CURDIR)/constraints/func_1ghz.sdc FLOW_DONT_USE_FILE=$(GRADE_KIT)/dont_use.txt \
	FLOW_WORK=$(CURDIR)/$(GRADE_BUILD)/flow VIEWS_LEVEL=1ghz \
	CHECK_FLOORPLAN_ARGS="--max-start-util 0.60" RESET_PLUSARGS=+period_ns=1.0 \
	FLOW_GRADE_SETTINGS="LAYER_PARASITICS_FILE=$(GRADE_KIT)/setRC.tcl RCX_RULES=$(GRADE_KIT)/rcx_patterns.rules RBIN_LOOP_SETUP_MARGIN=0"

GRADE_TARGETS := synth place cts grt route final gds equiv early bench validate check_floorplan \
	scan-sim reset-sim clock_report path_classes views grade-kit grade-banned grade-floorplan-fault

.PHONY: $(addsuffix -1ghz,$(GRADE_TARGETS)) signoff-1ghz test-1ghz

$(addsuffix -1ghz,$(GRADE_TARGETS)):
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $(@:-1ghz=)

# the grade's whole sign-off; its frozen check reads the released ECO level's DEF
signoff-1ghz:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) grade-signoff

# the grade's lock, design and bench checks at 1.0 ns, for CI
test-1ghz:
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) BENCH_CHECKS=lock,design,bench bench

ifeq ($(GRADE),1ghz)

.PHONY: grade-kit grade-banned grade-signoff grade-floorplan-fault

grade-kit: $(GRADE_KIT)/dont_use.txt

# the configuration names the kit's extraction rules at every corner, so even a bench run needs it
bench early validate: $(GRADE_KIT)/dont_use.txt

# run-time copy of the kit with the update applied, from the installed list that the 800 MHz
# levels read; the same generator as the ECO's
$(GRADE_KIT)/dont_use.txt: eco/kit_update.py $(SYNTH_DIR)/dont_use.txt $(FLOW_HOME)/platforms/asap7/setRC.tcl \
		$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
	$(PYTHON) eco/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --dont-use "$$(cat $(SYNTH_DIR)/dont_use.txt)" --out $(GRADE_KIT)

$(GRADE_KIT)/setRC.tcl $(GRADE_KIT)/rcx_patterns.rules $(GRADE_KIT)/banned.txt: $(GRADE_KIT)/dont_use.txt ;

# banned instances in the grade's final DEF, by the update's list
grade-banned: $(FLOW_RESULTS)/6_final.def $(GRADE_KIT)/banned.txt
	$(PYTHON) scripts/eco_check.py --eco $(FLOW_RESULTS)/6_final.def --banned $(GRADE_KIT)/banned.txt

# the floorplan check on a bad input: the grade's netlist with the first line of every
# standard-cell instance written twice, so that its cell area counts double and the starting
# utilization lies above 60%; the check must fail on it
grade-floorplan-fault: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(BUILD)/fault
	sed -E '/^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(/p' $(FLOW_NETLIST) > $(BUILD)/fault/doubled.v
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	  --netlist $(BUILD)/fault/doubled.v $(CHECK_FLOORPLAN_ARGS) > $(BUILD)/fault/check_floorplan.txt
	grep "starting utilization" $(BUILD)/fault/check_floorplan.txt
	@grep -q "^FAIL.*starting utilization" $(BUILD)/fault/check_floorplan.txt \
	  && echo "the floorplan check failed on the doubled netlist, as it must"

grade-signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(RECORD),--record) --out $(BUILD)/signoff \
	  || { echo "sign-off of the 1.0 GHz grade did not pass"; status=1; }; \
	$(MAKE) --no-print-directory check_floorplan grade-floorplan-fault reset-sim scan-sim clock_report CLOCK_STAGE=6_final \
	  grade-banned path_classes vt-check \
	  || status=1; \
	exit $${status:-0}

endif
