# Layers below Metal1 of release 1.4's GDS against release 1.3's

# A metal-only change keeps every layer below Metal1, fill included, so the
# flattened XOR of each must be empty. BASE_REFERENCE and BASE_DESIGN can
# point at other files.
BASE_LAYERS    := $(CHECKS)/base_layers
BASE_RELEASE   := $(BUILD)/albertite_trg
BASE_REFERENCE ?= $(BASE_RELEASE)/final.gds
BASE_DESIGN    ?= $(BUILD)/albertite_trg_eco/final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-base-layers check-base-layers-bad
check-base-layers:
	@mkdir -p $(BASE_LAYERS)
	$(CHECK_PIN) $(KLAYOUT_PYTHON) checks/base_layers.py --threads $(CHECK_THREADS) $(BASE_REFERENCE) $(BASE_DESIGN) \
	    2>&1 | tee $(BASE_LAYERS)/report.txt | grep -E '^(PASS|FAIL)'

# One cell of release 1.3 moved by a site must fail on its device layers.
# The moved layout is streamed as the flow streams the top and gets release
# 1.3's fill below Metal1 as the ECO's GDS does; its metal fill is left out,
# because the check does not compare the metals.
BASE_BAD      := $(BASE_LAYERS)/bad
BASE_BAD_CASE := tests/cases/base_layers_bad/moved_cell.txt
base_bad_field = $(strip $(shell awk '$$1 == "$(1)" { $$1 = ""; print }' $(BASE_BAD_CASE)))
check-base-layers-bad:
	rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)
	awk -v instance="$(call base_bad_field,instance)" -v offset="$(call base_bad_field,offset)" \
	    '$$1 == "-" && $$2 == instance && match($$0, /PLACED \( -?[0-9]+/) { \
	        x = substr($$0, RSTART + 9, RLENGTH - 9); sub("PLACED \\( " x, "PLACED ( " x + offset) } 1' \
	    $(BASE_RELEASE)/final.def > $(BASE_BAD)/final.def
	test "$$(diff $(BASE_RELEASE)/final.def $(BASE_BAD)/final.def | grep -c '^>')" = 1
	$(CHECK_PIN) klayout -zz -r flow/lib/gds.py -rd design=$(BASE_BAD)/final.def -rd lefs="$(LEFS_albertite_trg)" \
	    -rd cells="$(GDS_IN_albertite_trg)" -rd out=$(BASE_BAD)/routed.gds > $(BASE_BAD)/gds.log 2>&1 \
	    || { tail -n 20 $(BASE_BAD)/gds.log; exit 1; }
	$(CHECK_PIN) klayout -zz -r flow/lib/metal_fill.py -rd design=$(BASE_BAD)/routed.gds -rd out=$(BASE_BAD)/final.gds \
	    -rd report=$(BASE_BAD)/fill.txt -rd metals="" -rd around="" -rd activ=1 -rd base_from=$(BASE_RELEASE)/final.gds \
	    > $(BASE_BAD)/fill.log 2>&1 || { tail -n 20 $(BASE_BAD)/fill.log; exit 1; }
	! $(CHECK_PIN) $(KLAYOUT_PYTHON) checks/base_layers.py --threads $(CHECK_THREADS) $(BASE_RELEASE)/final.gds \
	    $(BASE_BAD)/final.gds > $(BASE_BAD)/report.txt 2>&1
	grep '^FAIL' $(BASE_BAD)/report.txt
	grep -q '^FAIL base layers: [0-9]* of [0-9]* layers below Metal1 differ' $(BASE_BAD)/report.txt
	for layer in $(call base_bad_field,layers); do \
	    grep -q "^FAIL base layers: $$layer [0-9]*/0: " $(BASE_BAD)/report.txt || { echo "no FAIL on $$layer"; exit 1; }; \
	done
