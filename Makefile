# Albertite-TRG build: synthesis and layout of the channel tile and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build

# Kit views that synthesis and the checks read
# Installed kit and flow platform, where the environment names none
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF       := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
LAYOUT_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LIB_SLOW  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM           := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIB_SLOW  := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SDC_HELPER_DIR := /opt/signoff

include tools/tools.mk

# RTL of each level; the top reads the tile as a black box
RTL_trg_channel   ?= rtl/trg_clock_gate.sv rtl/trg_hilbert_window.sv rtl/trg_hilbert_mac.sv \
                     rtl/trg_envelope.sv rtl/trg_peak_follower.sv rtl/trg_hysteresis.sv \
                     rtl/trg_fraction_divider.sv rtl/trg_channel.sv
RTL_albertite_trg ?= $(sort $(wildcard rtl/*.sv))
BOXES_trg_channel   :=
BOXES_albertite_trg := trg_channel

# Views of the placed tile: synthesis of the top takes its Liberty once it
# exists, else the tile's RTL ports; the top's layout needs them all
TILE_VIEWS := $(BUILD)/trg_channel/views
MACRO_LIBS_trg_channel   :=
MACRO_LIBS_albertite_trg  = $(SRAM_LIB_SLOW) $(wildcard $(TILE_VIEWS)/trg_channel_slow.lib)
LAYOUT_DEPS_trg_channel   :=
LAYOUT_DEPS_albertite_trg := $(TILE_VIEWS)/trg_channel.lef

SCRIPT_1_floorplan := floorplan.tcl
SCRIPT_2_pdn       := pdn.tcl
SCRIPT_3_pins      := pins.tcl
SCRIPT_4_gplace    := place.tcl
SCRIPT_5_repair    := repair.tcl
SCRIPT_6_cts       := cts.tcl
SCRIPT_7_eco       := eco.tcl
SCRIPT_8_groute    := groute.tcl
SCRIPT_9_droute    := droute.tcl
SCRIPT_10_fill     := fill.tcl
FINAL_STAGE        := 10_fill
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all tile top sim ci-flow check-floorplan check-floorplan-bad check-flow-bad views-trg_channel views tile-gds top-gds FORCE
all: tile

# Content stamps: a stamp is rewritten only when the digest of its inputs
# changes, so a stage reruns when what it reads changes, not its date
define update_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
define synth_rules
$(BUILD)/$(1)/0_synth.stamp: $$(RTL_$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk $$(MACRO_LIBS_$(1)) FORCE
	$$(call update_stamp,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))
$(BUILD)/$(1)/0_synth.v: $(BUILD)/$(1)/0_synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call synth_run,$(1),$(BUILD)/$(1)/0_synth,constraints/$(1).func.sdc,$$(RTL_$(1)),$$(BOXES_$(1)),$$(MACRO_LIBS_$(1))) \
	    2>&1 | tee $(BUILD)/$(1)/logs/0_synth.log > /dev/null
	cp $(BUILD)/$(1)/0_synth/synth.v $$@
synth-$(1): $(BUILD)/$(1)/0_synth.v
endef
$(foreach level,trg_channel albertite_trg,$(eval $(call synth_rules,$(level))))

# Layout stages; each reads the one before it
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3) flow/$(1)/$(SCRIPT_$(2)) flow/$(1)/setup.tcl flow/$(1)/scan.tcl \
        $(FLOW_LIB) constraints/$(1).func.sdc $(LAYOUT_DEPS_$(1)) FORCE
	$$(call update_stamp,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call pnr_run,$(1),$(2),$(basename $(3)),flow/$(1)/$(SCRIPT_$(2)),flow/lib/stage.tcl) \
	    2>&1 | tee $(BUILD)/$(1)/logs/$(2).log > /dev/null
	$$(call pnr_unmatched_constraints,$(BUILD)/$(1)/logs/$(2).log)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef
define level_rules
$(call stage_rules,$(1),1_floorplan,0_synth.v)
$(call stage_rules,$(1),2_pdn,1_floorplan.odb)
$(call stage_rules,$(1),3_pins,2_pdn.odb)
$(call stage_rules,$(1),4_gplace,3_pins.odb)
$(call stage_rules,$(1),5_repair,4_gplace.odb)
$(call stage_rules,$(1),6_cts,5_repair.odb)
$(call stage_rules,$(1),7_eco,6_cts.odb)
$(call stage_rules,$(1),8_groute,7_eco.odb)
$(call stage_rules,$(1),9_droute,8_groute.odb)
$(call stage_rules,$(1),10_fill,9_droute.odb)
endef
$(foreach level,trg_channel albertite_trg,$(eval $(call level_rules,$(level))))

tile: $(BUILD)/trg_channel/5_repair.odb
top:
	$(MAKE) views-trg_channel
	$(MAKE) 5_repair-albertite_trg

# Abstract and timing views of the tile for the top, one corner a session
VIEW_SOURCE := $(FINAL_STAGE)
$(TILE_VIEWS)/views.stamp: $(BUILD)/trg_channel/$(VIEW_SOURCE).odb flow/lib/views.tcl flow/lib/setup.tcl flow/lib/reports.tcl \
        constraints/trg_channel.func.sdc FORCE
	$(call update_stamp,$(filter-out FORCE,$^),$(TOOL_VERSIONS))
$(TILE_VIEWS)/trg_channel.lef: $(TILE_VIEWS)/views.stamp
	for corner in slow typ fast; do \
	    CORNERS=$$corner VIEWS=1 $(call pnr_run,trg_channel,views,$(VIEW_SOURCE),-,flow/lib/views.tcl) \
	        2>&1 | tee $(BUILD)/trg_channel/logs/views_$$corner.log > /dev/null || exit 1; \
	done
views-trg_channel: $(TILE_VIEWS)/trg_channel.lef
views: views-trg_channel

# Routed database of each level under the names that sign-off reads, and its
# GDS with the layouts of the kit's cells, the SRAMs and the tiles merged in
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
GDS_IN_trg_channel   := $(CELL_GDS)
GDS_IN_albertite_trg := $(CELL_GDS) $(SRAM_GDS) $(BUILD)/trg_channel/final.gds
define final_rules
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/$(FINAL_STAGE).odb
	cp $(BUILD)/$(1)/$(FINAL_STAGE).odb $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/$(FINAL_STAGE).v $(BUILD)/$(1)/final.v
	cp $(BUILD)/$(1)/$(FINAL_STAGE).def $$@
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.def flow/lib/gds.py $(GDS_IN_$(1)) FORCE
	$$(call update_stamp,$$(filter-out FORCE,$$^),$$(shell klayout -v))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	$(PIN) klayout -zz -r flow/lib/gds.py -rd design=$(BUILD)/$(1)/final.def -rd lefs="$$(LEFS_$(1))" \
	    -rd cells="$(GDS_IN_$(1))" -rd out=$$@ 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
endef
$(foreach level,trg_channel albertite_trg,$(eval $(call final_rules,$(level))))

tile-gds: $(BUILD)/trg_channel/final.gds
top-gds:
	$(MAKE) views
	$(MAKE) $(BUILD)/albertite_trg/final.gds

# Floorplan and scan targets on a placed level; the bad settings must fail
CHECK_STAGE ?= 5_repair
LEFS_trg_channel   = $(LAYOUT_TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LEFS_albertite_trg = $(LEFS_trg_channel) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE_VIEWS)/trg_channel.lef
check-floorplan-%: $(BUILD)/%/$(CHECK_STAGE).odb
	LEVEL=$* DEF=$(BUILD)/$*/$(CHECK_STAGE).def LEFS="$(LEFS_$*)" \
	    openroad -exit checks/floorplan_check.tcl 2>&1 | tee $(BUILD)/$*/reports/floorplan_check.txt | grep -E '^(pass|FAIL|chain|utilization|floorplan)'
check-floorplan: check-floorplan-trg_channel check-floorplan-albertite_trg
check-floorplan-bad: $(BUILD)/trg_channel/$(CHECK_STAGE).odb
	-LEVEL=trg_channel DEF=$(BUILD)/trg_channel/$(CHECK_STAGE).def LEFS="$(LEFS_trg_channel)" \
	    OVERRIDE=tests/cases/floorplan_bad/trg_channel.tcl \
	    openroad -exit checks/floorplan_check.tcl > $(BUILD)/trg_channel/reports/floorplan_check_bad.txt 2>&1
	grep -E '^FAIL' $(BUILD)/trg_channel/reports/floorplan_check_bad.txt
	grep -qE '^floorplan check: [0-9]+ failures' $(BUILD)/trg_channel/reports/floorplan_check_bad.txt

# The layout's own checks on a deliberately broken tile: each must fail
check-flow-bad: $(BUILD)/trg_channel/4_gplace.odb
	$(call pnr_run,trg_channel,bad,4_gplace,-,tests/cases/flow_bad/breaks.tcl) \
	    2>&1 | tee $(BUILD)/trg_channel/logs/flow_bad.log | grep -E '^bad input'
	! ( $(call pnr_unmatched_constraints,$(BUILD)/trg_channel/logs/flow_bad.log) )

# Pictures of a stage: make picture-trg_channel-5_repair
RESOLUTION ?= 1.0
picture-%:
	LEFS="$(LEFS_$(firstword $(subst -, ,$*)))" DEF=$(BUILD)/$(subst -,/,$*).def IMAGE=$(BUILD)/$(subst -,/,$*).png \
	    RESOLUTION=$(RESOLUTION) QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > /dev/null 2>&1
	@echo $(BUILD)/$(subst -,/,$*).png

# Equivalence of the placed, stitched netlist with the RTL, scan held off
EQUIV_STAGE ?= 4_gplace
EQUIV_CLOCKS_trg_channel   := 'clk'
EQUIV_CLOCKS_albertite_trg := 'clk'
EQUIV_HOLD_trg_channel     := scan_en: 0
EQUIV_HOLD_albertite_trg   := scan_en: 0, test_mode: 0
EQUIV_KEYS_trg_channel     :=
EQUIV_KEYS_albertite_trg   := control_rule: off
comma := ,
space := $(subst ,, )
equiv-%: $(BUILD)/%/$(EQUIV_STAGE).odb
	rm -rf $(BUILD)/$*/equiv
	mkdir -p $(BUILD)/$*/equiv/in
	$(call equiv_reference,$*,$(BUILD)/$*/equiv/in/ref.v,$(RTL_$*),$(MACRO_LIBS_$*),$(BOXES_$*))
	$(call equiv_netlist,$(BUILD)/$*/$(EQUIV_STAGE).v,$(BUILD)/$*/equiv/in/net.v)
	cp -r $(BUILD)/$*/0_synth/stages $(BUILD)/$*/equiv/in/stages
	$(call equiv_job,$*,$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(CELL_LIB_SLOW) $(MACRO_LIBS_$*)),'$(lib)')),$(EQUIV_CLOCKS_$*),$(EQUIV_HOLD_$*),$(EQUIV_KEYS_$*),$(BUILD)/$*/equiv/job.yaml)
	$(call equiv_run,$(BUILD)/$*/equiv)

