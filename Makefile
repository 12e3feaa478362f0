TOP := tile_engine
LANES ?= 4
THREADS ?= 4
BUILD := build
$(shell mkdir -p $(BUILD))
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

empty :=
space := $(empty) $(empty)
comma := ,

.DEFAULT_GOAL := all
.PHONY: all lint bench bench-more lanes-bench kit synth lanes equivalence ci ci-signoff ci-equivalence ci-early signoff FORCE
FORCE:

# DESIGN
design_field = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(*eval(sys.argv[1], {"d": d}))' '$(1)')
RTL_FILES := $(call design_field,d["files"])
BENCH_TOP := $(call design_field,[d["bench"]["top"]])
BENCH_FILES := $(call design_field,d["bench"]["files"])
BENCH_PERIOD_NS := $(call design_field,[d["clocks"][0]["period_ns"]])
UNITS := ingress_parser decoder_lane tile_writer tile_buffer rotator band_placer
SCAN_OUTPUTS := scan_out
# Scan and the reset bypass are held off for equivalence, as in functional mode. With test_mode free the
# bypass multiplexer in front of the asynchronous clears may pulse in the netlist where the RTL's cannot,
# which the checker leaves undecided; shift and capture are covered by the scan and reset checks.
SCAN_HELD := scan_en test_mode

# KIT
SC_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SC_LIB_SLOW := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SC_LIB_TYP := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SC_LIB_FAST := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SC_MODELS := $(SC_DIR)/verilog/primitives.v $(SC_DIR)/verilog/sky130_fd_sc_hd.v
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# and2_0 keeps its NPC shape 0.08 um from the cell edge, so any neighbour with NPC near its own edge
# breaks npc.2 (67 markers on the first routed layout, every one beside an and2_0).
DONT_USE_CELLS := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__and2_0

# The five largest groups of storage, each loading in under 5% of the workload's cycles, are clock
# gated by synthesis with the kit's scan clock gate (runs/power_recovery.rst). A gate costs its
# registers about 0.7 ns of clock latency at ss, so the rest keep their hold multiplexers.
CLOCK_GATE_CELL := sky130_fd_sc_hd__sdlclkp_4
CLOCK_GATED := gen_lane*.u_lane/u_chunk_fifo.entry* gen_lane*.u_lane/u_code_unpacker.word_data* \
	u_token_queue.entry* u_tile_writer/queue* u_tile_writer/packing*

# CONSTRAINTS
SDC_COMMON := constraints/clock.tcl constraints/ports.tcl constraints/sram.tcl
SYNTH_SDC := constraints/flow.sdc
FLOW_SDC := constraints/flow.sdc
MODE_SDC_func := constraints/func.sdc
MODE_SDC_capture := constraints/capture.sdc
MODE_SDC_shift := constraints/shift.sdc

