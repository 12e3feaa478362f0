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
XCHECK_SELF_TEST ?= rtl/tile_engine.sv:flag_error
XCHECK_FAULT    ?=

reset-xcheck:
	@python3 scripts/reset_xcheck.py --design design.json $(CHECK_MODELS) --simulator "$(CHECK_SIM_RUN)" \
		--reset-edges $(RESET_EDGES) --ready-edges $(READY_EDGES) --after 50 --out $(CHECKS_DIR)/reset-xcheck \
		$(if $(XCHECK_FAULT),--fault $(XCHECK_FAULT),--netlist "$(XCHECK_NETLIST)" --self-test $(XCHECK_SELF_TEST))
