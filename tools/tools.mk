# TOOLS
SYNTH_RUN := gatesyn
SIM_RUN := poppy sim
EQUIV_RUN := eqcheck
CHECK_SIM_RUN := $(SIM_RUN) --threads 3
POWER_SIM_RUN := $(SIM_RUN) --threads 3 --activity-scope tile_engine_tb.dut --activity

# SYNTHESIS
SYNTH_COMMAND = $(SYNTH_RUN) tools/synth.tcl top=$(TOP) lanes=$(LANES) out=$(SYNTH_DIR) threads=$(THREADS) \
	cell_lib=$(SC_LIB_SLOW) sram_lib=$(SRAM_LIB) tech_lef=$(TECH_LEF) cell_lef=$(SC_LEF) sram_lef=$(SRAM_LEF) \
	sdc=$(SYNTH_SDC) clock_gate=$(CLOCK_GATE_CELL) \
	clock_gated=$(subst $(space),$(comma),$(strip $(CLOCK_GATED))) dont_use=$(subst $(space),$(comma),$(strip $(DONT_USE_CELLS))) \
	units=$(subst $(space),$(comma),$(strip $(UNITS))) rtl=$(subst $(space),$(comma),$(strip $(RTL_FILES)))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder and reads copies one level below.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_SCRIPTS := tools/eqcheck_job.py
EQUIV_REF_COMMAND = $(SYNTH_RUN) ref --top $(TOP) -G LANES=$(LANES) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) \
	$(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) --findings $(EQUIV_DIR)/in/findings.txt \
	-o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
EQUIV_JOB_COMMAND = python3 $(EQUIV_SCRIPTS) --folder $(EQUIV_DIR) --top $(TOP) --netlist $(EQUIV_NETLIST) \
	--stages $(SYNTH_DIR)/stages --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) --clock clk \
	$(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) $(foreach port,$(SCAN_HELD),--hold $(port)=0) \
	--budget $(EQUIV_BUDGET_S) $(if $(EQUIV_GOLDEN),--golden $(EQUIV_GOLDEN))
EQUIV_COMMAND = cd $(EQUIV_DIR) && $(EQUIV_RUN) --config job.yaml > check.log 2>&1; status=$$?; \
	tail -n 20 check.log; exit $$status

# LINT
LINT_COMMAND = $(SYNTH_RUN) lint --top $(TOP) -G LANES=$(LANES) --empty-blackboxes \
	--ours $(SC_DIR)/verilog/sky130_fd_sc_hd__blackbox.v --ours tb/$(SRAM_NAME).v $(RTL_FILES)

# TOOL CHECK
.PHONY: check-tools
check-tools:
	@for tool in gatesyn poppy eqcheck; do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
	@gatesyn --version | head -n 1
	@eqcheck --version | head -n 1
	@poppy --version | head -n 1

# LAYOUT
ifneq ($(wildcard tools/pnr.mk),)
include tools/pnr.mk
endif
