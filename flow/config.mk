export DESIGN_NAME     = whitefish_rbin
export DESIGN_NICKNAME = whitefish_rbin
export PLATFORM        = asap7

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# libraries
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
export RBIN_TARGET_UTILIZATION = 0.53
# outline fixed at the restated RTL freeze (commit aac1a76): W = 277.02 um, H = 184.68 um
export RBIN_FROZEN_HEIGHT      = 184.68
export RBIN_HALO_PIN_EDGE      = 5.0
export RBIN_HALO_OTHER         = 2.0
# Macros stand on a multiple of both the row height (0.27 um) and the M4 track pitch (0.048 um),
# since the SRAM pins lie on M4 tracks only from such an origin
export RBIN_MACRO_GRID_Y       = 2.16
export RBIN_MERGER_CLEARANCE   = 30.0
export RBIN_DIST_WIDTH         = 12.0
export RBIN_AC_PINS            = $(FLOW_DIR)/ac_pins.csv
export RBIN_NUM_CHAINS         = 8
export RBIN_LOOP_REGISTERS     = *u_engine.u_loop.budget* *u_engine.u_loop.state* *u_engine.u_loop.pass1_mode*

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_grid.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_reports.tcl

export SKIP_REPORT_METRICS = 1

# later stages
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_rc.tcl
