# ERROR FLAG CHANGE, REVISIONS A1 AND B1
# The patches in eco/ apply to copies of the released RTL, model, bench and
# cases; the released files stay as they are, so that make rebuilds release
# 1.4's databases unchanged.
FLAG_DIR      := $(BUILD)/eco_flag
FLAG_SOURCE   := $(FLAG_DIR)/source
FLAG_DESIGN   := $(FLAG_DIR)/design.json
FLAG_PATCHES  := eco/flag_clear_model.patch eco/flag_clear_gen.patch eco/flag_clear_cases.patch \
    eco/flag_clear_tb.patch eco/flag_clear_rtl.patch
FLAG_RTL       = $(addprefix $(FLAG_SOURCE)/,$(RTL_FILES))
FLAG_SYNTH    := $(FLAG_DIR)/synth/$(TOP).v

.PHONY: flag-source flag-synth flag-equivalence flag-bench

$(FLAG_SOURCE)/.stamp: $(FLAG_PATCHES) $(RTL_FILES) design.json scripts/copy_design.py FORCE
	@$(call stale,$@ $(FLAG_PATCHES) $(RTL_FILES) design.json scripts/copy_design.py model/*.py tb/* $(BENCH_DATA)); \
	rm -rf $(FLAG_SOURCE) && mkdir -p $(FLAG_SOURCE) && \
	cp -r rtl model tb tests design.json $(FLAG_SOURCE)/ && \
	for patch in $(FLAG_PATCHES); do \
	    patch -d $(FLAG_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done && \
	python3 scripts/copy_design.py --copy $(FLAG_SOURCE) --out $(FLAG_DESIGN) && \
	$(STAMP) write $@ $(FLAG_PATCHES) $(RTL_FILES) design.json scripts/copy_design.py model/*.py tb/* $(BENCH_DATA)

flag-source: $(FLAG_SOURCE)/.stamp

# The patched bench on the patched RTL, each run with the copy's cases
FLAG_BENCH_DIR := $(FLAG_DIR)/bench
flag-bench: $(FLAG_SOURCE)/.stamp
	@rm -rf $(FLAG_BENCH_DIR) && mkdir -p $(FLAG_BENCH_DIR) && \
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL -DUNIT_DELAY= --top-module $(BENCH_TOP) --Mdir $(FLAG_BENCH_DIR)/obj -o bench \
		$(SC_MODELS) $(FLAG_RTL) $(addprefix $(FLAG_SOURCE)/,$(BENCH_FILES)) > $(FLAG_BENCH_DIR)/build.log 2>&1 || \
		{ tail -n 30 $(FLAG_BENCH_DIR)/build.log; exit 1; }; \
	python3 scripts/run_bench.py --binary $(FLAG_BENCH_DIR)/obj/bench --runs $(FLAG_SOURCE)/tb/runs.txt \
		--plusargs +cases=$(FLAG_SOURCE)/tests/cases --period-ns $(BENCH_PERIOD_NS) --logs $(FLAG_BENCH_DIR)/logs

# The patched RTL synthesized as the released RTL is: the netlist that sign-off compares revisions A1 and B1 with
flag-synth: $(FLAG_SOURCE)/.stamp
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FLAG_DIR)/synth RTL_FILES="$(FLAG_RTL)"

# First link of the chain of proofs: the patched RTL against its synthesized netlist
flag-equivalence: flag-synth
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(FLAG_DIR)/synth RTL_FILES="$(FLAG_RTL)" \
	    EQUIV_NETLIST=$(FLAG_SYNTH) EQUIV_STAMP=$(FLAG_DIR)/equivalence/.stamp \
	    EQUIV_DIR=$(realpath $(BUILD))/eco_flag_equivalence_work

# THE CHANGE IN METAL
# Each revision's change reads its routed database of release 1.4, maps the
# patch onto spares and routes the touched nets; the finish stage checks and
# extracts as for every routed layout. Revision B1 times with revision B's
# constraints. The inner makes of the views and checks do not define these rules.
FLAG_A_DIR     ?= $(BUILD)/pnr_reva1
FLAG_B_DIR     ?= $(BUILD)/pnr_revb1
FLAG_SCRIPTS   := flow/eco_flag.mk flow/eco_flag_map.tcl flow/eco_flag_route.tcl flow/eco_flag_wires.tcl flow/eco_flag_report.tcl
FLAG_COMMON    := flow/eco_flag_map.tcl flow/eco_flag_route.tcl flow/eco_flag_wires.tcl $(SRAM_LIB_LAYOUT) $(SC_LIB_FAST)
FLAG_INNER     ?= 0

ifeq ($(FLAG_INNER),0)
# $(call flag_stages,FOLDER,START STAMP,START DATABASE,SDC)
define flag_stages
$(1)/eco_flag_1_map.stamp: $(2) FORCE
	$$(call pnr_stage,eco_flag_1_map,flow/eco_flag_map.tcl,$(FLAG_COMMON) $(3) $(4),$(1),$(2),$(REPAIR_LIBS) SDC_FILE=$(4) ECO_START=$(3))

$(1)/eco_flag_2_route.stamp: $(1)/eco_flag_1_map.stamp FORCE
	$$(call pnr_stage,eco_flag_2_route,flow/eco_flag_route.tcl,$(FLAG_COMMON) $(4),$(1),$(1)/eco_flag_1_map.stamp,$(REPAIR_LIBS) SDC_FILE=$(4))

$(1)/$(TOP).stamp: $(1)/eco_flag_2_route.stamp FORCE
	$$(call pnr_stage,$(TOP),flow/finish.tcl,$(FLAG_COMMON) $(4),$(1),$(1)/eco_flag_2_route.stamp,$(REPAIR_LIBS) SDC_FILE=$(4) FINISH_FROM=eco_flag_2_route)

# The change's nets: length and layers before and after, and their slack on the extracted wires
$(1)/eco_flag_report.stamp: $(1)/$(TOP).stamp FORCE
	@$$(call stale,$$@ flow/eco_flag_report.tcl flow/eco_flag_wires.tcl $(1)/$(TOP).stamp); \
	RESULTS_DIR=$(1) $(REPAIR_LIBS) SDC_FILE=$(4) $(PNR_RUN) flow/eco_flag_report.tcl > $(1)/eco_flag_report.log 2>&1 || \
	    { tail -n 20 $(1)/eco_flag_report.log; exit 1; }; \
	cat $(1)/eco_flag_report.txt; \
	$(STAMP) write $$@ flow/eco_flag_report.tcl flow/eco_flag_wires.tcl $(1)/$(TOP).stamp
endef

$(eval $(call flag_stages,$(FLAG_A_DIR),$(PNR_DIR)/$(TOP).stamp,$(ROUTED_ODB),$(FLOW_SDC)))
$(eval $(call flag_stages,$(FLAG_B_DIR),$(ECO_DIR)/$(TOP).stamp,$(ECO_DIR)/$(TOP).odb,$(REVB_FLOW_SDC)))
endif

# VIEWS, CHECKS AND PROOFS OF REVISIONS A1 AND B1
# Each changed routed netlist is proved against the patched RTL's synthesized
# netlist, register by register; flag-equivalence proves that netlist against
# the patched RTL. The reset check reads the patched RTL.
FLAG_INNER_MAKE = $(MAKE) --no-print-directory FLAG_INNER=1 WITH_REVB=0 SCAN_CHAIN_FILE=$(PNR_DIR)/scan_chains.txt \
    XCHECK_DESIGN=$(FLAG_DESIGN) XCHECK_SELF_TEST=$(FLAG_SOURCE)/rtl/tile_engine.sv:flag_error \
    SYNTH_DIR=$(FLAG_DIR)/synth RTL_FILES="$(FLAG_RTL)" EQUIV_GOLDEN=$(FLAG_SYNTH) HANDOFF_EXTRA="$(FLAG_SCRIPTS)"
REVA1_MAKE = $(FLAG_INNER_MAKE) -o $(FLAG_A_DIR)/$(TOP).stamp PNR_DIR=$(FLAG_A_DIR) HANDOFF_DIR=$(BUILD)/handoff_reva1 \
    CHECKS_DIR=$(BUILD)/checks_reva1 SPARES_USED=$(FLAG_A_DIR)/eco_flag_spares.txt EQUIV_NETLIST=$(FLAG_A_DIR)/$(TOP).v \
    EQUIV_STAMP=$(BUILD)/equivalence_reva1/.stamp EQUIV_DIR=$(realpath $(BUILD))/equivalence_reva1_work
REVB1_MAKE = $(FLAG_INNER_MAKE) -o $(FLAG_B_DIR)/$(TOP).stamp PNR_DIR=$(FLAG_B_DIR) HANDOFF_DIR=$(BUILD)/handoff_revb1 \
    CHECKS_DIR=$(BUILD)/checks_revb1 SPARES_USED=$(FLAG_B_DIR)/eco_flag_spares.txt EQUIV_NETLIST=$(FLAG_B_DIR)/$(TOP).v \
    EQUIV_STAMP=$(BUILD)/equivalence_revb1/.stamp EQUIV_DIR=$(realpath $(BUILD))/equivalence_revb1_work \
    HANDOFF_CONSTRAINTS="$(wildcard constraints/*.sdc constraints/*.tcl) $(REVB_SDC)" HANDOFF_MODE_DIR=$(REVB_SDC_DIR) \
    MODE_SDC_func=$(REVB_SDC_DIR)/func.sdc MODE_SDC_shift=$(REVB_SDC_DIR)/shift.sdc \
    MODE_SDC_capture=$(REVB_SDC_DIR)/capture.sdc

.PHONY: reva1 revb1 reva1-equivalence revb1-equivalence reva1-checks revb1-checks reva1-picture revb1-picture flag

reva1: $(FLAG_A_DIR)/eco_flag_report.stamp $(FLAG_SOURCE)/.stamp
	$(REVA1_MAKE) handoff

revb1: $(FLAG_B_DIR)/eco_flag_report.stamp $(FLAG_SOURCE)/.stamp
	$(REVB1_MAKE) handoff

reva1-equivalence: reva1 flag-equivalence
	$(REVA1_MAKE) equivalence

revb1-equivalence: revb1 flag-equivalence
	$(REVB1_MAKE) equivalence

FLAG_CHECKS := check-spares check-clock check-sram-slew scan-sim reset-xcheck

# The layer compare of each changed GDS with its base's fails on any difference outside the metal, contact and via layers.
reva1-checks: reva1 $(PNR_DIR)/gds.stamp
	@status=0; \
	for step in $(FLAG_CHECKS); do \
	    echo "== $$step, revision A1"; \
	    $(REVA1_MAKE) $$step || { status=1; echo "== $$step, revision A1, failed"; }; \
	done; \
	echo "== layers, revision A1"; \
	$(KLAYOUT_PYTHON) scripts/compare_layers.py $(PNR_DIR)/$(TOP).gds $(FLAG_A_DIR)/$(TOP).gds --top $(TOP) || \
	    { status=1; echo "== layers, revision A1, failed"; }; \
	exit $$status

revb1-checks: revb1 revb
	@status=0; \
	for step in $(FLAG_CHECKS); do \
	    echo "== $$step, revision B1"; \
	    $(REVB1_MAKE) $$step || { status=1; echo "== $$step, revision B1, failed"; }; \
	done; \
	echo "== layers, revision B1"; \
	$(KLAYOUT_PYTHON) scripts/compare_layers.py $(ECO_DIR)/$(TOP).gds $(FLAG_B_DIR)/$(TOP).gds --top $(TOP) || \
	    { status=1; echo "== layers, revision B1, failed"; }; \
	exit $$status

reva1-picture: reva1
	$(REVA1_MAKE) routed-picture ROUTED_PICTURE=doc/layout_routed_reva1.png \
	    PICTURE_OPTIONS="--change $(FLAG_A_DIR)/eco_flag_spares.txt $(FLAG_A_DIR)/eco_flag_nets.txt"

revb1-picture: revb1
	$(REVB1_MAKE) routed-picture ROUTED_PICTURE=doc/layout_routed_revb1.png \
	    PICTURE_OPTIONS="--change $(FLAG_B_DIR)/eco_flag_spares.txt $(FLAG_B_DIR)/eco_flag_nets.txt"

# Both changed revisions with their views and proofs
flag: reva1-equivalence revb1-equivalence
