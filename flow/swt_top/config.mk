# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the swt_top level
# ----------------------------------------------------------------------------
SWT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SWT_BLOCK := $(SWT_ROOT)/flow/swt_top
SWT_VIEWS := $(SWT_ROOT)/build/flow/swt_lane/views
SWT_KIT   := $(SWT_ROOT)/build/kit/sram
SWT_LANE_STUB := $(SWT_ROOT)/build/flow/swt_top/swt_lane_stub.sv

include $(SWT_ROOT)/flow/swt_lane/outline.mk
include $(SWT_BLOCK)/outline.mk
export LANE_WIDTH LANE_HEIGHT TOP_STRIP_HEIGHT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM       = ihp-sg13g2
export DESIGN_NAME    = swt_top
export SDC_FILE       = $(SWT_ROOT)/constraints/swt_top.sdc
export SWT_SDC        = $(SDC_FILE)
export PLATFORM_TCL   = $(SWT_BLOCK)/setup.tcl

ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(shell python3 $(SWT_ROOT)/scripts/rtl_files.py swt_top rtl/swt_lane.sv=$(SWT_LANE_STUB))
endif
export VERILOG_FILES

# ----------------------------------------------------------------------------
# Hardened lanes, views of the placed partition
# ----------------------------------------------------------------------------
# The lane's RTL is among the top's sources, so its banks need Liberty too,
# although only the lane's own views reach the netlist.
export SRAM_MACROS         ?= RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SWT_VIEWS)/swt_lane.lef
export ADDITIONAL_SLOW_LIBS = $(SWT_VIEWS)/swt_lane_slow.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(SWT_VIEWS)/swt_lane_typ.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(SWT_VIEWS)/swt_lane_fast.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SWT_KIT)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7500

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export TOP_COLUMN         = 100
export TOP_CHANNEL        = 40
export TOP_MARGIN         = 20
export TOP_MERGE_WIDTH    = 2400
export DIE_AREA           = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA          = $(TOP_CORE)
export MACRO_PLACE_HALO   = 0 0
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

# Estimates take Metal5 at the capacitance that extraction gives it, and the
# repairs keep 15 % of slew and load in hand for the slow corner's extraction,
# which reads 12 % above the typical one that the estimates follow.
export LAYER_PARASITICS_FILE  = $(SWT_ROOT)/flow/lib/parasitics.tcl
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(SWT_BLOCK)/place.tcl

# Connect supply pins after each placement stage, since the flow leaves the
# buffers of timing-driven placement and repair unconnected until its end.
export POST_GLOBAL_PLACE_TCL  = $(SWT_ROOT)/flow/lib/connect_supplies.tcl
export POST_RESIZE_TCL        = $(SWT_ROOT)/flow/lib/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(SWT_ROOT)/flow/lib/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock.tcl balances the top's registers to each lane's insertion delay from
# its timing view. Buffers every 250 um keep the gated trees of the merge's
# FIFO entries shallow (100 um made them 0.3 ns deeper in the first runs).
# The flow's hold reading of a port path was 0.07 ns above sign-off's, since
# the mean clock arrival that port budgets count from moves with the last
# repairs, so hold is repaired to 0.10 ns and setup to 0.15 ns.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 250
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.15
export PRE_CTS_TCL            = $(SWT_BLOCK)/clock_trunk.tcl
export POST_CTS_TCL           = $(SWT_BLOCK)/clock.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER            = Metal2
export MAX_ROUTING_LAYER            = Metal5
export GRT_LAYER_ADJUST             = 0.35 0.35 0.10 0.10
export PRE_GLOBAL_ROUTE_TCL         = $(SWT_BLOCK)/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_REPORT_METRICS          = 1

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Decap cells break rule M1.b of the kit's deck, so the rows take fill only.
# The lane's GDS already holds its banks.
export FILL_CELLS     = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS = $(SWT_ROOT)/build/flow/results/ihp-sg13g2/swt_lane/eco/6_final.gds

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Extracted wires on the long top nets pass the slow corner's load limit by a
# few femtofarads (304.5 fF on the first routed top), so the ECO repairs slew
# and load ahead of timing. Its repair reads changed nets on estimates, which
# came out 0.16 ns better than sign-off on the merge's head multiplexer, so
# setup is repaired to a margin of 0.2 ns.
# Hold is repaired to 0.05 ns, the margin that the lane keeps too.
export ECO_REPAIR_DESIGN = 1
export ECO_SETUP_MARGIN  = 0.2
export ECO_HOLD_MARGIN   = 0.05

# The output register's gate took its enable from a NAND2 across the merge
# (slew 0.72 ns, -0.015 ns at sign-off), which sizing cannot mend
export ECO_GATE_BUFFER = sg13g2_buf_8
export ECO_GATE_SLEW   = 0.4