# RUN-TIME VIEWS AND NETLIST
KIT_DIR := $(BUILD)/kit
SRAM_LEF := $(KIT_DIR)/$(SRAM_NAME).lef
SRAM_LIB := $(KIT_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
# The layout repairs every SRAM data input to this slew at ss, where the view's own tables end at 0.04 ns.
SRAM_INPUT_SLEW := 0.20
SRAM_LIB_LAYOUT := $(KIT_DIR)/$(SRAM_NAME)_TT_1p8V_25C_layout.lib
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

STAMP := python3 scripts/stamp.py
# Leaves the recipe when the stamp matches, goes on when it is stale, and fails on a missing input.
stale = status=0; $(STAMP) check $(1) || status=$$?; [ $$status -eq 1 ] || exit $$status

include tools/tools.mk
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include flow/checks.mk
include flow/eco.mk
include flow/grade.mk
include flow/eco_flag.mk
endif
LAYOUT_FINAL ?= place

KIT_INPUTS := scripts/macro_views.py $(SRAM_KIT)/lef/$(SRAM_NAME).lef $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

kit: $(KIT_DIR)/.stamp
$(SRAM_LEF) $(SRAM_LIB) $(SRAM_LIB_LAYOUT): $(KIT_DIR)/.stamp
$(KIT_DIR)/.stamp: FORCE
	@$(call stale,$@ $(KIT_INPUTS) --key slew=$(SRAM_INPUT_SLEW) --out $(SRAM_LEF) --out $(SRAM_LIB) --out $(SRAM_LIB_LAYOUT)); \
	python3 scripts/macro_views.py --macro $(SRAM_NAME) --inputs 59 --out $(KIT_DIR) \
	    --layout-limit $(SRAM_INPUT_SLEW) --layout-out $(SRAM_LIB_LAYOUT) && \
	$(STAMP) write $@ $(KIT_INPUTS) --key slew=$(SRAM_INPUT_SLEW)

# LINT
LINT_DIR := $(BUILD)/lint
LINT_INPUTS := $(RTL_FILES) design.json tb/runs.txt scripts/design_check.py

lint: $(LINT_DIR)/.stamp
$(LINT_DIR)/.stamp: FORCE
	@$(call stale,$@ $(LINT_INPUTS)); \
	mkdir -p $(LINT_DIR) && \
	python3 scripts/design_check.py design.json tb/runs.txt && \
	printf '`verilator_config\nlint_off -file "$(SC_DIR)/*"\nlint_off -file "tb/*"\n' > $(LINT_DIR)/models.vlt && \
	printf '// rst_async_n clears the flops asynchronously and is also the D input of the flop that\n// gives the synchronous reset (reset_sync): intended, so the warning is waived for that net only\nlint_off -rule SYNCASYNCNET -file "rtl/tile_engine.sv" -match "*rst_async_n*"\n' >> $(LINT_DIR)/models.vlt && \
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module $(TOP) \
		-DFUNCTIONAL -DUNIT_DELAY= $(LINT_DIR)/models.vlt $(SC_MODELS) tb/$(SRAM_NAME).v $(RTL_FILES) \
		> $(LINT_DIR)/verilator.log 2>&1 && \
	$(LINT_COMMAND) > $(LINT_DIR)/synthesis.log 2>&1 && \
	$(STAMP) write $@ $(LINT_INPUTS) || { tail -n 30 $(LINT_DIR)/*.log; exit 1; }

# TESTBENCH
BENCH_DIR := $(BUILD)/bench
BENCH_DATA := $(shell find tests/cases -type f 2>/dev/null | sort)
BENCH_INPUTS := $(RTL_FILES) $(BENCH_FILES) tb/runs.txt $(BENCH_DATA) scripts/run_bench.py

bench: $(BENCH_DIR)/.stamp
$(BENCH_DIR)/.stamp: FORCE
	@$(call stale,$@ $(BENCH_INPUTS)); \
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR) && \
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL -DUNIT_DELAY= --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
		$(SC_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
		{ tail -n 30 $(BENCH_DIR)/build.log; exit 1; }; \
	python3 scripts/run_bench.py --binary $(BENCH_DIR)/obj/bench --runs tb/runs.txt \
		--period-ns $(BENCH_PERIOD_NS) --logs $(BENCH_DIR)/logs && \
	$(STAMP) write $@ $(BENCH_INPUTS)

# Runs beside sign-off's list, on the bench that make bench builds: tb/runs.txt is locked with the
# limits and takes at most 12 runs, so cases added after it run from tb/runs_more.txt.
BENCH_MORE_DIR := $(BUILD)/bench_more
BENCH_MORE_INPUTS := $(BENCH_INPUTS) tb/runs_more.txt

bench-more: $(BENCH_MORE_DIR)/.stamp
$(BENCH_MORE_DIR)/.stamp: $(BENCH_DIR)/.stamp FORCE
	@$(call stale,$@ $(BENCH_MORE_INPUTS)); \
	rm -rf $(BENCH_MORE_DIR) && mkdir -p $(BENCH_MORE_DIR) && \
	python3 scripts/run_bench.py --binary $(BENCH_DIR)/obj/bench --runs tb/runs_more.txt \
		--period-ns $(BENCH_PERIOD_NS) --logs $(BENCH_MORE_DIR)/logs && \
	$(STAMP) write $@ $(BENCH_MORE_INPUTS)

# The bench at LANES 3 and 5: a copy with the lane count, the instance's parameter and the
# throughput floor put in, run from a folder of its own that holds the cases made for that count,
# since the bench reads tests/cases under the folder it runs in. The two lane counts build at
# once, with half the threads each. Floors are whole Mpixel/s at the bench's 12.5 ns figure; the
# three-lane one is three quarters of the four-lane target, as no three-lane workload runs.
LANES3_MPIXEL_FLOOR := 225
LANES5_MPIXEL_FLOOR := 260
LANES_BENCH_DIR := $(BUILD)/lanes_bench
LANES_BENCH_SOURCE := tb/tile_engine_tb.sv
LANES_BENCH_THREADS := $(shell echo $$((($(THREADS) + 1) / 2)))
LANES_BENCH_INPUTS := $(RTL_FILES) $(BENCH_FILES) model/gen_cases.py model/tile_model.py scripts/run_bench.py
LANES_AHEAD_RUNS := '+test=lane_ahead +case=lane_ahead +ready=random +seed=2' '+test=lane_ahead +case=lane_ahead +ready=always'
LANES3_CASES := lane_ahead
LANES3_RUNS := $(LANES_AHEAD_RUNS)
LANES5_CASES := lane_ahead workload_five
LANES5_RUNS := $(LANES_AHEAD_RUNS) '+test=workload +case=workload_five'

lanes-bench:
	@$(MAKE) --no-print-directory -j 2 -O $(LANES_BENCH_DIR)/lanes3/.stamp $(LANES_BENCH_DIR)/lanes5/.stamp

# A copy in which a pattern matched nothing stops here, before it builds a four-lane bench.
$(LANES_BENCH_DIR)/lanes%/.stamp: FORCE
	@$(call stale,$@ $(LANES_BENCH_INPUTS) --key floor=$(LANES$*_MPIXEL_FLOOR) --key "runs=$(LANES$*_RUNS)"); \
	dir=$(LANES_BENCH_DIR)/lanes$*; \
	rm -rf $$dir && mkdir -p $$dir && \
	sed -e 's/^\( *localparam int  *LANES  *= *\)4;/\1$*;/' \
	    -e 's/^\( *\)tile_engine dut (/\1tile_engine #(.LANES($*)) dut (/' \
	    -e 's/^\( *localparam real  *TARGET_MPIXEL *= *\)[0-9.]*;/\1$(LANES$*_MPIXEL_FLOOR).0;/' \
	    $(LANES_BENCH_SOURCE) > $$dir/tile_engine_tb.sv && \
	[ "$$(diff $(LANES_BENCH_SOURCE) $$dir/tile_engine_tb.sv | grep -c '^>')" -eq 3 ] && \
	grep -Eq '^ *localparam int +LANES += $*;' $$dir/tile_engine_tb.sv && \
	grep -Fq 'tile_engine #(.LANES($*)) dut (' $$dir/tile_engine_tb.sv && \
	grep -Eq '^ *localparam real +TARGET_MPIXEL += $(LANES$*_MPIXEL_FLOOR)\.0;' $$dir/tile_engine_tb.sv || \
	    { echo "$$dir/tile_engine_tb.sv: lane count, parameter or floor not put in"; exit 1; }; \
	python3 model/gen_cases.py --lanes $* --out $$dir/tests/cases $(LANES$*_CASES) > $$dir/cases.log 2>&1 || \
		{ tail -n 30 $$dir/cases.log; exit 1; }; \
	verilator --binary --timing --timescale 1ns/1ps -j $(LANES_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL -DUNIT_DELAY= --top-module $(BENCH_TOP) --Mdir $$dir/obj -o bench \
		$(SC_MODELS) $(RTL_FILES) $$dir/tile_engine_tb.sv $(filter-out $(LANES_BENCH_SOURCE),$(BENCH_FILES)) \
		> $$dir/build.log 2>&1 || { tail -n 30 $$dir/build.log; exit 1; }; \
	printf '%s\n' $(LANES$*_RUNS) > $$dir/runs.txt && \
	echo "LANES = $*" && \
	( cd $$dir && python3 $(CURDIR)/scripts/run_bench.py --binary obj/bench --runs runs.txt \
		--period-ns $(BENCH_PERIOD_NS) --logs logs ) && \
	$(STAMP) write $@ $(LANES_BENCH_INPUTS) --key floor=$(LANES$*_MPIXEL_FLOOR) --key "runs=$(LANES$*_RUNS)"

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) $(SDC_COMMON) tools/synth.tcl tools/tools.mk $(SRAM_LEF) $(SRAM_LIB) $(TECH_LEF) $(SC_LEF)
SYNTH_KEYS = --key LANES=$(LANES) --key "$(DONT_USE_CELLS)" --key CLOCK_GATE=$(CLOCK_GATE_CELL) --key "$(CLOCK_GATED)"

synth: $(SYNTH_DIR)/.stamp
$(SYNTH_NETLIST): $(SYNTH_DIR)/.stamp
$(SYNTH_DIR)/.stamp: $(KIT_DIR)/.stamp FORCE
	@$(call stale,$@ $(SYNTH_KEYS) $(SYNTH_INPUTS) --out $(SYNTH_NETLIST)); \
	rm -rf $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR) && \
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	python3 scripts/unit_cells.py $(SYNTH_NETLIST) --top $(TOP) --lib $(SC_LIB_SLOW) --lib $(SRAM_LIB) \
		--macro $(SRAM_NAME) > $(SYNTH_DIR)/cells_by_unit.rpt && \
	cat $(SYNTH_DIR)/cells_by_unit.rpt && \
	$(STAMP) write $@ $(SYNTH_KEYS) $(SYNTH_INPUTS)

# Trial synthesis of each lane count, for the size study.
lanes:
	for lanes in 3 4 5; do $(MAKE) --no-print-directory synth LANES=$$lanes SYNTH_DIR=$(BUILD)/synth/lanes$$lanes || exit 1; done

# EQUIVALENCE
# The last netlist of the flow through global placement, else the synthesized one.
EQUIV_NETLIST ?= $(if $(PLACED_NETLIST),$(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_BUDGET_S ?= 1800
EQUIV_INPUTS = $(EQUIV_NETLIST) $(EQUIV_GOLDEN) $(SYNTH_NETLIST) $(RTL_FILES) $(SRAM_LIB) $(EQUIV_SCRIPTS) tools/tools.mk

EQUIV_STAMP ?= $(BUILD)/equivalence/.stamp

equivalence: $(EQUIV_STAMP)
$(EQUIV_STAMP): $(SYNTH_DIR)/.stamp FORCE
	@$(call stale,$@ --key LANES=$(LANES) $(EQUIV_INPUTS)); \
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
	$(EQUIV_REF_COMMAND) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/reference.log; exit 1; }; \
	$(EQUIV_JOB_COMMAND) && { $(EQUIV_COMMAND); } && \
	$(STAMP) write $@ --key LANES=$(LANES) $(EQUIV_INPUTS)

# CONTINUOUS INTEGRATION
CI_DIR := $(BUILD)/signoff
CI_CHECKS := lock,design,bench,mutants,coverage
CI_STEPS := ci-signoff bench-more lanes-bench place-global ci-equivalence ci-early check-floorplan scan-sim reset-xcheck ci-grade-lock ci-grade-early \
    ci-flag ci-flag-lock

ci-signoff:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out $(CI_DIR)/ci

ci-equivalence: place-global
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(PLACED_NETLIST)

ci-early: place-global
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# The 85 MHz grade: its locked limits, and its flow through global placement checked early.
ci-grade-lock:
	signoff run signoff/$(TOP)_85mhz.toml --only lock --out $(CI_DIR)/ci_85mhz_lock

ci-grade-early:
	$(GRADE_MAKE) place-global
	signoff run signoff/$(TOP)_85mhz.toml --early $(GRADE_PNR_DIR)/2_2_scan_stitch.def --out $(CI_DIR)/ci_85mhz_early

# Revisions A1 and B1: the patched bench, its coverage and mutants on the patched RTL, and both locked limits.
ci-flag: flag-source
	signoff run signoff/$(TOP)_reva1.toml --only $(CI_CHECKS) --out $(CI_DIR)/ci_reva1

ci-flag-lock: flag-source
	signoff run signoff/$(TOP)_revb1.toml --only lock --out $(CI_DIR)/ci_revb1_lock

# Every step runs, so that one landing shows all that fails.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
all: lint bench bench-more lanes-bench synth $(LAYOUT_FINAL) equivalence revb revb-equivalence grade grade-equivalence flag-bench flag

# Both revisions, the 85 MHz grade and revisions A1 and B1 are signed off, each followed by the project's own checks,
# and every step runs even when another fails.
SIGNOFF_SCRIPTS := check-floorplan check-spares check-clock check-sram-slew check-sram-antenna scan-sim reset-xcheck
SIGNOFF_OPTIONS ?=

signoff: all
	@status=0; \
	signoff run signoff/$(TOP).toml --out $(CI_DIR)/$(TOP) $(SIGNOFF_OPTIONS) || status=1; \
	for step in $(SIGNOFF_SCRIPTS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "== $$step failed"; }; \
	done; \
	signoff run signoff/$(TOP)_revb.toml --out $(CI_DIR)/$(TOP)_revb $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	signoff run signoff/$(TOP)_85mhz.toml --out $(CI_DIR)/$(TOP)_85mhz $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	signoff run signoff/$(TOP)_reva1.toml --out $(CI_DIR)/$(TOP)_reva1 $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory reva1-checks || status=1; \
	signoff run signoff/$(TOP)_revb1.toml --out $(CI_DIR)/$(TOP)_revb1 $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory revb1-checks || status=1; \
	exit $$status
