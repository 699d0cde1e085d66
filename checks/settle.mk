# Settle bench: with tracking on, a burst ends once the input is back at its level before the burst
SETTLE        := $(CHECKS)/settle
SETTLE_BENCH  := tb/settle/albertite_trg_settle_tb.sv
SETTLE_CASES  := offset_1 offset_2_floor40 offset_minus3 noise timeout floor_from_below
SETTLE_SRAM   := tb/mbist/$(SRAM).v
SETTLE_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/albertite_trg.json'))['files']))")

# Files of a run: the folder that holds rtl/, empty for the work tree
settle_files = $(addprefix $(1),$(SETTLE_RTL)) $(wildcard tb/models/*.v) $(SETTLE_SRAM) $(SETTLE_BENCH)

# One run: files, case, log. The simulator's own notes go to the log's .err file.
define settle_run
$(call check_sim_run,albertite_trg_settle_tb,$(1),+case=$(2)) > $(3) 2> $(3).err
endef

.PHONY: check-settle check-settle-bad settle-bad-patch

# A run passes when it exits 0 and prints PASS and its case; the first FAIL line of each failing
# run is shown
check-settle:
	@mkdir -p $(SETTLE)
	@runs=0; passed=0; for case in $(SETTLE_CASES); do \
	    log=$(SETTLE)/$$case.txt; runs=$$((runs + 1)); \
	    if ( $(call settle_run,$(call settle_files,),$$case,$$log) ) \
	        && grep -q -x "PASS $$case" $$log; then \
	        passed=$$((passed + 1)); echo "settle $$case: pass"; \
	    else \
	        echo "settle $$case: $$(cat $$log $$log.err | grep -m 1 -E '^FAIL|ERROR' || tail -n 1 $$log.err | grep . \
	            || echo "no verdict in $$log")"; \
	    fi; \
	done; \
	echo "settle, RTL: $$passed of $$runs runs pass"; test $$passed -eq $$runs

# Bad input: release 2.2's threshold tracker, record writer and channel spine, in which the peak
# average follows y down a burst's decaying tail and the thresholds may come down to y, so a burst
# on an input that settles above 0 never ends. Those three are the only RTL files that differ from
# release 2.2's. make settle-bad-patch writes the patch from HEAD to the release's commit,
# SETTLE_RELEASE22, so it takes the RTL back to release 2.2's whatever commits come after it.
# check-settle-bad applies it to the work tree's RTL and then checks that every RTL file is
# release 2.2's, so a change to any other RTL file stops it until the patch covers that file too.
# Each case must fail on REC_PTR after the tail: no record in the single-tone cases, and in the
# timeout case 9 records, the four tones' and five of the noise's, before the channel stays in
# the next burst.
SETTLE_BAD    := $(SETTLE)/bad
SETTLE_PATCH  := tests/cases/settle_bad/release22.patch
# Release 2.2: the commit that records its layouts, sign-off and release
SETTLE_RELEASE22 := 97814e5
# The RTL files that differ from release 2.2's
SETTLE_PATCHED := rtl/trg_tracker.sv rtl/trg_record_writer.sv rtl/trg_spine_channel.sv
settle-bad-patch:
	@mkdir -p $(dir $(SETTLE_PATCH))
	{ echo "Release 2.2's threshold tracker, record writer and channel spine against HEAD's: the bad input of make check-settle-bad, written by make settle-bad-patch"; \
	  git diff HEAD $(SETTLE_RELEASE22) -- $(SETTLE_PATCHED); } > $(SETTLE_PATCH)

# Bad run: case, pattern of the failure that it must show
define settle_bad_run
! ( $(call settle_run,$(call settle_files,$(SETTLE_BAD)/release22/),$(1),$(SETTLE_BAD)/$(1).txt) )
grep -m 1 -E '$(2)' $(SETTLE_BAD)/$(1).txt
endef

# Bad input: the present RTL with the floor's minimum step taken out of the threshold tracker's floor
# addition, so the floor average loses its step of at least 1/256 while 256*y > F and stops up to
# 2^k - 1 (in 1/256) below a steady y,
# which from a shift k of 9 on can leave the bound at y itself (*Albertite-TRG specification*, section
# Threshold tracker). In floor_from_below (k = 9) the floor stops at 257 under the offset's 768, the
# bound is 3, the offset's own level, and the tone's burst never ends: the case must fail on REC_PTR
# after the tail, with no record. offset_1, offset_2_floor40, offset_minus3 and noise pass there: at
# their shift of 4 the floor stops less than 1 below y, where ceil(F / 256) and so the bound are the
# same. timeout fails there as well, with 28 records for 26, but not on a burst that never ends.
SETTLE_MUTANT  := $(SETTLE)/mutant97
SETTLE_TRACKER := $(filter %/trg_tracker.sv,$(SETTLE_RTL))

check-settle-bad:
	rm -rf $(SETTLE_BAD) $(SETTLE_MUTANT) && mkdir -p $(SETTLE_BAD)/release22 $(SETTLE_MUTANT)
	cp --parents $(SETTLE_RTL) $(SETTLE_BAD)/release22/
	patch -s -d $(SETTLE_BAD)/release22 -p1 < $(SETTLE_PATCH)
	@if cmp -s rtl/trg_tracker.sv $(SETTLE_BAD)/release22/rtl/trg_tracker.sv; then \
	    echo "check-settle-bad: the patch left the threshold tracker as it is"; exit 1; fi
	@for f in $(SETTLE_RTL); do \
	    git show $(SETTLE_RELEASE22):$$f | cmp -s - $(SETTLE_BAD)/release22/$$f \
	        || { echo "check-settle-bad: $$f of the patched RTL is not release 2.2's"; exit 1; }; \
	done
	$(call settle_bad_run,offset_1,^FAIL offset_1: channel 0 REC_PTR after the tail: OKAY 0x0+$(comma) expected OKAY 0x0+1 \([0-9]+ mismatches\)$$)
	$(call settle_bad_run,offset_2_floor40,^FAIL offset_2_floor40: channel 0 REC_PTR after the tail: OKAY 0x0+$(comma) expected OKAY 0x0+1 \([0-9]+ mismatches\)$$)
	$(call settle_bad_run,noise,^FAIL noise: channel 0 REC_PTR after the tail: OKAY 0x0+$(comma) expected OKAY 0x0+1 \([0-9]+ mismatches\)$$)
	$(call settle_bad_run,offset_minus3,^FAIL offset_minus3: channel 0 REC_PTR after the tail: OKAY 0x0+$(comma) expected OKAY 0x0+1 \([0-9]+ mismatches\)$$)
	$(call settle_bad_run,timeout,^FAIL timeout: channel 0 REC_PTR after the tail: OKAY 0x0+9$(comma) expected OKAY 0x0+1a \([0-9]+ mismatches\)$$)
	cp --parents $(SETTLE_RTL) $(SETTLE_MUTANT)/
	sed -i "s/floor_step\[0\] | floor_rise_one/floor_step[0]/" $(SETTLE_MUTANT)/$(SETTLE_TRACKER)
	@if cmp -s $(SETTLE_TRACKER) $(SETTLE_MUTANT)/$(SETTLE_TRACKER); then \
	    echo "check-settle-bad: the threshold tracker's change found nothing to change"; exit 1; fi
	! ( $(call settle_run,$(call settle_files,$(SETTLE_MUTANT)/),floor_from_below,$(SETTLE_MUTANT)/floor_from_below.txt) )
	grep -m 1 -E '^FAIL floor_from_below: channel 0 REC_PTR after the tail: OKAY 0x0+$(comma) expected OKAY 0x0+1 \([0-9]+ mismatches\)$$' \
	    $(SETTLE_MUTANT)/floor_from_below.txt
