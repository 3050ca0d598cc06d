# ----------------------------------------------------------------------------
# Makefile  Implementation flow of Lighter-SWT
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD    ?= openroad
PYTHON      ?= python3
PYTHON_EXE  ?= python3
ROOT        := $(CURDIR)
BUILD       := build/flow
STAMPS      := $(BUILD)/stamps
STAGE_RUN   := scripts/stage.sh
KIT_KEY     := build/kit/sram/.key
LIB_FLOW    := -i flow/lib/floorplan.tcl -i flow/lib/scan.tcl -i flow/lib/tracks.tcl -i flow/lib/fastroute.tcl \
               -i flow/lib/connect_supplies.tcl

# The top's sign-off runs alone but for the density check, so it takes the
# machine's other cores
LANE_CORES        := 8
TOP_CORES         := 6
SIGNOFF_CORES     := 8
TOP_SIGNOFF_CORES := 14

.PHONY: all kit ci top-coverage ci-flow ci-floorplan ci-placed check check-kit check-floorplan check-floorplan-selftest \
        check-placed lane-synth lane-outline lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-route \
        lane-final lane-abstract lane-early top-cts top-grt top-route top-final \
        lane-early-gpl lane-function top-synth top-outline top-floorplan top-gpl top-place top-early \
        top-early-synth top-function pictures lane-abstract-placed ci-top-synth ci-top-early-synth \
        signoff lane-signoff lane-macro-signoff lane-signoff-beside-top top-signoff top-signoff-beside-density flat-timing level-figures scan-shift fourstate scan-shift-selftest \
        fourstate-selftest level-figures-selftest lane-eco top-eco lane-fill top-fill density-check density-check-selftest eco handoff check-views layer-rc-fit \
        release lane-release top-release

all: lane-place

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
kit:
	flow/kit/setup_kit.sh build/kit

# ----------------------------------------------------------------------------
# swt_lane
# ----------------------------------------------------------------------------
LANE_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/flow/swt_lane/config.mk WORK_HOME=$(ROOT)/$(BUILD) \
               NUM_CORES=$(LANE_CORES)
LANE_RESULTS = $(BUILD)/results/ihp-sg13g2/swt_lane/base
LANE_REPORTS = $(BUILD)/swt_lane
LANE_SYNTH   = -i flow/swt_lane/config.mk
LANE_FLOW    = $(LANE_SYNTH) -i constraints/swt_lane.sdc -i flow/swt_lane/setup.tcl $(LIB_FLOW)

lane-synth: kit
	rtl=$$(scripts/rtl_files.py swt_lane); \
	$(STAGE_RUN) $(STAMPS)/lane-synth -i $(KIT_KEY) -i scripts/rtl_files.py $(LANE_SYNTH) \
	    $$(printf -- '-i %s ' $$rtl) \
	    -o $(LANE_RESULTS)/1_synth.odb -- \
	    $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(STAGE_RUN) $(STAMPS)/lane-count -i $(STAMPS)/lane-synth -i flow/lib/cell_count.tcl \
	    -o $(LANE_REPORTS)/cell_count.txt -- \
	    env DESIGN_ODB=$(LANE_RESULTS)/1_synth.odb REPORT=$(LANE_REPORTS)/cell_count.txt \
	    $(OPENROAD) -no_init -exit -threads $(LANE_CORES) flow/lib/cell_count.tcl
	cat $(LANE_REPORTS)/cell_count.txt

# The outlines are frozen with the RTL. These targets derive them again from
# the synthesized areas and only report a difference.
lane-outline: lane-synth
	$(PYTHON) scripts/lane_outline.py $(LANE_REPORTS)/cell_count.txt $(LANE_REPORTS)/outline.mk
	diff <(grep -v '^#' flow/swt_lane/outline.mk) <(grep -v '^#' $(LANE_REPORTS)/outline.mk) \
	    || echo "lane-outline: derived outline differs from the frozen flow/swt_lane/outline.mk, which stays"

lane-floorplan: lane-synth
	$(STAGE_RUN) $(STAMPS)/lane-floorplan -i $(STAMPS)/lane-synth $(LANE_FLOW) -i flow/swt_lane/outline.mk \
	    -i flow/swt_lane/floorplan.tcl -i flow/swt_lane/pdn.tcl \
	    -o $(LANE_RESULTS)/2_floorplan.odb -- \
	    bash -c 'cp constraints/swt_lane.sdc $(LANE_RESULTS)/1_synth.sdc && $(LANE_ORFS) do-floorplan'

