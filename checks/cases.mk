# Release 1.4's bench cases against release 1.3's: the same stimulus and
# expectations but for the reads of ID[7:4] and STATUS[3]
CASE_COMPARE     := python3 checks/case_compare.py
CASE_COMPARE_BAD := tests/cases/case_compare_bad
CASES_CHECK      := $(CHECKS)/cases

.PHONY: check-cases check-cases-bad
check-cases:
	$(CASE_COMPARE) --base tests/cases --revised tests/cases/revision1

# Cut copies of the gaps case: release 1.4's copy passes, and one with a
# record or a trigger changed must fail on that file and nowhere earlier
check-cases-bad:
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
	@echo "check-cases-bad: both bad inputs fail on the changed file"
