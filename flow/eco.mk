# REVISION B BY ECO
# Each ECO stage reads the database of the one before; the first reads the
# routed revision A database. The stages time both corners with the
# revision B constraints and the SRAM view that limits input slew.
ECO_DIR       ?= $(BUILD)/pnr_eco
ECO_START     := $(ROUTED_ODB)
REVB_SDC_DIR  := constraints/revb
REVB_FLOW_SDC := $(REVB_SDC_DIR)/flow.sdc
REVB_SDC      := $(wildcard $(REVB_SDC_DIR)/*)
ECO_COMMON    := flow/eco_common.tcl $(SRAM_LIB_LAYOUT) $(SC_LIB_FAST) $(REVB_SDC)
ECO_VARIABLES  = $(REPAIR_LIBS) SDC_FILE=$(REVB_FLOW_SDC) ECO_START=$(ECO_START)

# The inner make for revision B's views sees the ECO's folder as its layout folder, and the inner
# make of another grade sets WITH_REVB to 0.
WITH_REVB ?= 1
ifneq ($(PNR_DIR),$(ECO_DIR))
ifeq ($(WITH_REVB),1)
$(ECO_DIR)/eco_1_pins.stamp: $(PNR_DIR)/$(TOP).stamp FORCE
	@mkdir -p $(ECO_DIR)
	$(call REVB_NUMBERS,$(ECO_DIR))
	$(call pnr_stage,eco_1_pins,flow/eco_pins.tcl,$(ECO_COMMON) $(ECO_DIR)/floorplan_numbers.tcl $(ROUTED_ODB),$(ECO_DIR),$<,$(ECO_VARIABLES))

eco-pins: $(ECO_DIR)/eco_1_pins.stamp

$(ECO_DIR)/eco_2_buffers.stamp: $(ECO_DIR)/eco_1_pins.stamp FORCE
	$(call pnr_stage,eco_2_buffers,flow/eco_buffers.tcl,$(ECO_COMMON),$(ECO_DIR),$<,$(ECO_VARIABLES))

eco-buffers: $(ECO_DIR)/eco_2_buffers.stamp

$(ECO_DIR)/eco_3_route.stamp: $(ECO_DIR)/eco_2_buffers.stamp FORCE
	$(call pnr_stage,eco_3_route,flow/eco_route.tcl,$(ECO_COMMON),$(ECO_DIR),$<,$(ECO_VARIABLES))

$(ECO_DIR)/$(TOP).stamp: $(ECO_DIR)/eco_3_route.stamp FORCE
	$(call pnr_stage,$(TOP),flow/finish.tcl,$(ECO_COMMON),$(ECO_DIR),$<,$(ECO_VARIABLES) FINISH_FROM=eco_3_route)

eco-route: $(ECO_DIR)/$(TOP).stamp

# The hand-off holds both revisions.
handoff: revb
endif
endif

# VIEWS, CHECKS AND EQUIVALENCE OF REVISION B
# The rules of revision A run again on the ECO's folder. The ECO's last stamp
# is taken as made, so that the inner make does not run revision A's stages there.
HANDOFF_REVB_DIR ?= $(BUILD)/handoff_revb
ECO_SCRIPTS      := flow/eco.mk flow/eco_common.tcl flow/eco_pins.tcl flow/eco_buffers.tcl flow/eco_route.tcl
REVB_MAKE = $(MAKE) --no-print-directory -o $(ECO_DIR)/$(TOP).stamp PNR_DIR=$(ECO_DIR) HANDOFF_DIR=$(HANDOFF_REVB_DIR) \
    HANDOFF_CONSTRAINTS="$(wildcard constraints/*.sdc constraints/*.tcl) $(REVB_SDC)" \
    HANDOFF_MODE_DIR=$(REVB_SDC_DIR) HANDOFF_EXTRA="$(ECO_SCRIPTS)" \
    MODE_SDC_func=$(REVB_SDC_DIR)/func.sdc MODE_SDC_shift=$(REVB_SDC_DIR)/shift.sdc \
    MODE_SDC_capture=$(REVB_SDC_DIR)/capture.sdc SCAN_CHAIN_FILE=$(PNR_DIR)/scan_chains.txt \
    CHECKS_DIR=$(BUILD)/checks_revb EQUIV_NETLIST=$(ECO_DIR)/$(TOP).v \
    EQUIV_STAMP=$(BUILD)/equivalence_revb/.stamp EQUIV_DIR=$(realpath $(BUILD))/equivalence_revb_work \
    EQUIV_GOLDEN=$(PLACED_NETLIST)

.PHONY: eco-pins eco-buffers eco-route revb revb-equivalence revb-checks revb-picture

revb: $(ECO_DIR)/$(TOP).stamp
	$(REVB_MAKE) handoff

# The ECO netlist is proved against revision A's placed netlist, register by
# register, which the RTL check proves equal to the RTL. A check of the routed
# netlist against the RTL itself found no relation between the registers of
# the clock gate copies within its budget.
revb-equivalence: revb
	$(REVB_MAKE) equivalence

# Sign-off holds revision B's wide-bus budgets to 6.5 ns by its own locked limits.
REVB_SCRIPTS := check-spares check-clock check-sram-slew scan-sim reset-xcheck

revb-checks: revb
	@status=0; \
	for step in $(REVB_SCRIPTS); do \
	    echo "== $$step, revision B"; \
	    $(REVB_MAKE) $$step || { status=1; echo "== $$step, revision B, failed"; }; \
	done; \
	exit $$status

revb-picture: revb
	$(REVB_MAKE) routed-picture ROUTED_PICTURE=doc/layout_routed_revb.png PICTURE_OPTIONS=