lane-gpl: lane-floorplan
	$(STAGE_RUN) $(STAMPS)/lane-gpl -i $(STAMPS)/lane-floorplan $(LANE_FLOW) -i flow/swt_lane/scan.tcl \
	    -o $(LANE_RESULTS)/3_3_place_gp.odb -- \
	    $(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-place: lane-gpl
	$(STAGE_RUN) $(STAMPS)/lane-place -i $(STAMPS)/lane-gpl $(LANE_FLOW) \
	    -o $(LANE_RESULTS)/3_place.odb -- \
	    $(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(STAGE_RUN) $(STAMPS)/lane-place-timing -i $(STAMPS)/lane-place -i flow/lib/timing_report.tcl \
	    -o $(LANE_REPORTS)/place_timing.txt -- \
	    env DESIGN_ODB=$(LANE_RESULTS)/3_place.odb SWT_SDC=constraints/swt_lane.sdc \
	    LIBS="$$($(LANE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	    REPORT=$(LANE_REPORTS)/place_timing.txt \
	    $(OPENROAD) -no_init -exit -threads $(LANE_CORES) flow/lib/timing_report.tcl
	head -20 $(LANE_REPORTS)/place_timing.txt

lane-cts: lane-place
	$(STAGE_RUN) $(STAMPS)/lane-cts -i $(STAMPS)/lane-place $(LANE_FLOW) \
	    -i flow/swt_lane/clock_banks.tcl -i flow/swt_lane/clock.tcl \
	    -o $(LANE_RESULTS)/4_cts.odb -- \
	    $(LANE_ORFS) do-cts

lane-grt: lane-cts
	$(STAGE_RUN) $(STAMPS)/lane-grt -i $(STAMPS)/lane-cts $(LANE_FLOW) \
	    -o $(LANE_RESULTS)/5_1_grt.odb -- \
	    $(LANE_ORFS) do-5_1_grt

lane-route: lane-grt
	$(STAGE_RUN) $(STAMPS)/lane-route -i $(STAMPS)/lane-grt $(LANE_FLOW) \
	    -o $(LANE_RESULTS)/5_route.odb -- \
	    $(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: lane-route
	$(STAGE_RUN) $(STAMPS)/lane-final -i $(STAMPS)/lane-route $(LANE_FLOW) \
	    -o $(LANE_RESULTS)/6_final.odb -o $(LANE_RESULTS)/6_final.gds -o $(LANE_RESULTS)/6_final.v -- \
	    $(LANE_ORFS) do-finish do-gds
	scripts/parasitics_log.sh $(BUILD)/logs/ihp-sg13g2/swt_lane/base/6_report.log

lane-eco: lane-final
	$(MAKE) --no-print-directory eco LEVEL=swt_lane

lane-abstract: lane-eco
	$(STAGE_RUN) $(STAMPS)/lane-abstract -i $(STAMPS)/swt_lane-eco -i flow/swt_lane/abstract.tcl -i flow/lib/spef.tcl \
	    $(LANE_FLOW) \
	    -o $(LANE_REPORTS)/views/swt_lane.lef -- \
	    $(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=eco/6_final

# Views of the globally placed lane, enough for the top's synthesis in CI
lane-abstract-placed: lane-gpl
	$(STAGE_RUN) $(STAMPS)/lane-abstract-placed -i $(STAMPS)/lane-gpl -i flow/swt_lane/abstract.tcl $(LANE_FLOW) \
	    -o $(LANE_REPORTS)/views/swt_lane.lef -- \
	    $(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=base/3_3_place_gp

# One session for each corner, so that no view takes another corner's delays
.PHONY: lane-views
LANE_VIEW_SOURCE ?= base/3_place

lane-views:
	mkdir -p $(LANE_REPORTS)/views
	for corner in slow typ fast; do \
	    libs=$$($(LANE_ORFS) print-$${corner^^}_LIB_FILES | sed -n "s/^$${corner^^}_LIB_FILES: //p"); \
	    env DESIGN_ODB=$(LANE_RESULTS)/../$(LANE_VIEW_SOURCE).odb SWT_SDC=constraints/swt_lane.sdc SWT_CORNER=$$corner \
	        $(if $(filter %6_final,$(LANE_VIEW_SOURCE)),SPEF=$(LANE_RESULTS)/../$(LANE_VIEW_SOURCE).spef) \
	        LIBS="$$libs" VIEWS=$(LANE_REPORTS)/views \
	        $(OPENROAD) -no_init -exit -threads $(LANE_CORES) flow/swt_lane/abstract.tcl \
	        2>&1 | tee $(LANE_REPORTS)/views/abstract_$$corner.log; \
	done

lane-early: lane-place
	signoff run -j $(LANE_CORES) signoff/swt_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/lane.early

# ----------------------------------------------------------------------------
# swt_top
# ----------------------------------------------------------------------------
TOP_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ROOT)/flow/swt_top/config.mk WORK_HOME=$(ROOT)/$(BUILD) \
              NUM_CORES=$(TOP_CORES)
TOP_RESULTS = $(BUILD)/results/ihp-sg13g2/swt_top/base
TOP_REPORTS = $(BUILD)/swt_top
TOP_SYNTH   = -i flow/swt_top/config.mk -i $(LANE_REPORTS)/views
TOP_FLOW    = $(TOP_SYNTH) -i constraints/swt_top.sdc -i flow/swt_top/setup.tcl $(LIB_FLOW) -i flow/swt_lane/outline.mk \
              -i flow/lib/parasitics.tcl

top-synth: kit lane-abstract
	$(STAGE_RUN) $(STAMPS)/top-stub -i scripts/lane_stub.py $$(printf -- '-i %s ' $$(scripts/rtl_files.py swt_lane)) \
	    -o $(TOP_REPORTS)/swt_lane_stub.sv -- \
	    scripts/lane_stub.py $(TOP_REPORTS)/swt_lane_stub.sv
	rtl=$$(scripts/rtl_files.py swt_top rtl/swt_lane.sv=$(TOP_REPORTS)/swt_lane_stub.sv); \
	$(STAGE_RUN) $(STAMPS)/top-synth -i $(KIT_KEY) -i scripts/rtl_files.py $(TOP_SYNTH) \
	    $$(printf -- '-i %s ' $$rtl) \
	    -o $(TOP_RESULTS)/1_synth.odb -- \
	    $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(STAGE_RUN) $(STAMPS)/top-count -i $(STAMPS)/top-synth -i flow/lib/cell_count.tcl \
	    -o $(TOP_REPORTS)/cell_count.txt -- \
	    env DESIGN_ODB=$(TOP_RESULTS)/1_synth.odb REPORT=$(TOP_REPORTS)/cell_count.txt \
	    GROUPS="u_merge* u_ring* u_config* u_reset_*" \
	    $(OPENROAD) -no_init -exit -threads $(TOP_CORES) flow/lib/cell_count.tcl
	cat $(TOP_REPORTS)/cell_count.txt

top-outline: top-synth
	$(PYTHON) scripts/top_outline.py flow/swt_lane/outline.mk $(TOP_REPORTS)/cell_count.txt $(TOP_REPORTS)/outline.mk
	diff <(grep -v '^#' flow/swt_top/outline.mk) <(grep -v '^#' $(TOP_REPORTS)/outline.mk) \
	    || echo "top-outline: derived outline differs from the frozen flow/swt_top/outline.mk, which stays"

top-floorplan: top-synth
	$(STAGE_RUN) $(STAMPS)/top-floorplan -i $(STAMPS)/top-synth $(TOP_FLOW) -i flow/swt_top/outline.mk \
	    -i flow/swt_top/floorplan.tcl -i flow/swt_top/pdn.tcl \
	    -o $(TOP_RESULTS)/2_floorplan.odb -- \
	    bash -c 'cp constraints/swt_top.sdc $(TOP_RESULTS)/1_synth.sdc && $(TOP_ORFS) do-floorplan'

top-gpl: top-floorplan
	$(STAGE_RUN) $(STAMPS)/top-gpl -i $(STAMPS)/top-floorplan $(TOP_FLOW) -i flow/swt_top/scan.tcl \
	    -i flow/swt_top/broadcast.tcl -i flow/swt_top/place.tcl \
	    -o $(TOP_RESULTS)/3_3_place_gp.odb -- \
	    $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-gpl
	$(STAGE_RUN) $(STAMPS)/top-place -i $(STAMPS)/top-gpl $(TOP_FLOW) \
	    -o $(TOP_RESULTS)/3_place.odb -- \
	    $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(STAGE_RUN) $(STAMPS)/top-place-timing -i $(STAMPS)/top-place -i flow/lib/timing_report.tcl \
	    -o $(TOP_REPORTS)/place_timing.txt -- \
	    env DESIGN_ODB=$(TOP_RESULTS)/3_place.odb SWT_SDC=constraints/swt_top.sdc \
	    LIBS="$$($(TOP_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	    REPORT=$(TOP_REPORTS)/place_timing.txt \
	    $(OPENROAD) -no_init -exit -threads $(TOP_CORES) flow/lib/timing_report.tcl
	head -20 $(TOP_REPORTS)/place_timing.txt

top-cts: top-place
	$(STAGE_RUN) $(STAMPS)/top-cts -i $(STAMPS)/top-place $(TOP_FLOW) -i flow/swt_top/clock.tcl \
	    -i flow/swt_top/clock_trunk.tcl \
	    -o $(TOP_RESULTS)/4_cts.odb -- \
	    $(TOP_ORFS) do-cts

top-grt: top-cts
	$(STAGE_RUN) $(STAMPS)/top-grt -i $(STAMPS)/top-cts $(TOP_FLOW) -i flow/swt_top/antenna.tcl -i flow/swt_top/route.tcl \
	    -o $(TOP_RESULTS)/5_1_grt.odb -- \
	    $(TOP_ORFS) do-5_1_grt

top-route: top-grt
	$(STAGE_RUN) $(STAMPS)/top-route -i $(STAMPS)/top-grt $(TOP_FLOW) \
	    -o $(TOP_RESULTS)/5_route.odb -- \
	    $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route lane-eco
	$(STAGE_RUN) $(STAMPS)/top-final -i $(STAMPS)/top-route -i $(STAMPS)/swt_lane-eco $(TOP_FLOW) \
	    -o $(TOP_RESULTS)/6_final.odb -o $(TOP_RESULTS)/6_final.gds -o $(TOP_RESULTS)/6_final.v -- \
	    $(TOP_ORFS) do-finish do-gds
	scripts/parasitics_log.sh $(BUILD)/logs/ihp-sg13g2/swt_top/base/6_report.log

# The first round's repair judges its new and moved nets on estimates, which
# left a few endpoints and loads short at sign-off, so the top takes a second
# round on the first one's parasitics.
top-eco: top-final
	$(MAKE) --no-print-directory eco LEVEL=swt_top
	$(MAKE) --no-print-directory eco LEVEL=swt_top ECO_FROM=eco ECO_TO=eco2

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Metal and active fill of each level's signed-off GDS (flow/lib/fill.py). The
# top's GDS holds the lane as merged at its final stage, before fill, so its
# copy of swt_lane takes the filled lane's boxes. The top's outline is the L
# around the memory controller's keep-out, read from its database.
LANE_ECO    = $(BUILD)/results/ihp-sg13g2/swt_lane/eco
TOP_ECO2    = $(BUILD)/results/ihp-sg13g2/swt_top/eco2

lane-fill: lane-eco lane-abstract
	$(STAGE_RUN) $(STAMPS)/lane-fill -i $(STAMPS)/swt_lane-eco -i $(LANE_ECO)/6_final.gds -i flow/lib/fill.py \
	    -i $(LANE_REPORTS)/views/swt_lane.lef -o $(LANE_ECO)/6_filled.gds -- \
	    $(PYTHON_EXE) flow/lib/fill.py $(LANE_ECO)/6_final.gds $(LANE_ECO)/6_filled.gds \
	        --keep-out RM_IHPSG13_2P_256x32_c2_bm_bist --abstract $(LANE_REPORTS)/views/swt_lane.lef

top-fill: top-eco lane-fill
	outline=$$(env DESIGN_ODB=$(TOP_ECO2)/6_final.odb $(OPENROAD) -no_init -exit -threads 1 flow/lib/outline.tcl \
	    | sed -n 's/^outline //p'); \
	[ -n "$$outline" ] || { echo "no outline of swt_top" >&2; exit 1; }; \
	$(STAGE_RUN) $(STAMPS)/top-fill -i $(STAMPS)/swt_top-eco2 -i $(TOP_ECO2)/6_final.gds \
	    -i $(LANE_ECO)/6_filled.gds -i flow/lib/fill.py \
	    -o $(TOP_ECO2)/6_filled.gds -- \
	    $(PYTHON_EXE) flow/lib/fill.py $(TOP_ECO2)/6_final.gds $(TOP_ECO2)/6_filled.gds \
	        --layers "Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" \
	        --keep-out swt_lane --lane-fill $(LANE_ECO)/6_filled.gds --outline "$$outline"

# ----------------------------------------------------------------------------
# Hand-off views of the signed-off levels
# ----------------------------------------------------------------------------
# TOP_VARIANT names the routed top: eco2 after both ECO rounds, base before
# them. Netlists and parasitics are sign-off's, one SPEF a corner; timing
# views are written one level and corner a session, SDC one mode a session.
HANDOFF      := build/handoff
TOP_VARIANT  ?= eco2
LANE_VARIANT ?= eco
HANDOFF_ODB   = $(BUILD)/results/ihp-sg13g2/$(1)/$(if $(filter swt_top,$(1)),$(TOP_VARIANT),$(LANE_VARIANT))/6_final
HANDOFF_ORFS  = $(if $(filter swt_top,$(1)),$(TOP_ORFS),$(LANE_ORFS))

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/logs
	$(foreach level,swt_lane swt_top,$(call handoff_level,$(level)))
	find $(HANDOFF) -type f -not -path '*/logs/*' | sort

define handoff_level
	cp $(subst 6_final,6_filled,$(call HANDOFF_ODB,$(1))).gds $(HANDOFF)/gds/$(1).gds
	cp build/signoff/$(1)/layout/final.v $(HANDOFF)/netlist/$(1).v
	for spef in build/signoff/$(1)/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF)/spef/$(1)_$$(basename $$spef); \
	done
	for corner in slow typ fast; do \
	    libs=$$($(call HANDOFF_ORFS,$(1)) print-$${corner^^}_LIB_FILES | sed -n "s/^$${corner^^}_LIB_FILES: //p"); \
	    env LEVEL=$(1) DESIGN_ODB=$(call HANDOFF_ODB,$(1)).odb SWT_SDC=constraints/$(1).sdc SWT_CORNER=$$corner \
	        SPEF=$$(ls build/signoff/$(1)/parasitics/$${corner}_*.spef) LIBS="$$libs" VIEWS=$(HANDOFF) \
	        $(OPENROAD) -no_init -exit -threads 4 flow/lib/handoff.tcl > $(HANDOFF)/logs/$(1)_$$corner.log 2>&1 || exit 1; \
	done
	libs=$$($(call HANDOFF_ORFS,$(1)) print-SLOW_LIB_FILES | sed -n "s/^SLOW_LIB_FILES: //p"); \
	for mode in func shift; do \
	    env LEVEL=$(1) DESIGN_ODB=$(call HANDOFF_ODB,$(1)).odb SWT_SDC=constraints/$(1).sdc SIGNOFF_MODE=$$mode \
	        LIBS="$$libs" VIEWS=$(HANDOFF) \
	        $(OPENROAD) -no_init -exit -threads 1 flow/lib/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$$mode.log 2>&1 || exit 1; \
	done

endef

# Each view read back by the tool that takes it, the top's abstract against
# the L of its database
check-views:
	scripts/check_views.sh $(HANDOFF) build/kit/sram $(call HANDOFF_ODB,swt_top).odb

# ----------------------------------------------------------------------------
# Timing ECO of a routed level, LEVEL = swt_lane or swt_top
# ----------------------------------------------------------------------------
# Sign-off's own parasitics of the routed flow variant ECO_FROM drive the
# repair, which writes the variant ECO_TO; sign-off then reads that variant.
# A second round starts from the first round's database and parasitics.
ECO_FROM  ?= base
ECO_TO    ?= eco
ECO_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(ROOT)/$(BUILD) \
             NUM_CORES=$(LANE_CORES) FLOW_VARIANT=$(ECO_TO)
ECO_BASE   = $(BUILD)/results/ihp-sg13g2/$(LEVEL)/$(ECO_FROM)
ECO_OUT    = $(BUILD)/results/ihp-sg13g2/$(LEVEL)/$(ECO_TO)
ECO_SPEF   = build/signoff/$(LEVEL).$(ECO_FROM)/parasitics
ECO_STAMP  = $(STAMPS)/$(LEVEL)$(if $(filter base,$(ECO_FROM)),,-$(ECO_FROM))

eco:
	$(STAGE_RUN) $(ECO_STAMP)-parasitics -i $(ECO_BASE)/6_final.odb \
	    -o $(ECO_SPEF)/slow_1p08V_125C.spef -o $(ECO_SPEF)/fast_1p32V_m40C.spef -- \
	    signoff run -j $(SIGNOFF_CORES) signoff/$(LEVEL).toml -D variant=$(ECO_FROM) --only parasitics \
	        --out build/signoff/$(LEVEL).$(ECO_FROM)
	$(STAGE_RUN) $(STAMPS)/$(LEVEL)-$(ECO_TO) -i $(ECO_STAMP)-parasitics -i flow/lib/eco.tcl -i flow/lib/spef.tcl \
	    -i flow/lib/port_registers.tcl -i constraints/$(LEVEL).sdc \
	    -i flow/$(LEVEL)/config.mk -o $(ECO_OUT)/6_final.odb -o $(ECO_OUT)/6_final.gds -- \
	    bash -c 'mkdir -p $(ECO_OUT) && rm -f $(ECO_OUT)/port_registers.txt && \
	        libs=$$($(ECO_ORFS) print-SLOW_LIB_FILES | sed -n "s/^SLOW_LIB_FILES: //p") && \
	        for mode in func shift; do \
	            env SIGNOFF_MODE=$$mode LIBS="$$libs" DESIGN_ODB=$(ECO_BASE)/6_final.odb SWT_SDC=constraints/$(LEVEL).sdc \
	                PORT_REGISTERS=$(ECO_OUT)/port_registers.txt \
	                $(OPENROAD) -no_init -exit -threads $(LANE_CORES) flow/lib/port_registers.tcl || exit 1; \
	        done && \
	        env ECO_ODB=$(ROOT)/$(ECO_BASE)/6_final.odb ECO_PORT_REGISTERS=$(ROOT)/$(ECO_OUT)/port_registers.txt \
	        ECO_SLOW_SPEF=$(ROOT)/$(ECO_SPEF)/slow_1p08V_125C.spef \
	        ECO_FAST_SPEF=$(ROOT)/$(ECO_SPEF)/fast_1p32V_m40C.spef \
	        $(ECO_ORFS) RUN_SCRIPT=$(ROOT)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	        $(ECO_ORFS) do-6_report do-gds && cp $(ECO_OUT)/6_1_fill.sdc $(ECO_OUT)/6_final.sdc'
	scripts/parasitics_log.sh $(BUILD)/logs/ihp-sg13g2/$(LEVEL)/$(ECO_TO)/6_0_eco.log \
	    $(BUILD)/logs/ihp-sg13g2/$(LEVEL)/$(ECO_TO)/6_report.log

# Wire capacitance per layer of a routed level before its ECO, fitted to
# sign-off's extraction at the typical corner (flow/lib/parasitics.tcl)
layer-rc-fit:
	mkdir -p $(BUILD)/layer_rc
	echo "read_db $(BUILD)/results/ihp-sg13g2/$(LEVEL)/base/6_final.odb; write_def $(BUILD)/layer_rc/$(LEVEL).def" \
	    | $(OPENROAD) -no_init -exit -threads 1
	$(PYTHON_EXE) scripts/layer_rc_fit.py $(BUILD)/layer_rc/$(LEVEL).def \
	    build/signoff/$(LEVEL).base/parasitics/typ_1p20V_25C.spef

top-early: top-place
	signoff run -j $(TOP_CORES) signoff/swt_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/top.early

# ----------------------------------------------------------------------------
# Pictures of the placed and routed levels
# ----------------------------------------------------------------------------
PICTURES := $(BUILD)/pictures

pictures: lane-place top-place
	mkdir -p $(PICTURES) runs/img
	for level in swt_lane swt_top; do \
	    env DESIGN_ODB=$(BUILD)/results/ihp-sg13g2/$$level/base/3_place.odb SHAPES=$(PICTURES)/$$level.txt \
	        $(OPENROAD) -no_init -exit -threads 1 flow/lib/picture.tcl; \
	    $(PYTHON_EXE) scripts/picture.py $(PICTURES)/$$level.txt runs/img/$${level}_place.png; \
	done
	convert $(BUILD)/reports/ihp-sg13g2/swt_lane/eco/final_routing.webp.png -resize 800x -colors 64 \
	    runs/img/swt_lane_route.png
	convert $(BUILD)/reports/ihp-sg13g2/swt_top/$(TOP_VARIANT)/final_routing.webp.png -resize 800x -colors 64 \
	    runs/img/swt_top_route.png
	ls -l runs/img

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
ci-flow: check-kit ci-floorplan ci-placed check-floorplan-selftest

ci-floorplan: lane-gpl
	$(MAKE) --no-print-directory check-floorplan LEVEL=swt_lane STEP=2_floorplan STAGE=floorplan
	$(MAKE) --no-print-directory check-floorplan LEVEL=swt_lane STEP=3_3_place_gp STAGE=global

ci-placed: lane-gpl
	$(MAKE) --no-print-directory check-placed LEVEL=swt_lane STEP=3_3_place_gp STAGE=global

LEVEL ?= swt_lane
STEP  ?= 3_place
STAGE ?= placed

check-floorplan:
	env DESIGN_ODB=$(BUILD)/results/ihp-sg13g2/$(LEVEL)/base/$(STEP).odb LEVEL=$(LEVEL) STAGE=$(STAGE) \
	    CONFIG=flow/$(LEVEL)/config.mk \
	    $(OPENROAD) -no_init -exit -threads 1 flow/lib/check_floorplan.tcl

check-placed:
	env DESIGN_ODB=$(BUILD)/results/ihp-sg13g2/$(LEVEL)/base/$(STEP).odb LEVEL=$(LEVEL) STAGE=$(STAGE) \
	    REPORTS=$(BUILD)/check_placed/$(LEVEL)_$(STEP) \
	    $(OPENROAD) -no_init -exit -threads 1 flow/lib/check_placed.tcl

check-floorplan-selftest: lane-gpl
	tests/check_floorplan/selftest.sh

check-kit: kit
	tests/check_kit/run.sh

check: check-kit check-floorplan-selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# CI runs the function checks of both levels beside the flow, so each takes a
# share of the cores. The top's coverage is the longest step and runs apart.
CI_CORES := $(shell n=$$(( $$(nproc) / 4 )); echo $$(( n < 2 ? 2 : n )))

lane-function:
	signoff run -j $(CI_CORES) signoff/swt_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/lane.function

top-function:
	signoff run -j $(CI_CORES) signoff/swt_top.toml --only lock,design,bench,mutants --out build/signoff/top.function

top-coverage:
	signoff run -j $(CI_CORES) signoff/swt_top.toml --only coverage --out build/signoff/top.coverage

lane-early-gpl: lane-gpl
	signoff run -j $(SIGNOFF_CORES) signoff/swt_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb \
	    --out build/signoff/lane.gpl.early

top-early-synth: top-synth
	signoff run -j $(SIGNOFF_CORES) signoff/swt_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	    --out build/signoff/top.synth.early

# Chains that run side by side, each a list of TARGET or TARGET:NEEDED in
# order. A step whose NEEDED step failed is counted as failed without being run.
CI_LOGS   := build/ci
CI_CHAINS := top-coverage top-function lane-function \
             check-kit,lane-gpl,ci-floorplan:lane-gpl,ci-placed:lane-gpl,check-floorplan-selftest:lane-gpl,lane-early-gpl:lane-gpl,ci-top-synth:lane-gpl,ci-top-early-synth:ci-top-synth

# The top's synthesis in CI takes the views of the globally placed lane
ci-top-synth: lane-abstract-placed
	$(MAKE) --no-print-directory -o lane-abstract top-synth

ci-top-early-synth:
	$(MAKE) --no-print-directory -o lane-abstract top-early-synth

ci:
	MAKE="$(MAKE)" scripts/run_steps.sh $(CI_LOGS) $(CI_CHAINS)

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout, with the project's own checks
# ----------------------------------------------------------------------------
SIGNOFF_LOGS  := build/signoff/logs
SIGNOFF_STEPS := lane-abstract,lane-signoff-beside-top:lane-abstract,top-signoff-beside-density:lane-abstract,$\
                 flat-timing:lane-abstract,level-figures:lane-abstract,scan-shift:lane-abstract,fourstate

lane-signoff: lane-fill
	signoff run -j $(SIGNOFF_CORES) signoff/swt_lane.toml --record --out build/signoff/swt_lane

# The filled lane without the chip-level density rules, the run that the
# top's sign-off takes for its lane macro
lane-macro-signoff: lane-fill
	signoff run -j $(SIGNOFF_CORES) signoff/swt_lane_macro.toml --record --out build/signoff/swt_lane.macro

# Once the lane's views exist, its sign-off runs beside the top's build. The
# own checks run whatever the sign-off verdicts, and fail on missing inputs.
lane-signoff-beside-top: lane-abstract lane-fill
	mkdir -p $(SIGNOFF_LOGS)
	( status=0; $(MAKE) --no-print-directory lane-signoff || status=$$?; \
	  $(MAKE) --no-print-directory lane-macro-signoff && exit $$status ) \
	    > $(SIGNOFF_LOGS)/lane-signoff.log 2>&1 & lane_job=$$!; \
	top=0; $(MAKE) --no-print-directory top-eco top-fill || top=$$?; \
	lane=0; wait $$lane_job || lane=$$?; \
	grep -E "^SIGNOFF" $(SIGNOFF_LOGS)/lane-signoff.log; \
	echo "lane sign-off exit $$lane, top build exit $$top"; \
	[ $$lane = 0 ] && [ $$top = 0 ]

top-signoff: top-fill
	signoff run -j $(TOP_SIGNOFF_CORES) signoff/swt_top.toml --record --out build/signoff/swt_top

# The density check reads both filled GDS on one thread for about half an
# hour, so it runs beside the top's sign-off
top-signoff-beside-density: top-fill
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory density-check > $(SIGNOFF_LOGS)/density-check.log 2>&1 & density_job=$$!; \
	top=0; $(MAKE) --no-print-directory top-signoff || top=$$?; \
	density=0; wait $$density_job || density=$$?; \
	grep -E '^(FAIL|[0-9]+ misses)' $(SIGNOFF_LOGS)/density-check.log || true; \
	echo "top sign-off exit $$top, density check exit $$density"; \
	[ $$top = 0 ] && [ $$density = 0 ]

flat-timing:
	scripts/flat_timing.sh build/signoff/swt_lane build/signoff/swt_top build/signoff/flat

level-figures:
	$(PYTHON) scripts/level_figures.py build/signoff/swt_lane/report.json build/signoff/swt_top/report.json

signoff:
	MAKE="$(MAKE)" scripts/run_steps.sh $(SIGNOFF_LOGS) $(SIGNOFF_STEPS)

# A release run: the sign-off above, then the release bars of each level on
# its databases, one after the other, and the hand-off views read back
RELEASE_LOGS  := build/release/logs
RELEASE_STEPS := signoff,lane-release,top-release,handoff,check-views:handoff

lane-release:
	signoff run -j $(SIGNOFF_CORES) signoff/swt_lane.toml --release --out build/signoff/swt_lane.release

top-release:
	signoff run -j $(TOP_SIGNOFF_CORES) signoff/swt_top.toml --release --out build/signoff/swt_top.release

release:
	MAKE="$(MAKE)" scripts/run_steps.sh $(RELEASE_LOGS) $(RELEASE_STEPS)

# Scan flush through every chain of the final netlists, and the four-state
# reset simulation of the RTL
SIMS := build/sims

scan-shift:
	scripts/scan_shift.py $(LANE_RESULTS)/../eco/6_final.v --out $(SIMS)/scan_shift/swt_lane
	scripts/scan_shift.py $(TOP_RESULTS)/../eco2/6_final.v $(LANE_RESULTS)/../eco/6_final.v --out $(SIMS)/scan_shift/swt_top

fourstate: kit
	scripts/fourstate.sh --out $(SIMS)/fourstate

# Density of the filled levels inside their outlines, the lane's TopMetal2
# measured over its footprints in the top
density-check:
	$(PYTHON_EXE) scripts/density_check.py $(LANE_ECO)/6_filled.gds --parent-layers TopMetal2
	$(PYTHON_EXE) scripts/density_check.py $(TOP_ECO2)/6_filled.gds --parent-layers TopMetal2 --footprints swt_lane

# Each of the project's own checks fails on its planted faults
density-check-selftest:
	tests/density_check/faults.sh $(LANE_ECO)/6_final.gds

$(SIMS)/netlists/swt_lane_3_place.v: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(@D)
	env DESIGN_ODB=$< NETLIST=$@ $(OPENROAD) -no_init -exit -threads 1 tests/scan_shift/write_netlist.tcl

scan-shift-selftest: $(SIMS)/netlists/swt_lane_3_place.v
	tests/scan_shift/faults.sh $<

fourstate-selftest: kit
	tests/fourstate/faults.sh

level-figures-selftest:
	tests/level_figures/faults.sh build/signoff/swt_lane build/signoff/swt_top
