# Cell area of the top by unit and kind, at synthesis and routed, from the
# current build, and the change between the two. The routed total must be
# the floorplan check's count of final.def. The build's files are tested
# here rather than named as prerequisites, so that no stage is built again.

.PHONY: report-area report-area-gap check-area-bad

AREA       := $(CHECKS)/area
AREA_LEFS   = $(foreach lef,$(LEFS_$(TOP)),--lef $(lef))
AREA_CASES := tests/cases/area_bad

# Where the floorplan check's report on hand was made from final.def, the
# routed count must also match its two utilization lines exactly
AREA_FLOORPLAN = $(BUILD)/$(TOP)/reports/floorplan_check.txt
area_floorplan = $(shell grep -qs 'Reading DEF file: $(BUILD)/$(TOP)/final.def$$' $(AREA_FLOORPLAN) && \
    echo --floorplan-report $(AREA_FLOORPLAN))

# The gap between the SRAM columns (x0 x1 y0 y1, um) as release 2.0 has it
AREA_GAP ?= 1021.84 1102.48 1014.88 1292.76

define area_inputs
@for file in $(1) $(LEFS_$(TOP)); do test -s $$file || { echo "FAIL $@: no $$file"; exit 1; }; done
@mkdir -p $(AREA)
endef

report-area:
	$(call area_inputs,$(BUILD)/$(TOP)/0_synth.v $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/final.def)
	rm -f $(AREA)/synth.* $(AREA)/routed.* $(AREA)/compare.txt
	$(CHECK_PIN) python3 checks/area_report.py --netlist $(BUILD)/$(TOP)/0_synth.v $(AREA_LEFS) --label synthesis \
	    --out $(AREA)/synth.txt --csv $(AREA)/synth.csv
	$(CHECK_PIN) python3 checks/area_report.py --netlist $(BUILD)/$(TOP)/final.v --def $(BUILD)/$(TOP)/final.def \
	    $(AREA_LEFS) $(area_floorplan) --label routed --out $(AREA)/routed.txt --csv $(AREA)/routed.csv
	python3 checks/area_report.py --compare $(AREA)/synth.csv $(AREA)/routed.csv --out $(AREA)/compare.txt

report-area-gap:
	$(call area_inputs,$(BUILD)/$(TOP)/final.def)
	$(CHECK_PIN) python3 checks/area_report.py --gap $(AREA_GAP) --def $(BUILD)/$(TOP)/final.def $(AREA_LEFS) \
	    --out $(AREA)/gap.txt

# A cell of a master that no LEF holds, a line that is no structural
# Verilog, a layout with a cell that the netlist lacks, and a floorplan
# report whose count differs must each stop the report; the small case
# itself passes
AREA_KIT_LEF := --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
area_bad = python3 checks/area_report.py --netlist $(AREA_CASES)/$(1) $(AREA_KIT_LEF) --label $(basename $(1)) $(2) \
    --out $(AREA)/bad_$(basename $(1))$(3).txt
check-area-bad:
	@mkdir -p $(AREA)
	! $(call area_bad,unknown_master.v) > $(AREA)/bad.log
	grep -E '^FAIL $(AREA_CASES)/unknown_master.v:8: cell _10_ of master sg13g2_inv_3, which no LEF given holds' $(AREA)/bad.log
	! $(call area_bad,unparsed.v) > $(AREA)/bad.log
	grep -E '^FAIL $(AREA_CASES)/unparsed.v:18: cannot parse' $(AREA)/bad.log
	$(call area_bad,small.v,--def $(AREA_CASES)/small.def) > $(AREA)/bad.log
	grep -E '^pass small' $(AREA)/bad.log
	! $(call area_bad,small.v,--def $(AREA_CASES)/extra_cell.def,_extra) > $(AREA)/bad.log
	grep -E '^FAIL .* differ: 1 components not in the netlist \(rebuffer2\)' $(AREA)/bad.log
	! $(call area_bad,small.v,--def $(AREA_CASES)/small.def --floorplan-report $(AREA_CASES)/floorplan_check.txt,_report) \
	    > $(AREA)/bad.log
	grep -E '^FAIL total: $(AREA_CASES)/floorplan_check.txt reads .utilization: cells 57 um2' $(AREA)/bad.log
	@rm -f $(AREA)/bad.log
	@echo "check-area-bad: every bad input failed as it must"
