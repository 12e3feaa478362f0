# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb
# and .def under $(PNR_DIR). A stage runs again only when the hash of its
# inputs, which includes the stamp of the stage before, has changed.

PYTHON        ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PNR_DIR       ?= $(BUILD)/pnr
PNR_REVB_DIR  ?= $(BUILD)/pnr_revb
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF      ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF        ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

PLACED_DEF     := $(PNR_DIR)/2_2_scan_stitch.def
SPARE_SCRIPTS  := flow/spares.tcl flow/spare_plan.py flow/floorplan.py
PLACED_NETLIST := $(PNR_DIR)/2_2_scan_stitch.v
DETAILED_DEF   := $(PNR_DIR)/3_1_place_detail.def
ROUTED_NETLIST := $(PNR_DIR)/$(TOP).v
LAYOUT_PICTURE := doc/layout_placed.png

FLOW_COMMON := flow/common.tcl flow/settings.tcl
KIT_VIEWS   := $(SRAM_LEF) $(SRAM_LIB)

export DESIGN_NAME     = $(TOP)
export PLATFORM_DIR
export TECH_LEF
export SC_LEF
export ADDITIONAL_LEFS = $(SRAM_LEF)
export LIB_FILES       = $(SC_LIB_SLOW) $(SRAM_LIB)
export SDC_FILE        = $(FLOW_SDC)
export NETLIST         = $(SYNTH_NETLIST)
export BASE_RESULTS_DIR = $(PNR_DIR)

# Settings of a configuration's own, as VARIABLE=VALUE for each stage; they join the stages' hashes.
FLOW_KNOBS ?=

# A constraint that matches nothing is only a warning to the timer.
UNMATCHED := \[WARNING STA-0(36[0-9]|471)\]

