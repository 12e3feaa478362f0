# 85 MHZ GRADE
# Revision A's netlist, pins, outline and SRAMs laid out and signed off at 11.765 ns, in build folders
# of its own. The rules of revision A run again in an inner make that sees the grade's layout folder,
# constraints, views and checks. The inner make builds no revision B.
GRADE_SDC_DIR     := constraints/grade_85mhz
GRADE_SDC         := $(wildcard $(GRADE_SDC_DIR)/*)
GRADE_PNR_DIR     ?= $(BUILD)/pnr_85mhz
GRADE_SYNTH_DIR   ?= $(SYNTH_DIR)
GRADE_HANDOFF_DIR ?= $(BUILD)/handoff_85mhz
GRADE_PERIOD_NS   := 11.765
# The grade takes revision A's hold margins; a configuration may set its own here (FLOW_HOLD_MARGIN,
# FLOW_ROUTED_HOLD_MARGIN).
GRADE_KNOBS       :=
GRADE_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_PNR_DIR) WITH_REVB=0 POWER_PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_KNOBS="$(GRADE_KNOBS)" FLOW_SDC=$(GRADE_SDC_DIR)/flow.sdc \
    SYNTH_DIR=$(GRADE_SYNTH_DIR) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
    HANDOFF_CONSTRAINTS="$(wildcard constraints/*.sdc constraints/*.tcl) $(GRADE_SDC)" HANDOFF_MODE_DIR=$(GRADE_SDC_DIR) \
    MODE_SDC_func=$(GRADE_SDC_DIR)/func.sdc MODE_SDC_shift=$(GRADE_SDC_DIR)/shift.sdc \
    MODE_SDC_capture=$(GRADE_SDC_DIR)/capture.sdc CHECKS_DIR=$(BUILD)/checks_85mhz \
    EQUIV_NETLIST=$(GRADE_PNR_DIR)/2_2_scan_stitch.v EQUIV_STAMP=$(BUILD)/equivalence_85mhz/.stamp \
    EQUIV_DIR=$(realpath $(BUILD))/equivalence_85mhz_work

.PHONY: grade grade-place grade-route grade-equivalence grade-checks grade-picture grade-classes grade-clock-roots grade-fmax grade-gate-enables grade-power

grade:
	$(GRADE_MAKE) handoff

grade-place:
	$(GRADE_MAKE) place

grade-route:
	$(GRADE_MAKE) route

# The grade's netlist after scan stitching is proved equal to the RTL, as revision A's is.
grade-equivalence: grade
	$(GRADE_MAKE) equivalence

GRADE_SCRIPTS := check-floorplan check-spares check-clock check-sram-slew check-sram-antenna scan-sim reset-xcheck

grade-checks: grade
	@status=0; \
	for step in $(GRADE_SCRIPTS); do \
	    echo "== $$step, 85 MHz grade"; \
	    $(GRADE_MAKE) $$step || { status=1; echo "== $$step, 85 MHz grade, failed"; }; \
	done; \
	exit $$status

grade-picture: grade
	$(GRADE_MAKE) routed-picture ROUTED_PICTURE=doc/layout_routed_85mhz.png

grade-classes:
	$(GRADE_MAKE) timing-classes

grade-clock-roots:
	$(GRADE_MAKE) clock-roots

grade-fmax:
	$(GRADE_MAKE) fmax

grade-gate-enables:
	$(GRADE_MAKE) gate-enables

grade-power:
	$(GRADE_MAKE) power-report
