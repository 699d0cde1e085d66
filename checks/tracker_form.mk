# The threshold tracker's operator forms: the present RTL proved equal, register for register and
# output for output, to release 2.3's first form, which signoff-13 signed off (commit 26731f5)
TRACKER_FORM      := $(CHECKS)/tracker_form
TRACKER_FORM_GOLD := 26731f5
TRACKER_FORM_BAD  := tests/cases/tracker_form_bad/floor_minimum_lost.sed

# Proof: gate file, log
define tracker_form_run
GOLD=$(TRACKER_FORM)/gold.sv GATE=$(1) GATE_LIB=rtl/trg_clock_gate.sv CELL_MODEL=checks/tracker_form_cells.v \
    BLACKLIST=checks/tracker_form_blacklist.txt yosys -q -l $(2) -c checks/tracker_form.tcl > /dev/null 2>&1
endef

.PHONY: check-tracker-form check-tracker-form-bad
$(TRACKER_FORM)/gold.sv:
	@mkdir -p $(@D)
	git show $(TRACKER_FORM_GOLD):rtl/trg_tracker.sv > $@

check-tracker-form: $(TRACKER_FORM)/gold.sv
	$(call tracker_form_run,rtl/trg_tracker.sv,$(TRACKER_FORM)/proof.log)
	grep -E '^ *Of those cells [0-9]+ are proven and 0 are unproven' $(TRACKER_FORM)/proof.log
	grep -x ' *Equivalence successfully proven!' $(TRACKER_FORM)/proof.log
	@echo "tracker form: registers and outputs equal to $(TRACKER_FORM_GOLD)'s"

# Bad input: the present tracker with the floor's minimum step lost must leave the floor average's
# register bits unproven
check-tracker-form-bad: $(TRACKER_FORM)/gold.sv
	sed -f $(TRACKER_FORM_BAD) rtl/trg_tracker.sv > $(TRACKER_FORM)/bad.sv
	! cmp -s rtl/trg_tracker.sv $(TRACKER_FORM)/bad.sv
	! $(call tracker_form_run,$(TRACKER_FORM)/bad.sv,$(TRACKER_FORM)/bad.log)
	grep -m 1 -E 'Unproven \$$equiv .*\\floor_q_gold \[[0-9]+\]' $(TRACKER_FORM)/bad.log