# One run of the top's testbench in the simulator, with the files that the
# design description names: make sim RUN="+case=traffic +rate=3"
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('designs/albertite_trg.json')); print(' '.join(d['files'] + d['bench']['files']))") \
    $(wildcard tb/models/*.v) $(SRAM_MODELS)
RUN ?= +case=traffic +mode=workload
sim:
	$(call sim_run,albertite_trg_tb,$(BENCH_FILES),$(RUN) +period_ns=7.111)

# Continuous integration: the tile through global placement, its floorplan
# and scan targets, and the proof of its netlist
ci-flow:
	$(MAKE) 4_gplace-trg_channel
	$(MAKE) check-floorplan-trg_channel CHECK_STAGE=4_gplace
	$(MAKE) equiv-trg_channel EQUIV_STAGE=4_gplace

clean-%:
	rm -rf $(BUILD)/$*

FORCE:

# Continuous integration, the README's test command: the bench with coverage
# and mutants, the tile through global placement with its checks and the
# equivalence proof, and the early sign-off of both levels
SIGNOFF  ?= signoff
CI_CORES ?= 8

.PHONY: ci ci-bench ci-early model-test
model-test:
	python3 -m unittest discover -s model -q

ci-bench: model-test
	$(SIGNOFF) run signoff/albertite_trg.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/signoff/albertite_trg.ci
	$(SIGNOFF) run signoff/trg_channel.toml --only lock,design,bench -j $(CI_CORES) --out $(BUILD)/signoff/trg_channel.ci

ci-early: $(BUILD)/trg_channel/4_gplace.odb $(BUILD)/albertite_trg/0_synth.v
	$(SIGNOFF) run signoff/trg_channel.toml --early $(BUILD)/trg_channel/4_gplace.def -j $(CI_CORES) --out $(BUILD)/signoff/trg_channel.early
	$(SIGNOFF) run signoff/albertite_trg.toml --early $(BUILD)/albertite_trg/0_synth.v -j $(CI_CORES) --out $(BUILD)/signoff/albertite_trg.early

ci: ci-bench
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad check-flow-bad
	$(MAKE) ci-early
