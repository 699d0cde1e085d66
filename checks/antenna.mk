# The kit's antenna deck in a stricter copy, on the released top's GDS and
# on the tile's. The
# kit's deck counts a net as protected when any diode area joins it, also
# one that only a higher metal reaches, so a gate can see the charge of the
# lower layers unprotected. The copy takes the diode into each layer's ratio
# instead. It is made at run time from the installed kit.

.PHONY: check-antenna-strict check-antenna-strict-bad

ANTENNA       := $(CHECKS)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CPU   ?= 6

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	! cmp -s $< $@

# The top's GDS holds the tiles, and the tile's own GDS runs too, so that
# the tile is judged as the level that it is. Level, top cell
define antenna_strict_run
taskset -c $(ANTENNA_CPU) klayout -b -r $< -rd input=$(abspath $(BUILD)/$(1)/final.gds) -rd topcell=$(2) \
    -rd report=$(abspath $(ANTENNA)/$(1).lyrdb) > $(ANTENNA)/$(1).log 2>&1 || { tail -n 5 $(ANTENNA)/$(1).log; exit 1; }
python3 checks/antenna_report.py $(ANTENNA)/$(1).lyrdb --label $(1) | tee $(ANTENNA)/$(1).txt
endef
check-antenna-strict: $(ANTENNA)/strict.drc
	$(call antenna_strict_run,$(TOP),albertite_trg)
	$(call antenna_strict_run,trg_channel,trg_channel)

check-antenna-strict-bad: $(ANTENNA)/strict.drc
	klayout -zz -r tests/cases/antenna_bad/antenna_bad.py -rd cells=$(CELL_GDS) -rd out=$(ANTENNA)/bad.gds
	klayout -b -r $< -rd input=$(abspath $(ANTENNA)/bad.gds) -rd topcell=antenna_bad -rd report=$(abspath $(ANTENNA)/bad.lyrdb) \
	    > $(ANTENNA)/bad.log 2>&1 || { tail -n 5 $(ANTENNA)/bad.log; exit 1; }
	! python3 checks/antenna_report.py $(ANTENNA)/bad.lyrdb --label bad > $(ANTENNA)/bad.txt
	cat $(ANTENNA)/bad.txt
	grep -qE '^ANTENNA FAIL: bad: [0-9]+ violations' $(ANTENNA)/bad.txt
