# Timing effect of the metal fill, which only the GDS holds. The fill is
# added to the routed layout as grounded wires of a net of its own, an upper
# bound on what floating fill adds, and the layout is extracted without and
# with it as the sign-off run of that layout extracts: the rules and via
# resistances come from the run's own script, each corner's capacitance
# scale from its SPEF, so that the unfilled sessions reproduce its slack.
FILL_TIMING := $(BUILD)/fill_timing
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_TOP ?= $(TOP)

# Configurations: design, layout folder, sign-off run, each by default the
# configuration's own
fill_design  = $(or $(FILL_DESIGN_$(1)),$(1))
fill_layout  = $(or $(FILL_LAYOUT_$(1)),$(BUILD)/$(1))
fill_signoff = $(or $(FILL_SIGNOFF_$(1)),$(SIGNOFF_OUT)/$(1))

FILL_LAYERS_trg_channel   := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_LAYERS_albertite_trg := $(FILL_LAYERS_trg_channel) TopMetal1
FILL_TILES_trg_channel    :=
FILL_TILES_albertite_trg  := trg_channel
FILL_VIEWS_trg_channel    :=
FILL_HOLD_MODES_trg_channel   := func shift
FILL_HOLD_MODES_albertite_trg := func shift capture
FILL_VIEWS_albertite_trg   = $(TILE_VIEWS)/trg_channel.lef $(TILE_VIEWS)/trg_channel_slow.lib $(TILE_VIEWS)/trg_channel_fast.lib

# Files that sign-off's run must have read as they stand: configuration
fill_inputs = $(call fill_layout,$(1))/final.def $(call fill_layout,$(1))/final.gds \
    $(foreach mode,$(FILL_HOLD_MODES_$(call fill_design,$(1))),constraints/$(call fill_design,$(1)).$(mode).sdc) \
    $(FILL_VIEWS_$(call fill_design,$(1)))

.PHONY: fill-timing fill-timing-bad

# Configuration, work folder, without or with fill (base or fill), shapes file or none
define fill_extract_run
LEVEL=$(call fill_design,$(1)) OUT=$(2)/$(3) DEF=$(call fill_layout,$(1))/final.def \
    LEFS="$(LEFS_$(call fill_design,$(1)))" SETTINGS=$(2)/signoff.txt SHAPES=$(4) \
    $(CHECK_PIN) openroad -no_init -threads $(CHECK_THREADS) -exit checks/fill_timing_extract.tcl > $(2)/$(3).log 2>&1 \
    || { tail -n 20 $(2)/$(3).log; exit 1; }
if grep -E '^(Error|FAIL)|\[ERROR' $(2)/$(3).log | head -5; then echo "$(2)/$(3).log: the extraction failed"; exit 1; fi
endef

# Work folder, corner (slow or fast), parasitics (base or fill)
define fill_scale
rm -f $(1)/$(2).$(3).spef && $(CHECK_PIN) python3 checks/fill_timing.py scale --settings $(1)/signoff.txt \
    --role $(2) --spef $(1)/$(3).spef --out $(1)/$(2).$(3).spef
endef

# Configuration, work folder, mode, corner (slow or fast), max or min, parasitics (base or fill)
define fill_timing_run
rm -f $(2)/$(3).$(4).$(5).$(6).txt $(2)/$(3).$(4).$(5).$(6).log $(2)/$(3).$(4).$(5).$(6).rpt
LEVEL=$(call fill_design,$(1)) MODE=$(3) CORNER=$(SIGNOFF_CORNER_$(4)) SIDE=$(5) \
    OUT=$(2)/$(3).$(4).$(5).$(6) DEF=$(call fill_layout,$(1))/final.def SPEF=$(2)/$(4).$(6).spef \
    LEFS="$(LEFS_$(call fill_design,$(1)))" LIBS="$(call worst_libs,$(call fill_design,$(1)),$(4))" \
    $(CHECK_PIN) openroad -no_init -threads $(CHECK_THREADS) -exit checks/fill_timing.tcl \
    > $(2)/$(3).$(4).$(5).$(6).log 2>&1 || { tail -n 20 $(2)/$(3).$(4).$(5).$(6).log; exit 1; }
if grep -E 'STA-036[0-9]|STA-0471|^(Error|FAIL)|\[ERROR' $(2)/$(3).$(4).$(5).$(6).log | head -5; then \
    echo "$(2)/$(3).$(4).$(5).$(6).log: a constraint matches nothing or a command failed"; exit 1; fi
