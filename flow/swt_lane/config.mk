# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the swt_lane partition
# ----------------------------------------------------------------------------
SWT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SWT_BLOCK := $(SWT_ROOT)/flow/swt_lane
SWT_KIT   := $(SWT_ROOT)/build/kit/sram

include $(SWT_BLOCK)/outline.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM       = ihp-sg13g2
export DESIGN_NAME    = swt_lane
export SDC_FILE       = $(SWT_ROOT)/constraints/swt_lane.sdc
export SWT_SDC        = $(SDC_FILE)
export PLATFORM_TCL   = $(SWT_BLOCK)/setup.tcl

ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(shell python3 $(SWT_ROOT)/scripts/rtl_files.py swt_lane)
endif
export VERILOG_FILES

# ----------------------------------------------------------------------------
# Kit views, read only from the run-time copy
# ----------------------------------------------------------------------------
export SRAM_MACROS         ?= RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export LANE_BANK_HALO     = 10
export MACRO_PLACE_HALO   = $(LANE_BANK_HALO) $(LANE_BANK_HALO)
export DIE_AREA           = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA          = $(LANE_CORE)
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS        = $(SWT_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL      = $(SWT_ROOT)/flow/lib/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SWT_BLOCK)/floorplan.tcl
export PDN_TCL            = $(SWT_BLOCK)/pdn.tcl
export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(SWT_BLOCK)/scan.tcl

# Connect supply pins after each placement stage, since the flow leaves the
# buffers of timing-driven placement and repair unconnected until its end.
export POST_GLOBAL_PLACE_TCL  = $(SWT_ROOT)/flow/lib/connect_supplies.tcl
export POST_RESIZE_TCL        = $(SWT_ROOT)/flow/lib/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(SWT_ROOT)/flow/lib/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The banks' clock pins leave the tree builder and get an early branch of
# their own after it (DR-9), see clock.tcl. Setup is repaired to 0.15 ns,
# since the ECO skews no lane register (every one has a timed path from the
# port rst_n to its reset pin) and a margin of 0.05 ns left the CORDIC's
# stages 0.014 ns short at sign-off.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.15
export PRE_CTS_TCL            = $(SWT_BLOCK)/clock_banks.tcl
export POST_CTS_TCL           = $(SWT_BLOCK)/clock.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER              = Metal2
export MAX_ROUTING_LAYER              = Metal5
export GRT_LAYER_ADJUST               = 0.65 0.50 0.15 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT   = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT   = 5
export DETAILED_ROUTE_END_ITERATION   = 64
export SKIP_REPORT_METRICS            = 1

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Decap cells break rule M1.b of the kit's deck, so the rows take fill only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Sizing only, to the margins that the lane kept at its last sign-off
export ECO_SETUP_MARGIN = 0.10
export ECO_HOLD_MARGIN  = 0.05
