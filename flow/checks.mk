# SIMULATION CHECKS
CHECKS_DIR    := $(BUILD)/checks
CHECK_SIM_RUN ?= $(SIM_RUN)
CHECK_MODELS  := --models $(SC_DIR)/verilog --sram-model tb/$(SRAM_NAME).v

.PHONY: scan-sim reset-xcheck

# SCAN SHIFT
# The routed netlist is taken once it exists, else the one stitched after global placement.
SCAN_NETLIST    ?= $(firstword $(wildcard $(ROUTED_NETLIST)) $(PLACED_NETLIST))
SCAN_CHAIN_FILE ?= $(PNR_DIR)/scan_chains.txt
SCAN_SELF_TEST  ?= cut,bypass,extra,swap
SCAN_FAULT      ?=

scan-sim:
	@python3 scripts/scan_shift_sim.py --netlist "$(SCAN_NETLIST)" --chains "$(SCAN_CHAIN_FILE)" \
		$(CHECK_MODELS) --bench tests/scan/scan_shift_tb.sv --simulator "$(CHECK_SIM_RUN)" \
		--out $(CHECKS_DIR)/scan-sim $(if $(SCAN_FAULT),--fault $(SCAN_FAULT),--self-test $(SCAN_SELF_TEST))

# RESET
# Minimum reset length and the bound on in_ready and flag_idle, both in rising
# edges of clk, as the specification's Reset section gives them.
RESET_EDGES     := 4
READY_EDGES     := 4
XCHECK_NETLIST  ?= $(SCAN_NETLIST)
XCHECK_DESIGN   ?= design.json
XCHECK_SELF_TEST ?= rtl/tile_engine.sv:flag_error
XCHECK_FAULT    ?=

reset-xcheck:
	@python3 scripts/reset_xcheck.py --design $(XCHECK_DESIGN) $(CHECK_MODELS) --simulator "$(CHECK_SIM_RUN)" \
		--reset-edges $(RESET_EDGES) --ready-edges $(READY_EDGES) --after 50 --out $(CHECKS_DIR)/reset-xcheck \
		$(if $(XCHECK_FAULT),--fault $(XCHECK_FAULT),--netlist "$(XCHECK_NETLIST)" --self-test $(XCHECK_SELF_TEST))

# SRAM INPUT SLEW
# The specification's limit, in ns, on every SRAM input but the clocks, held at the slow corner
SRAM_SLEW_LIMIT   := 0.20
SRAM_SLEW_CORNER  := ss_100C_1v60
SRAM_INSTANCES    := 8
SRAM_SLEW_OPTIONS ?=

.PHONY: check-sram-slew

check-sram-slew: $(HANDOFF_DIR)/.stamp
	$(PYTHON) scripts/check_sram_slew.py --def $(ROUTED_DEF) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --sram $(SRAM_NAME) \
	    --corner ss_100C_1v60 "$(SC_LIB_SLOW) $(SRAM_LIB)" $(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef \
	    --corner tt_025C_1v80 "$(SC_LIB_TYP) $(SRAM_LIB)" $(HANDOFF_DIR)/$(TOP)_tt_025C_1v80.spef \
	    --corner ff_n40C_1v95 "$(SC_LIB_FAST) $(SRAM_LIB)" $(HANDOFF_DIR)/$(TOP)_ff_n40C_1v95.spef \
	    --mode func $(MODE_SDC_func) --mode shift $(MODE_SDC_shift) --mode capture $(MODE_SDC_capture) \
	    --limit $(SRAM_SLEW_LIMIT) --limit-corner $(SRAM_SLEW_CORNER) --instances $(SRAM_INSTANCES) \
	    --out $(CHECKS_DIR)/sram-slew $(SRAM_SLEW_OPTIONS)

# SRAM ANTENNA GATE AREA
# The run-time LEF's gate area on each SRAM input may not exceed what the kit's
# netlist puts behind that pin, or antenna ratios into the macro would read low.
.PHONY: check-sram-antenna

check-sram-antenna: $(KIT_DIR)/.stamp
	$(PYTHON) scripts/sram_gate_area.py $(SRAM_KIT)/spice/$(SRAM_NAME).spice --top $(SRAM_NAME) --lef $(SRAM_LEF)

# STAGE POWER
# Power of a layout stage on the workload's activity, at the typical corner in functional mode.
# The stage's own netlist is taken where the flow wrote one, else one is written from its layout.
# The simulator command ends with its option for the activity file, whose path the script appends.
POWER_STAGE    ?= 4_1_cts
POWER_SIM_RUN  ?=
POWER_WORKLOAD := +test=workload +case=workload
POWER_SRAM_MW  := 6.0
POWER_NETLIST  ?= $(wildcard $(PNR_DIR)/$(POWER_STAGE).v)
POWER_SPEF     ?= $(if $(filter $(TOP),$(POWER_STAGE)),$(HANDOFF_DIR)/$(TOP)_tt_025C_1v80.spef)
POWER_OPTIONS  ?=
POWER_PERIOD_NS ?= $(BENCH_PERIOD_NS)

.PHONY: power-report

power-report: $(PNR_DIR)/$(POWER_STAGE).stamp $(KIT_DIR)/.stamp $(if $(POWER_SPEF),$(HANDOFF_DIR)/.stamp)
	$(PYTHON) scripts/stage_power.py --def $(PNR_DIR)/$(POWER_STAGE).def \
	    $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --lib $(SC_LIB_TYP) $(SRAM_LIB) \
	    --sdc $(MODE_SDC_func) --platform $(PLATFORM_DIR) --sram $(SRAM_NAME) --sram-extra-mw $(POWER_SRAM_MW) \
	    --models $(SC_DIR)/verilog --sram-model tb/$(SRAM_NAME).v --bench tb/$(BENCH_TOP).sv --bench-top $(BENCH_TOP) \
	    --plusargs "$(POWER_WORKLOAD)" --period-ns $(POWER_PERIOD_NS) --simulator "$(POWER_SIM_RUN)" \
	    --out $(CHECKS_DIR)/power-$(POWER_STAGE) $(POWER_OPTIONS)

# TIMING BY PATH CLASS
# Setup by class of path in each mode at the slow corner, and hold at the fast corner, on a stage's
# database: estimated parasitics up to the clock tree, the global routes' after, the flow's extraction
# once routed. The modes of a stage run side by side.
CLASS_STAGES ?= 3_1_place_detail 4_1_cts 5_1_global_route $(TOP)
CLASS_MODES  ?= func capture shift
CLASS_DIR    ?= $(PNR_DIR)/classes

.PHONY: timing-classes

timing-classes:
	@mkdir -p $(CLASS_DIR)
	@for stage in $(CLASS_STAGES); do \
	    case $$stage in 5_1_global_route) parasitics=global_routing;; $(TOP)) parasitics=$(FINAL_SPEF);; *) parasitics=placement;; esac; \
	    $(foreach mode,$(CLASS_MODES),rm -f $(CLASS_DIR)/$${stage}_$(mode).rpt; \
	    RESULTS_DIR=$(PNR_DIR) CLASS_STAGE=$$stage SDC_FILE=$(MODE_SDC_$(mode)) CLASS_PARASITICS=$$parasitics \
	        CLASS_OUT=$(CLASS_DIR)/$${stage}_$(mode).rpt $(REPAIR_LIBS) \
	        $(PNR_RUN_AT) 4 flow/report_classes.tcl > $(CLASS_DIR)/$${stage}_$(mode).log 2>&1 &) \
	    wait; \
	    for mode in $(CLASS_MODES); do \
	        [ -s $(CLASS_DIR)/$${stage}_$$mode.rpt ] || { tail -n 20 $(CLASS_DIR)/$${stage}_$$mode.log; exit 1; }; \
	        echo "== $$stage, $$mode"; cat $(CLASS_DIR)/$${stage}_$$mode.rpt; \
	    done; \
	done

