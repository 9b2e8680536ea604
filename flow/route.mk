include $(dir $(DESIGN_CONFIG))config.mk

# both corners from the clock tree on, the SRAMs with their one view in each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export RBIN_SDC = $(FLOW_SDC)

# clock tree
export RBIN_CLOCK_WIRE_LAYER  = M5
export RBIN_CLOCK_BUFFERS     = BUFx12_ASAP7_75t_L
export RBIN_SRAM_CLOCK_LEVELS = 1
export RBIN_CLOCK_BALANCE     = 12
export RBIN_CLOCK_BALANCE_BIAS = 25
export RBIN_SCAN_ENABLE_SLEW_MARGIN = 20
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl

# Timing is repaired after the tree, against the SDC read again. The hold margin covers the gap
# between the flow's timing and sign-off's, and the loop keeps 5% of the period at the slow corner
# for a slower kit.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export RBIN_LOOP_SETUP_MARGIN = 62

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_finish.tcl
export POST_FILLCELL_TCL     = $(FLOW_DIR)/fill_finish.tcl

# final reports
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_reports.tcl