endef

fill-timing:
	@status=0; for config in trg_channel $(FILL_TOP); do \
	    $(MAKE) --no-print-directory fill-timing-$$config || status=1; \
	done; exit $$status

# The report is written first as a failure, so that a step that stops
# leaves no figures of an earlier run behind
fill-timing-%:
	rm -rf $(FILL_TIMING)/$*
	mkdir -p $(FILL_TIMING)/$* $(CHECKS)
	echo "FAIL fill timing $*: the run stopped before its report; see $(FILL_TIMING)/$*" > $(CHECKS)/fill_timing_$*.txt
	$(CHECK_PIN) python3 checks/fill_timing.py signoff --run $(call fill_signoff,$*) --read $(call fill_inputs,$*) \
	    --corner slow=$(SIGNOFF_CORNER_slow) --corner fast=$(SIGNOFF_CORNER_fast) --out $(FILL_TIMING)/$*/signoff.txt \
	    | tee -a $(CHECKS)/fill_timing_$*.txt
	$(CHECK_PIN) $(KLAYOUT_PYTHON) checks/fill_timing.py shapes --gds $(call fill_layout,$*)/final.gds \
	    --layers $(FILL_LAYERS_$(call fill_design,$*)) $(addprefix --tile ,$(FILL_TILES_$(call fill_design,$*))) \
	    --out $(FILL_TIMING)/$*/shapes.txt | tee -a $(CHECKS)/fill_timing_$*.txt
	$(call fill_extract_run,$*,$(FILL_TIMING)/$*,base,)
	$(call fill_extract_run,$*,$(FILL_TIMING)/$*,fill,$(FILL_TIMING)/$*/shapes.txt)
	$(foreach corner,slow fast,$(foreach state,base fill,$(call fill_scale,$(FILL_TIMING)/$*,$(corner),$(state)) &&)) true
	$(call fill_timing_run,$*,$(FILL_TIMING)/$*,func,slow,max,base)
	$(call fill_timing_run,$*,$(FILL_TIMING)/$*,func,slow,max,fill)
	$(foreach mode,$(FILL_HOLD_MODES_$(call fill_design,$*)),$(call fill_hold_runs,$*,$(mode)))
	$(call fill_report,$*,$(FILL_TIMING)/$*,$(CHECKS)/fill_timing_$*.txt)

# Hold at the fast corner in one mode, without and with fill
define fill_hold_runs
	$(call fill_timing_run,$(1),$(FILL_TIMING)/$(1),$(2),fast,min,base)
	$(call fill_timing_run,$(1),$(FILL_TIMING)/$(1),$(2),fast,min,fill)

endef

# Configuration, work folder, report
define fill_report
$(CHECK_PIN) python3 checks/fill_timing.py report --config $(1) --level $(call fill_design,$(1)) \
    --layout $(call fill_layout,$(1)) --run $(call fill_signoff,$(1)) --tiles $(FILL_TILES_$(call fill_design,$(1))) \
    --settings $(2)/signoff.txt --shapes $(2)/shapes.txt --extraction-base $(2)/base.txt --extraction-fill $(2)/fill.txt \
    --spef-base $(2)/base.spef --spef-fill $(2)/fill.spef \
    --compare-spef slow=$(2)/slow.base.spef --compare-spef fast=$(2)/fast.base.spef \
    --hold-modes $(FILL_HOLD_MODES_$(call fill_design,$(1))) \
    $(foreach session,func:slow:max $(addsuffix :fast:min,$(FILL_HOLD_MODES_$(call fill_design,$(1)))),$(foreach state,base fill,--session \
        $(session):$(state):$(2)/$(subst :,.,$(session)).$(state).txt)) \
    --out $(3)
endef

