# ERROR FLAG CHANGE, REVISIONS A1 AND B1
# The patches in eco/ apply to copies of the released RTL, model, bench and
# cases; the released files stay as they are, so that make rebuilds release
# 1.4's databases unchanged.
FLAG_DIR      := $(BUILD)/eco_flag
FLAG_SOURCE   := $(FLAG_DIR)/source
FLAG_PATCHES  := eco/flag_clear_model.patch eco/flag_clear_gen.patch eco/flag_clear_cases.patch \
    eco/flag_clear_tb.patch eco/flag_clear_rtl.patch
FLAG_RTL       = $(addprefix $(FLAG_SOURCE)/,$(RTL_FILES))

.PHONY: flag-source flag-synth flag-equivalence

$(FLAG_SOURCE)/.stamp: $(FLAG_PATCHES) $(RTL_FILES) design.json FORCE
	@$(call stale,$@ $(FLAG_PATCHES) $(RTL_FILES) design.json model/*.py tb/* $(BENCH_DATA)); \
	rm -rf $(FLAG_SOURCE) && mkdir -p $(FLAG_SOURCE) && \
	cp -r rtl model tb tests design.json $(FLAG_SOURCE)/ && \
	for patch in $(FLAG_PATCHES); do \
	    patch -d $(FLAG_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done && \
	$(STAMP) write $@ $(FLAG_PATCHES) $(RTL_FILES) design.json model/*.py tb/* $(BENCH_DATA)

flag-source: $(FLAG_SOURCE)/.stamp

# The patched RTL synthesized as the released RTL is: the netlist that sign-off compares revisions A1 and B1 with
flag-synth: $(FLAG_SOURCE)/.stamp
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FLAG_DIR)/synth RTL_FILES="$(FLAG_RTL)"

flag-equivalence: flag-synth
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(FLAG_DIR)/synth RTL_FILES="$(FLAG_RTL)" \
	    EQUIV_NETLIST=$(FLAG_DIR)/synth/$(TOP).v EQUIV_STAMP=$(FLAG_DIR)/equivalence/.stamp \
	    EQUIV_DIR=$(realpath $(BUILD))/eco_flag_equivalence_work