# CLOCK ROOTS
# Each balance root's latest sink on placement estimates against the routed parasitics at ss, and
# the delay cells' delays both ways: the measurement behind the tree step's trim and delay step.
.PHONY: clock-roots

clock-roots: $(HANDOFF_DIR)/.stamp
	RESULTS_DIR=$(PNR_DIR) CLOCK_ROOTS_SPEF=$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef \
	    CLOCK_ROOTS_OUT=$(PNR_DIR)/clock_roots.rpt $(PNR_RUN) flow/report_clock_roots.tcl > $(PNR_DIR)/clock_roots.log 2>&1 || \
	    { tail -n 20 $(PNR_DIR)/clock_roots.log; exit 1; }
	tail -n 6 $(PNR_DIR)/clock_roots.rpt

# HIGHEST CLOCK
# The shortest period that the worst setup paths allow at ss, on the hand-off's ss parasitics.
.PHONY: fmax

fmax: $(HANDOFF_DIR)/.stamp
	RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(MODE_SDC_func) FMAX_SPEF=$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef \
	    FMAX_OUT=$(PNR_DIR)/fmax.rpt LIB_FILES="$(SC_LIB_SLOW) $(SRAM_LIB)" $(PNR_RUN) flow/report_fmax.tcl > $(PNR_DIR)/fmax.log 2>&1 || \
	    { tail -n 20 $(PNR_DIR)/fmax.log; exit 1; }
	cat $(PNR_DIR)/fmax.rpt

# CLOCK GATE ENABLES
# Setup at ss and hold at ff into every clock gate's enable and test enable, in each mode, on the
# hand-off's parasitics. The modes run side by side.
.PHONY: gate-enables

gate-enables: $(HANDOFF_DIR)/.stamp
	@$(foreach mode,func capture shift,RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(MODE_SDC_$(mode)) \
	    GATES_SPEF_SLOW=$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef GATES_SPEF_FAST=$(HANDOFF_DIR)/$(TOP)_ff_n40C_1v95.spef \
	    GATES_OUT=$(PNR_DIR)/gate_enables_$(mode).rpt LIB_FILES="$(SC_LIB_SLOW) $(SRAM_LIB)" FAST_LIB_FILES="$(SC_LIB_FAST) $(SRAM_LIB)" \
	    $(PNR_RUN_AT) 4 flow/report_gate_enables.tcl > $(PNR_DIR)/gate_enables_$(mode).log 2>&1 &) wait; \
	for mode in func capture shift; do \
	    [ -s $(PNR_DIR)/gate_enables_$$mode.rpt ] || { tail -n 20 $(PNR_DIR)/gate_enables_$$mode.log; exit 1; }; \
	    cat $(PNR_DIR)/gate_enables_$$mode.rpt; \
	done