# Bad inputs, each of which must fail: a GDS without fill on most layers
# and with fill on drawn metal; from the tile's run, the fill's capacitance
# taken twice over, an endpoint dropped from the filled session, the
# unfilled session timed at nominal capacitance and a session cut short; a
# sign-off run whose script sets no via resistances, and a file that the
# tile's sign-off run never read. A case is a copy of the tile's work folder
# as links, with the bad files in place of them; each step removes the link
# it writes, so that the tile's own files stay as they are.
FILL_BAD  := $(FILL_TIMING)/bad
FILL_GOOD := $(FILL_TIMING)/trg_channel
define fill_bad_case
rm -rf $(FILL_BAD)/$(1)
cp -as $(abspath $(FILL_GOOD)) $(FILL_BAD)/$(1)
endef
define fill_bad_report
! ( $(call fill_report,trg_channel,$(FILL_BAD)/$(1),$(FILL_BAD)/$(1).txt) > /dev/null )
grep -E '$(2)' $(FILL_BAD)/$(1).txt
endef
fill-timing-bad:
	rm -rf $(FILL_BAD)
	mkdir -p $(FILL_BAD)
	test -s $(FILL_GOOD)/shift.fast.min.fill.txt || $(MAKE) --no-print-directory fill-timing-trg_channel \
	    || test -s $(FILL_GOOD)/shift.fast.min.fill.txt
	! $(KLAYOUT_PYTHON) checks/fill_timing.py shapes --gds tests/cases/fill_timing_bad/trg_channel.gds.txt \
	    --layers $(FILL_LAYERS_trg_channel) --out $(FILL_BAD)/shapes.txt > $(FILL_BAD)/shapes.log 2>&1
	grep '^FAIL no fill on Metal2' $(FILL_BAD)/shapes.log
	grep '^FAIL 1 own fill shapes on Metal1 touch drawn metal' $(FILL_BAD)/shapes.log

	$(call fill_bad_case,doubled)
	rm $(FILL_BAD)/doubled/fill.spef
	$(CHECK_PIN) python3 checks/fill_timing.py extrapolate --base $(FILL_GOOD)/base.spef --fill $(FILL_GOOD)/fill.spef \
	    --factor 2 --out $(FILL_BAD)/doubled/fill.spef
	$(call fill_scale,$(FILL_BAD)/doubled,slow,fill)
	$(call fill_timing_run,trg_channel,$(FILL_BAD)/doubled,func,slow,max,fill)
	$(call fill_bad_report,doubled,^FAIL setup figure with fill -?[0-9.]+ ns .* [1-9][0-9]* endpoints below it)

	$(call fill_bad_case,dropped)
	rm $(FILL_BAD)/dropped/func.slow.max.fill.txt
	awk '/^endpoint / && ++count == 100 { next } /^paths / { $$2-- } 1' $(FILL_GOOD)/func.slow.max.fill.txt \
	    > $(FILL_BAD)/dropped/func.slow.max.fill.txt
	$(call fill_bad_report,dropped,^FAIL setup, func mode, .*: endpoints timed: .*; 1 missing from the filled session)

	$(call fill_bad_case,nominal)
	rm $(FILL_BAD)/nominal/slow.base.spef
	ln -s $(abspath $(FILL_GOOD))/base.spef $(FILL_BAD)/nominal/slow.base.spef
	$(call fill_timing_run,trg_channel,$(FILL_BAD)/nominal,func,slow,max,base)
	$(call fill_bad_report,nominal,^FAIL setup, func mode, .*: unfilled worst slack .* [0-9.]+ ps apart)

	$(call fill_bad_case,short)
	rm $(FILL_BAD)/short/shift.fast.min.fill.txt
	head -n -1 $(FILL_GOOD)/shift.fast.min.fill.txt > $(FILL_BAD)/short/shift.fast.min.fill.txt
	$(call fill_bad_report,short,^FAIL .*shift.fast.min.fill.txt: cut short)

	! python3 checks/fill_timing.py signoff --run tests/cases/fill_timing_bad/signoff_run --read $(call fill_inputs,trg_channel) \
	    --corner slow=$(SIGNOFF_CORNER_slow) --out $(FILL_BAD)/signoff_cuts.txt > $(FILL_BAD)/signoff_cuts.log
	grep '^FAIL .* 0 settings of ::so::cuts' $(FILL_BAD)/signoff_cuts.log
	! python3 checks/fill_timing.py signoff --run $(call fill_signoff,trg_channel) \
	    --read $(call fill_inputs,trg_channel) tests/cases/fill_timing_bad/trg_channel.gds.txt \
	    --corner slow=$(SIGNOFF_CORNER_slow) --out $(FILL_BAD)/signoff_read.txt > $(FILL_BAD)/signoff_read.log
	grep "^FAIL sign-off's run .* did not read tests/cases/fill_timing_bad/trg_channel.gds.txt" $(FILL_BAD)/signoff_read.log
	@echo "fill-timing-bad: every bad input failed as it must"
