# Bench cases of each release against the release before, and every
# generated case set written again from the models
CASE_COMPARE     := python3 checks/case_compare.py
CASE_COMPARE_BAD := tests/cases/case_compare_bad
CASES_CHECK      := $(CHECKS)/cases
CASES_REGEN      := $(CASES_CHECK)/regen
CASE_REVISIONS   := 0 1 2 3

.PHONY: check-cases check-cases-bad cases-regen

# Generators run side by side into a fresh tree. Their logs go beside the
# tree, not into it, because every file in it is compared.
cases-regen:
	@rm -rf $(CASES_REGEN) && mkdir -p $(CASES_REGEN)/cases $(CASES_REGEN)/logs
	@runs=""; \
	for revision in $(CASE_REVISIONS); do \
	    python3 model/gen_cases.py --revision $$revision --root $(CASES_REGEN)/cases \
	        > $(CASES_REGEN)/logs/gen_cases_$$revision.txt 2>&1 & runs="$$runs $$!:gen_cases_$$revision"; \
	    python3 model/gen_locked_mbist_cases.py --revision $$revision --root $(CASES_REGEN)/cases \
	        > $(CASES_REGEN)/logs/gen_locked_mbist_cases_$$revision.txt 2>&1 & runs="$$runs $$!:gen_locked_mbist_cases_$$revision"; \
	done; \
	python3 model/gen_mbist_cases.py --out $(CASES_REGEN)/cases/mbist \
	    > $(CASES_REGEN)/logs/gen_mbist_cases.txt 2>&1 & runs="$$runs $$!:gen_mbist_cases"; \
	python3 model/gen_powerup_cases.py --root $(CASES_REGEN)/cases/powerup \
	    > $(CASES_REGEN)/logs/gen_powerup_cases.txt 2>&1 & runs="$$runs $$!:gen_powerup_cases"; \
	status=0; \
	for run in $$runs; do \
	    if wait $${run%%:*}; then echo "cases-regen: $${run#*:} done"; \
	    else echo "cases-regen: $${run#*:} FAILED"; tail -n 5 $(CASES_REGEN)/logs/$${run#*:}.txt; status=1; fi; \
	done; \
	exit $$status

# Release 1.4's cases may differ from release 1.3's in ID[7:4] and STATUS[3],
# release 2.0's from release 1.4's and release 2.1's from release 2.0's in
# ID[7:4] alone, and every committed set must be what its generator writes
check-cases: cases-regen
	@mkdir -p $(CASES_CHECK)
	@status=0; \
	$(CASE_COMPARE) --base tests/cases --revised tests/cases/revision1 \
	    | tee $(CASES_CHECK)/release14.txt || status=1; \
	$(CASE_COMPARE) --base-revision 1 --base tests/cases/revision1 --revision 2 --revised tests/cases/revision2 \
	    --same-cases | tee $(CASES_CHECK)/release20.txt || status=1; \
	$(CASE_COMPARE) --base-revision 2 --base tests/cases/revision2 --revision 3 --revised tests/cases/revision3 \
	    --same-cases | tee $(CASES_CHECK)/release21.txt || status=1; \
	$(CASE_COMPARE) --committed tests/cases --regenerated $(CASES_REGEN)/cases \
	    | tee $(CASES_CHECK)/regen.txt || status=1; \
	exit $$status

# Cut copies of the gaps case: release 1.4's copy passes against release
# 1.3's, and one with a record or a trigger changed must fail on that file
# and nowhere earlier. Release 2.0's copy passes against release 1.4's, and
# one whose STATUS read lost TRIGGERED must fail on that read. Last, a
# scratch copy of the committed tree with one byte changed must fail the
# regeneration on that file alone.
REGEN_BAD      := $(CASES_CHECK)/regen_bad
REGEN_BAD_FILE := revision1/gaps/records.hex
check-cases-bad: cases-regen
	@mkdir -p $(CASES_CHECK)
	$(CASE_COMPARE) --base $(CASE_COMPARE_BAD)/release13 --revised $(CASE_COMPARE_BAD)/revision1
	@for bad in record trigger; do \
	    if $(CASE_COMPARE) --base $(CASE_COMPARE_BAD)/release13 --revised $(CASE_COMPARE_BAD)/$$bad \
	        > $(CASES_CHECK)/bad_$$bad.txt 2>&1; then \
	        echo "case_compare passed the changed $$bad"; exit 1; fi; \
	    cat $(CASES_CHECK)/bad_$$bad.txt; \
	    grep -q "^FAIL gaps: $${bad}s.hex $$bad 1 " $(CASES_CHECK)/bad_$$bad.txt \
	        || { echo "case_compare failed the changed $$bad for another reason"; exit 1; }; \
	done

	$(CASE_COMPARE) --base-revision 1 --base $(CASE_COMPARE_BAD)/revision1 --revision 2 \
	    --revised $(CASE_COMPARE_BAD)/revision2 --same-cases
	@if $(CASE_COMPARE) --base-revision 1 --base $(CASE_COMPARE_BAD)/revision1 --revision 2 \
	    --revised $(CASE_COMPARE_BAD)/status --same-cases > $(CASES_CHECK)/bad_status.txt 2>&1; then \
	    echo "case_compare passed the changed STATUS read"; exit 1; fi; \
	cat $(CASES_CHECK)/bad_status.txt; \
	grep -q "^FAIL gaps: ops.hex operation 4: read of 0x0008 differs: 0x00000000 against 0x00000008" \
	    $(CASES_CHECK)/bad_status.txt \
	    || { echo "case_compare failed the changed STATUS read for another reason"; exit 1; }

	rm -rf $(REGEN_BAD) && mkdir -p $(REGEN_BAD)
	cp -r tests/cases $(REGEN_BAD)/cases
	$(CASE_COMPARE) --committed $(REGEN_BAD)/cases --regenerated $(CASES_REGEN)/cases > $(REGEN_BAD)/copy.txt \
	    || { grep -E '^(FAIL|REGEN)' $(REGEN_BAD)/copy.txt; echo "the unchanged copy fails already"; exit 1; }
	awk 'NR == 3 { $$0 = ($$0 ~ /^0/ ? "1" : "0") substr($$0, 2) } 1' tests/cases/$(REGEN_BAD_FILE) \
	    > $(REGEN_BAD)/cases/$(REGEN_BAD_FILE)
	test "$$(cmp -l tests/cases/$(REGEN_BAD_FILE) $(REGEN_BAD)/cases/$(REGEN_BAD_FILE) | wc -l)" -eq 1
	@if $(CASE_COMPARE) --committed $(REGEN_BAD)/cases --regenerated $(CASES_REGEN)/cases \
	    > $(CASES_CHECK)/bad_regen.txt 2>&1; then \
	    echo "case_compare passed the changed byte"; exit 1; fi; \
	grep -E '^(FAIL|REGEN)' $(CASES_CHECK)/bad_regen.txt; \
	grep -q "^FAIL $(REGEN_BAD_FILE): differs from the regenerated file at line 3$$" $(CASES_CHECK)/bad_regen.txt \
	    && test "$$(grep -c '^FAIL' $(CASES_CHECK)/bad_regen.txt)" -eq 1 \
	    || { echo "case_compare failed the changed byte for another reason"; exit 1; }
	@echo "check-cases-bad: each bad input fails on its changed file"
