# Directed bench: a burst's end on a quiet input with tracking on, at y = 0 on a low threshold of 0
# with tracking off and at y = 0 on a low threshold above 0, and a record read across a core reset
DIRECTED        := $(CHECKS)/directed
DIRECTED_BENCH  := tb/directed/albertite_trg_directed_tb.sv
DIRECTED_SRAM   := tb/mbist/$(SRAM).v
DIRECTED_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/albertite_trg.json'))['files']))")
DIRECTED_CASES  := burst_end zero_low end_at_zero record_read_reset

# Files of a run: the folder that holds rtl/, empty for the work tree
directed_files = $(addprefix $(1),$(DIRECTED_RTL)) $(wildcard tb/models/*.v) $(DIRECTED_SRAM) $(DIRECTED_BENCH)

# One run: files, case, log. The simulator's own notes go to the log's .err file.
define directed_run
$(call check_sim_run,albertite_trg_directed_tb,$(1),+case=$(2)) > $(3) 2> $(3).err
endef

.PHONY: check-directed check-directed-bad

# A run passes when it exits 0 and prints PASS and its case; the first FAIL line of each failing
# run is shown
check-directed:
	@mkdir -p $(DIRECTED)
	@runs=0; passed=0; for case in $(DIRECTED_CASES); do \
	    log=$(DIRECTED)/$$case.txt; runs=$$((runs + 1)); \
	    if ( $(call directed_run,$(call directed_files,),$$case,$$log) ) \
	        && grep -q -x "PASS $$case" $$log; then \
	        passed=$$((passed + 1)); echo "directed $$case: pass"; \
	    else \
	        echo "directed $$case: $$(cat $$log $$log.err | grep -m 1 -E '^FAIL|ERROR' || tail -n 1 $$log.err | grep . \
	            || echo "no verdict in $$log")"; \
	    fi; \
	done; \
	echo "directed, RTL: $$passed of $$runs runs pass"; test $$passed -eq $$runs

# Bad input: the present RTL with release 2.1's hysteresis and AXI slave, which keep a burst open
# at a low threshold of 0 and serve a record read whose done comes after a core reset. No other RTL
# file changed in release 2.2, and neither has changed since, so the patch, which make
# directed-bad-patch writes from the mends' commit, takes these two back to release 2.1's.
# zero_low and record_read_reset must each fail there on its own fault. With tracking on, both
# thresholds are at least one above the floor average, so y = 0 ends burst_end's burst on release
# 2.1's hysteresis as well: a low threshold of 0 is reached only with tracking off, as in zero_low,
# and burst_end runs on the present RTL alone. end_at_zero passes there too, since its burst ends at
# y = 0 on a low threshold of 3.
DIRECTED_BAD       := $(DIRECTED)/bad
DIRECTED_PATCH     := tests/cases/directed_bad/release21.patch
DIRECTED_MENDS     := 311e693
.PHONY: directed-bad-patch
directed-bad-patch:
	{ echo "Release 2.1's hysteresis and AXI slave against release 2.2's: the bad input of make check-directed-bad, written by make directed-bad-patch"; \
	  git diff $(DIRECTED_MENDS) $(DIRECTED_MENDS)~1 -- rtl/trg_hysteresis.sv rtl/trg_axi_slave.sv; } > $(DIRECTED_PATCH)

# Bad run: case, pattern of the failure that it must show
define directed_bad_run
! ( $(call directed_run,$(call directed_files,$(DIRECTED_BAD)/release21/),$(1),$(DIRECTED_BAD)/$(1).txt) )
grep -m 1 -E '$(2)' $(DIRECTED_BAD)/$(1).txt
endef

# Bad input: the present RTL with b = 1 at every burst end at y = 0, where the hysteresis takes
# b = -dl once the low threshold is above 0. end_at_zero must fail on the end crossing's index
# and fraction alone.
DIRECTED_MUTANT     := $(DIRECTED_BAD)/end_at_zero
DIRECTED_HYSTERESIS := $(filter %/trg_hysteresis.sv,$(DIRECTED_RTL))

check-directed-bad:
	rm -rf $(DIRECTED_BAD) && mkdir -p $(DIRECTED_BAD)/release21 $(DIRECTED_MUTANT)
	cp --parents $(DIRECTED_RTL) $(DIRECTED_BAD)/release21/
	patch -s -d $(DIRECTED_BAD)/release21 -p1 < $(DIRECTED_PATCH)
	$(call directed_bad_run,zero_low,^FAIL zero_low: channel 0 REC_PTR after the tail: OKAY 0x0+$(comma) expected OKAY 0x0+1 \([0-9]+ mismatches\)$$)
	$(call directed_bad_run,record_read_reset,^FAIL record_read_reset: record read across the core reset: OKAY 0x[0-9a-f]+ at R\+5$(comma) expected SLVERR 0x0+ at R\+5)
	cp --parents $(DIRECTED_RTL) $(DIRECTED_MUTANT)/
	sed -i "s/assign at_zero = (level == 12'd0) \&\& (over_low == 13'sd0);/assign at_zero = (level == 12'd0) \&\& 1'b1;/" \
	    $(DIRECTED_MUTANT)/$(DIRECTED_HYSTERESIS)
	@if cmp -s $(DIRECTED_HYSTERESIS) $(DIRECTED_MUTANT)/$(DIRECTED_HYSTERESIS); then \
	    echo "check-directed-bad: the hysteresis change found nothing to change"; exit 1; fi
	! ( $(call directed_run,$(call directed_files,$(DIRECTED_MUTANT)/),end_at_zero,$(DIRECTED_BAD)/end_at_zero.txt) )
	grep -m 1 -E '^FAIL end_at_zero: trigger index 1181 mask 0001, expected index 1180 mask 0001 \(2 mismatches\)$$' \
	    $(DIRECTED_BAD)/end_at_zero.txt
	grep -m 1 -E '^mismatch: fraction 0, [0-9]+ cycles after the strobe, expected 32 within 8' $(DIRECTED_BAD)/end_at_zero.txt
