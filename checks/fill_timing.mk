# Timing effect of the metal fill, which only the GDS holds: the fill is added
# to the routed layout as grounded wires of a net of its own, an upper bound
# on what floating fill adds, and the layout is extracted with the flow's
# rules with and without it. Set FILL_GDS_<level> to try another GDS.
FILL_TIMING := $(BUILD)/fill_timing
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_GDS_trg_channel   ?= $(BUILD)/trg_channel/final.gds
FILL_GDS_albertite_trg ?= $(BUILD)/albertite_trg/final.gds
FILL_LAYERS_trg_channel   := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_LAYERS_albertite_trg := $(FILL_LAYERS_trg_channel) TopMetal1
FILL_SKIP_albertite_trg   := --skip-cell trg_channel

.PHONY: fill-timing fill-timing-bad

# Level, corner, check
define fill_timing_run
LEVEL=$(1) CORNER=$(2) CHECK=$(3) COUNT=10 OUT=$(FILL_TIMING)/$(1)/$(2) DEF=$(BUILD)/$(1)/final.def \
    LEFS="$(LEFS_$(1))" LIBS="$(call worst_libs,$(1),$(2))" SHAPES=$(FILL_TIMING)/$(1)/shapes.txt \
    $(CHECK_PIN) openroad -threads $(CHECK_THREADS) -exit checks/fill_timing.tcl > $(FILL_TIMING)/$(1)/$(2).log 2>&1 \
    || { tail -n 20 $(FILL_TIMING)/$(1)/$(2).log; exit 1; }
if grep -E 'STA-036[0-9]|STA-0471|^Error' $(FILL_TIMING)/$(1)/$(2).log | head -5; then \
    echo "$(FILL_TIMING)/$(1)/$(2).log: a constraint matches nothing or a command failed"; exit 1; fi
endef
fill-timing:
	@status=0; for level in trg_channel albertite_trg; do \
	    $(MAKE) --no-print-directory fill-timing-$$level || status=1; \
	done; exit $$status
fill-timing-%:
	rm -rf $(FILL_TIMING)/$* $(CHECKS)/fill_timing_$*.txt
	mkdir -p $(FILL_TIMING)/$* $(CHECKS)
	$(CHECK_PIN) $(KLAYOUT_PYTHON) checks/fill_timing.py shapes --gds $(FILL_GDS_$*) --layers $(FILL_LAYERS_$*) \
	    $(FILL_SKIP_$*) --out $(FILL_TIMING)/$*/shapes.txt
	$(call fill_timing_run,$*,slow,setup)
	$(call fill_timing_run,$*,fast,hold)
	python3 checks/fill_timing.py report --level $* --layout $(BUILD)/$*/final.def \
	    --shapes $(FILL_TIMING)/$*/shapes.txt --session $(FILL_TIMING)/$*/slow --session $(FILL_TIMING)/$*/fast \
	    --out $(CHECKS)/fill_timing_$*.txt

# A GDS without fill on most layers, and with fill on drawn metal, must fail
fill-timing-bad:
	@mkdir -p $(FILL_TIMING)
	! $(KLAYOUT_PYTHON) checks/fill_timing.py shapes --gds tests/cases/fill_timing_bad/trg_channel.gds.txt \
	    --layers $(FILL_LAYERS_trg_channel) --out $(FILL_TIMING)/bad_shapes.txt > $(FILL_TIMING)/bad.txt 2>&1
	grep -q '^FAIL no fill on Metal2' $(FILL_TIMING)/bad.txt
	grep -q '^FAIL 1 fill shapes on Metal1 touch drawn metal' $(FILL_TIMING)/bad.txt