# $(call pnr_stage,NAME,SCRIPT,INPUTS,RESULTS,STAMP BEFORE,VARIABLES)
define pnr_stage
	@mkdir -p $(4)
	@hash=$$( { cat $(2) $(FLOW_COMMON) $(3) $(5); echo "$(LIB_FILES) $(ADDITIONAL_LEFS) $(SDC_FILE) $(6)$(if $(FLOW_KNOBS), $(FLOW_KNOBS))"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4)/$(1).odb ] && [ "$$(cat $(4)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(4)/$(1).stamp; \
	    echo "$(1): running $(2)"; \
	    if ! RESULTS_DIR=$(4) $(6) $(FLOW_KNOBS) $(PNR_RUN) $(2) > $(4)/$(1).log 2>&1; then \
	        tail -n 30 $(4)/$(1).log; echo "$(1): failed, see $(4)/$(1).log"; exit 1; \
	    fi; \
	    if grep -E '$(UNMATCHED)' $(4)/$(1).log; then \
	        echo "$(1): a constraint matches nothing"; exit 1; \
	    fi; \
	    echo $$hash > $(4)/$(1).stamp; \
	fi
endef

.PHONY: floorplan place-global place cts route gds handoff check-floorplan check-spares check-clock layout-picture routed-picture revb-trial

# FLOORPLAN
$(PNR_DIR)/1_1_floorplan.stamp: FORCE $(SYNTH_NETLIST) $(KIT_VIEWS)
	@mkdir -p $(PNR_DIR)
	$(PYTHON) flow/floorplan.py --settings flow/settings.tcl --netlist $(SYNTH_NETLIST) \
	    --lef $(SC_LEF) $(SRAM_LEF) --pins pins/north_rev_a.txt --out $(PNR_DIR)/floorplan_numbers.tcl
	$(call pnr_stage,1_1_floorplan,flow/floorplan.tcl,$(PNR_DIR)/floorplan_numbers.tcl $(SYNTH_NETLIST) $(FLOW_SDC) $(KIT_VIEWS),$(PNR_DIR),)

$(PNR_DIR)/1_2_scan_swap.stamp: $(PNR_DIR)/1_1_floorplan.stamp FORCE
	$(call pnr_stage,1_2_scan_swap,flow/scan_swap.tcl,,$(PNR_DIR),$<)

$(PNR_DIR)/1_3_pdn.stamp: $(PNR_DIR)/1_2_scan_swap.stamp FORCE
	$(call pnr_stage,1_3_pdn,flow/pdn.tcl,,$(PNR_DIR),$<)

floorplan: $(PNR_DIR)/1_3_pdn.stamp

# GLOBAL PLACEMENT AND SCAN CHAINS
$(PNR_DIR)/2_1_place_global.stamp: $(PNR_DIR)/1_3_pdn.stamp FORCE
	$(call pnr_stage,2_1_place_global,flow/place_global.tcl,$(SPARE_SCRIPTS),$(PNR_DIR),$<)

$(PNR_DIR)/2_2_scan_stitch.stamp: $(PNR_DIR)/2_1_place_global.stamp FORCE
	$(call pnr_stage,2_2_scan_stitch,flow/scan_stitch.tcl,,$(PNR_DIR),$<)

place-global: $(PNR_DIR)/2_2_scan_stitch.stamp

# DETAILED PLACEMENT
# From the first repair on, the stages read the SRAM view that limits its data inputs' slew.
REPAIR_LIBS = LIB_FILES="$(SC_LIB_SLOW) $(SRAM_LIB_LAYOUT)" FAST_LIB_FILES="$(SC_LIB_FAST) $(SRAM_LIB_LAYOUT)"

$(PNR_DIR)/3_1_place_detail.stamp: $(PNR_DIR)/2_2_scan_stitch.stamp FORCE
	$(call pnr_stage,3_1_place_detail,flow/place_detail.tcl,$(SRAM_LIB_LAYOUT),$(PNR_DIR),$<,$(REPAIR_LIBS))

place: $(PNR_DIR)/3_1_place_detail.stamp

# CLOCK TREE AND TIMING REPAIR
# From here on the stages time the slow and the fast corner together.
export FAST_LIB_FILES = $(SC_LIB_FAST) $(SRAM_LIB)
CORNER_INPUTS := $(SC_LIB_FAST) $(SRAM_LIB_LAYOUT) $(PNR_HOOK_FILES)

$(PNR_DIR)/4_1_cts.stamp: $(PNR_DIR)/3_1_place_detail.stamp FORCE
	$(call pnr_stage,4_1_cts,flow/cts.tcl,$(CORNER_INPUTS),$(PNR_DIR),$<,$(REPAIR_LIBS))

cts: $(PNR_DIR)/4_1_cts.stamp

# ROUTING
ROUTED_DEF  := $(PNR_DIR)/$(TOP).def
ROUTED_ODB  := $(PNR_DIR)/$(TOP).odb
FINAL_NETLIST := $(PNR_DIR)/$(TOP).v
FINAL_SPEF  := $(PNR_DIR)/$(TOP).spef
FINAL_GDS   := $(PNR_DIR)/$(TOP).gds

$(PNR_DIR)/5_1_global_route.stamp: $(PNR_DIR)/4_1_cts.stamp FORCE
	$(call pnr_stage,5_1_global_route,flow/route_global.tcl,$(CORNER_INPUTS),$(PNR_DIR),$<,$(REPAIR_LIBS))

$(PNR_DIR)/5_2_route.stamp: $(PNR_DIR)/5_1_global_route.stamp FORCE
	$(call pnr_stage,5_2_route,flow/route_detail.tcl,$(CORNER_INPUTS),$(PNR_DIR),$<,$(REPAIR_LIBS))

# The last stage takes the design's name, so that its database is the final one.
$(PNR_DIR)/$(TOP).stamp: $(PNR_DIR)/5_2_route.stamp FORCE
	$(call pnr_stage,$(TOP),flow/finish.tcl,$(CORNER_INPUTS),$(PNR_DIR),$<,$(REPAIR_LIBS))

route: $(PNR_DIR)/$(TOP).stamp

# GDS
SC_GDS   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
GDS_INPUTS = flow/gds.py $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(SC_GDS) $(SRAM_GDS)

# The hash covers the final DEF itself, so that the GDS is streamed again
# whenever the database was written again.
$(PNR_DIR)/gds.stamp: $(PNR_DIR)/$(TOP).stamp FORCE
	@hash=$$( { cat $(GDS_INPUTS) $< $(ROUTED_DEF); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FINAL_GDS) ] && [ "$$(cat $@ 2>/dev/null)" = "$$hash" ]; then \
	    echo "gds: up to date"; \
	else \
	    rm -f $@; \
	    $(KLAYOUT_PYTHON) flow/gds.py --def $(ROUTED_DEF) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	        --gds $(SC_GDS) $(SRAM_GDS) --out $(FINAL_GDS) > $(PNR_DIR)/gds.log 2>&1 || \
	        { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }; \
	    echo $$hash > $@; \
	fi

gds: $(PNR_DIR)/gds.stamp

# HAND-OFF VIEWS
# Each corner's parasitics come from a session of its own, and each timing view
# from a session of its own for each mode and corner. The models' SDCs are
# copies of the constraints without set_driving_cell.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_MODES   := func shift capture
HANDOFF_SDC_DIR  = $(HANDOFF_DIR)/model_constraints
RC_RULES_DIR    ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIBS_ss_100C_1v60 = $(SC_LIB_SLOW) $(SRAM_LIB)
HANDOFF_LIBS_tt_025C_1v80 = $(SC_LIB_TYP) $(SRAM_LIB)
HANDOFF_LIBS_ff_n40C_1v95 = $(SC_LIB_FAST) $(SRAM_LIB)
HANDOFF_RC_ss_100C_1v60  = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RC_tt_025C_1v80  = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
HANDOFF_RC_ff_n40C_1v95  = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
# The constraints of the revision, by mode
HANDOFF_CONSTRAINTS ?= $(wildcard constraints/*.sdc constraints/*.tcl)
HANDOFF_MODE_DIR    ?= constraints
HANDOFF_MODE_SDC     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_MODE_DIR)/$(mode).sdc)
HANDOFF_EXTRA       ?=
HANDOFF_INPUTS = flow/handoff.tcl $(FLOW_COMMON) $(PNR_DIR)/gds.stamp $(HANDOFF_CONSTRAINTS) pins/*.txt $(HANDOFF_EXTRA) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)) $(HANDOFF_RC_$(corner)))

# $(call handoff_session,CORNER,MODE,EXTRACT,ABSTRACT)
define handoff_session
	echo "handoff: $(2) $(1)"; \
	if ! RESULTS_DIR=$(PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) \
	    HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$(1))" HANDOFF_RC_RULES=$(HANDOFF_RC_$(1)) \
	    HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(HANDOFF_MODE_DIR)/$(2).sdc HANDOFF_EXTRACT=$(3) HANDOFF_ABSTRACT=$(4) \
	    $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$(2)_$(1).log 2>&1; then \
	    tail -n 30 $(HANDOFF_DIR)/$(2)_$(1).log; echo "handoff: $(2) $(1) failed"; exit 1; \
	fi; \
	if grep -E '$(UNMATCHED)' $(HANDOFF_DIR)/$(2)_$(1).log; then echo "handoff: a constraint matches nothing"; exit 1; fi;
endef

# The func session of each corner extracts the parasitics that the test modes read.
define handoff_corner
	$(call handoff_session,$(1),func,1,$(2)) \
	$(call handoff_session,$(1),shift,0,0) \
	$(call handoff_session,$(1),capture,0,0)
endef

HANDOFF_FILES = $(TOP).gds $(TOP).lef $(TOP).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode)_$(corner).lib)) \
    $(HANDOFF_MODE_SDC) $(addprefix pins/,$(notdir $(wildcard pins/*.txt))) $(HANDOFF_EXTRA)

$(HANDOFF_DIR)/.stamp: $(PNR_DIR)/gds.stamp FORCE
	@hash=$$( { cat $(HANDOFF_INPUTS); echo $(PNR_DIR) $(HANDOFF_MODES); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $@ 2>/dev/null)" = "$$hash" ]; then \
	    echo "handoff: up to date"; exit 0; \
	fi; \
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_SDC_DIR) $(HANDOFF_DIR)/pins && \
	for file in $(HANDOFF_CONSTRAINTS); do \
	    mkdir -p $(HANDOFF_SDC_DIR)/$$(dirname $$file) $(HANDOFF_DIR)/$$(dirname $$file) && \
	    grep -v '^[[:space:]]*set_driving_cell' $$file > $(HANDOFF_SDC_DIR)/$$file && \
	    cp $$file $(HANDOFF_DIR)/$$file || exit 1; \
	done; \
	if grep -rq set_driving_cell $(HANDOFF_SDC_DIR); then echo "handoff: set_driving_cell left in the model's SDC"; exit 1; fi; \
	$(call handoff_corner,ss_100C_1v60,0) \
	$(call handoff_corner,tt_025C_1v80,1) \
	$(call handoff_corner,ff_n40C_1v95,0) \
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF_DIR)/ && \
	cp pins/*.txt $(HANDOFF_DIR)/pins/ && \
	$(if $(HANDOFF_EXTRA),cp --parents $(HANDOFF_EXTRA) $(HANDOFF_DIR)/ &&) \
	for file in $(HANDOFF_FILES); do \
	    [ -s $(HANDOFF_DIR)/$$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done; \
	echo $$hash > $@; \
	echo "handoff: $(HANDOFF_DIR)"

handoff: $(HANDOFF_DIR)/.stamp

LAYOUT_FINAL = handoff

# CHECKS AND PICTURE
# The specification's clock limits, in ns, over every sink at every corner and mode. Each corner
# reads the hand-off's parasitics extracted with that corner's rules, since the flow's own
# extraction uses nominal wires and reads the slow corner's insertion about 0.13 ns short.
CLOCK_INSERTION_LIMIT := 3.5
CLOCK_SKEW_LIMIT      := 0.6
CLOCK_CHECK_OPTIONS   ?=

check-clock: $(HANDOFF_DIR)/.stamp
	$(PYTHON) scripts/check_clock.py --def $(ROUTED_DEF) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	    --corner ss_100C_1v60 "$(SC_LIB_SLOW) $(SRAM_LIB)" $(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef \
	    --corner tt_025C_1v80 "$(SC_LIB_TYP) $(SRAM_LIB)" $(HANDOFF_DIR)/$(TOP)_tt_025C_1v80.spef \
	    --corner ff_n40C_1v95 "$(SC_LIB_FAST) $(SRAM_LIB)" $(HANDOFF_DIR)/$(TOP)_ff_n40C_1v95.spef \
	    --mode func $(MODE_SDC_func) --mode shift $(MODE_SDC_shift) --mode capture $(MODE_SDC_capture) \
	    --max-insertion $(CLOCK_INSERTION_LIMIT) --max-skew $(CLOCK_SKEW_LIMIT) \
	    --out $(PNR_DIR)/clock_check $(CLOCK_CHECK_OPTIONS)

ROUTED_PICTURE    ?= doc/layout_routed.png
PICTURE_OPTIONS   ?= --congestion $(PNR_DIR)/5_1_congestion.rpt

routed-picture: $(PNR_DIR)/$(TOP).stamp
	$(KLAYOUT_PYTHON) flow/draw_layout.py --def $(ROUTED_DEF) --lef $(SC_LEF) $(SRAM_LEF) --out $(ROUTED_PICTURE) \
	    $(PICTURE_OPTIONS)
check-floorplan: $(PNR_DIR)/2_2_scan_stitch.stamp
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	    --pins pins/north_rev_a.txt --lef $(SC_LEF) $(SRAM_LEF)

# The spare groups once more on the routed layout, after every later legalization. After a metal-only
# change, SPARES_USED is its list of the spares it took and the tie loads it added.
SPARES_USED ?=
check-spares: $(PNR_DIR)/$(TOP).stamp
	$(PYTHON) scripts/check_floorplan.py --def $(ROUTED_DEF) --settings flow/settings.tcl \
	    --pins pins/north_rev_a.txt --lef $(SC_LEF) $(SRAM_LEF) --spares-only $(if $(SPARES_USED),--used $(SPARES_USED))

layout-picture: $(PNR_DIR)/3_1_place_detail.stamp
	$(KLAYOUT_PYTHON) flow/draw_layout.py --def $(DETAILED_DEF) --lef $(SC_LEF) $(SRAM_LEF) --out $(LAYOUT_PICTURE)

# REVISION B TRIAL
# The out_* pins move to the east third, once on a copy of the revision A
# floorplan, which is then placed and routed globally, and once on the placed
# revision A design, as the ECO will find it.
REVB_NUMBERS = $(PYTHON) flow/floorplan.py --settings flow/settings.tcl --netlist $(SYNTH_NETLIST) \
    --lef $(SC_LEF) $(SRAM_LEF) --pins pins/north_rev_b.txt --out $(1)/floorplan_numbers.tcl

$(PNR_REVB_DIR)/1_3_pdn.stamp: $(PNR_DIR)/1_3_pdn.stamp FORCE
	@mkdir -p $(PNR_REVB_DIR)
	$(call REVB_NUMBERS,$(PNR_REVB_DIR))
	$(call pnr_stage,1_3_pdn,flow/pins_revb.tcl,$(PNR_REVB_DIR)/floorplan_numbers.tcl,$(PNR_REVB_DIR),$<,PIN_STAGE=1_3_pdn)

$(PNR_REVB_DIR)/2_1_place_global.stamp: $(PNR_REVB_DIR)/1_3_pdn.stamp FORCE
	$(call pnr_stage,2_1_place_global,flow/place_global.tcl,$(SPARE_SCRIPTS),$(PNR_REVB_DIR),$<)

$(PNR_REVB_DIR)/2_2_scan_stitch.stamp: $(PNR_REVB_DIR)/2_1_place_global.stamp FORCE
	$(call pnr_stage,2_2_scan_stitch,flow/scan_stitch.tcl,,$(PNR_REVB_DIR),$<)

$(PNR_REVB_DIR)/3_1_place_detail.stamp: $(PNR_REVB_DIR)/2_2_scan_stitch.stamp FORCE
	$(call pnr_stage,3_1_place_detail,flow/place_detail.tcl,,$(PNR_REVB_DIR),$<)

$(PNR_REVB_DIR)/3_2_global_route.stamp: $(PNR_REVB_DIR)/3_1_place_detail.stamp FORCE
	$(call pnr_stage,3_2_global_route,flow/route_trial.tcl,,$(PNR_REVB_DIR),$<)

$(PNR_REVB_DIR)/placed/3_1_place_detail.stamp: $(PNR_DIR)/3_1_place_detail.stamp FORCE
	@mkdir -p $(PNR_REVB_DIR)/placed
	$(call REVB_NUMBERS,$(PNR_REVB_DIR)/placed)
	$(call pnr_stage,3_1_place_detail,flow/pins_revb.tcl,$(PNR_REVB_DIR)/placed/floorplan_numbers.tcl,$(PNR_REVB_DIR)/placed,$<,PIN_STAGE=3_1_place_detail)

$(PNR_REVB_DIR)/placed/3_2_global_route.stamp: $(PNR_REVB_DIR)/placed/3_1_place_detail.stamp FORCE
	$(call pnr_stage,3_2_global_route,flow/route_trial.tcl,,$(PNR_REVB_DIR)/placed,$<)

revb-trial: $(PNR_REVB_DIR)/3_2_global_route.stamp $(PNR_REVB_DIR)/placed/3_2_global_route.stamp
	@echo "revision B placed from the floorplan:"; cat $(PNR_REVB_DIR)/overflow.rpt
	@echo "revision B pins on the placed revision A design:"; cat $(PNR_REVB_DIR)/placed/overflow.rpt

.PHONY: FORCE
FORCE:
