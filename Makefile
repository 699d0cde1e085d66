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
LAYOUT_DEPS_albertite_trg := $(TILE_VIEWS)/trg_channel.lef flow/albertite_trg/mend.tcl flow/albertite_trg/clear_arcs.tcl \
    flow/albertite_trg/capture_place.tcl flow/albertite_trg/spares.tcl flow/albertite_trg/reset_trees.tcl flow/albertite_trg/tie_groups.tcl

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
SCRIPT_11_eco      := route_eco.tcl
SCRIPT_11_update   := update.tcl
SCRIPT_12_update   := update.tcl
SCRIPT_13_eco      := timing_eco.tcl
SCRIPT_14_area     := area_recovery.tcl
FINAL_STAGE_trg_channel   := 11_update
FINAL_STAGE_albertite_trg := 14_area

# The hand-off scripts read the routed layout only, so they stay out of the
# stages' inputs
FLOW_LIB := $(filter-out flow/lib/handoff%,$(sort $(wildcard flow/lib/*.tcl)))

.PHONY: all tile top sim ci-flow check-floorplan check-floorplan-bad check-floorplan-ceiling-bad check-flow-bad views-trg_channel views-albertite_trg views tile-gds top-gds handoff pictures FORCE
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
$(BUILD)/$(1)/0_synth.stamp: $$(RTL_$(1)) constraints/$(1).func.sdc $$(wildcard constraints/$(1).synth.sdc) tools/synth.tcl tools/tools.mk $$(SYNTH_LIKE_$(1)) $$(MACRO_LIBS_$(1)) FORCE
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
	@test $$@ -nt $$< || { echo "$$@: the stage wrote no new database"; exit 1; }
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
$(eval $(call stage_rules,albertite_trg,11_eco,10_fill.odb))

# Release 2.2's tile and top are ECOs on release 2.1's routed tile and top
# (layouts 0061c8b1 and a5f980af), rebuilt from its commit by that commit's
# own flow: each takes on the netlist of the present RTL in one stage. Laid
# out anew from synthesis, the top overflowed global routing at the north
# mouth of the gap between the SRAM columns, and the new tile's output
# timing cost the top 0.13 ns of setup (record albertite_trg-16). The
# base's reports of the structures that the ECO keeps are copied beside the
# stage's own, and each chain report is written again.
RELEASE21_COMMIT := 4cdd918
RELEASE21_LAYOUT_trg_channel  := 0061c8b1
RELEASE21_LAYOUT_albertite_trg := a5f980af
RELEASE21_STAGE_trg_channel   := 10_fill
RELEASE21_STAGE_albertite_trg := 11_eco
RELEASE21_KEPT_trg_channel    := floorplan.txt pins.csv
RELEASE21_KEPT_albertite_trg  := spares.txt tie_cells.txt reset_trees.txt reset_trunk.txt capture_registers.txt floorplan.txt
RELEASE21 := $(BUILD)/release21
$(RELEASE21)/base.stamp: FORCE
	@mkdir -p $(@D)
	@echo '$(RELEASE21_COMMIT) $(RELEASE21_LAYOUT_trg_channel) $(RELEASE21_LAYOUT_albertite_trg) $(TOOL_VERSIONS)' \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RELEASE21)/base.done: $(RELEASE21)/base.stamp
	rm -rf $(RELEASE21)/src && mkdir -p $(RELEASE21)/src $(RELEASE21)/build
	git archive $(RELEASE21_COMMIT) | tar -x -C $(RELEASE21)/src
	ln -s $(abspath $(RELEASE21)/build) $(RELEASE21)/src/build
	{ $(MAKE) -C $(RELEASE21)/src BUILD=build views-trg_channel && \
	  $(MAKE) -C $(RELEASE21)/src BUILD=build build/albertite_trg/11_eco.odb; } > $(RELEASE21)/layout.log 2>&1 \
	    || { tail -n 20 $(RELEASE21)/layout.log; exit 1; }
	touch $@
define release21_rules
$(BUILD)/$(1)/$(RELEASE21_STAGE_$(1))_release21.odb: $(RELEASE21)/base.done
	layout=$$$$(sha256sum $(RELEASE21)/build/$(1)/$(RELEASE21_STAGE_$(1)).def | cut -c1-8); \
	    test "$$$$layout" = $(RELEASE21_LAYOUT_$(1)) \
	    || { echo "release 2.1's $(1) rebuilt as $$$$layout, not $(RELEASE21_LAYOUT_$(1))"; exit 1; }
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	for report in $(RELEASE21_KEPT_$(1)); do \
	    cp $(RELEASE21)/build/$(1)/reports/$$$$report $(BUILD)/$(1)/reports/ || exit 1; done
	cp $(RELEASE21)/build/$(1)/$(RELEASE21_STAGE_$(1)).v $(BUILD)/$(1)/$(RELEASE21_STAGE_$(1))_release21.v
	cp $(RELEASE21)/build/$(1)/$(RELEASE21_STAGE_$(1)).odb $$@
$(BUILD)/$(1)/0_synth_scan.v: $(BUILD)/$(1)/0_synth.v $(BUILD)/$(1)/$(RELEASE21_STAGE_$(1))_release21.odb flow/lib/scan_like.py
	python3 flow/lib/scan_like.py $(BUILD)/$(1)/$(RELEASE21_STAGE_$(1))_release21.v \
	    $(RELEASE21)/build/$(1)/reports/scan_chains.txt $(BUILD)/$(1)/0_synth.v $$@ \
	    $(BUILD)/$(1)/reports/scan_chains.txt | tee $(BUILD)/$(1)/logs/scan_like.log
endef
$(foreach level,trg_channel albertite_trg,$(eval $(call release21_rules,$(level))))
$(eval $(call stage_rules,trg_channel,11_update,10_fill_release21.odb))
$(eval $(call stage_rules,albertite_trg,12_update,11_eco_release21.odb))
$(eval $(call stage_rules,albertite_trg,13_eco,12_update.odb))
$(eval $(call stage_rules,albertite_trg,14_area,13_eco.odb))
$(BUILD)/trg_channel/11_update.stamp: $(BUILD)/trg_channel/0_synth_scan.v tools/take_netlist.tcl
$(BUILD)/albertite_trg/12_update.stamp: $(BUILD)/albertite_trg/0_synth_scan.v tools/take_netlist.tcl

tile: $(BUILD)/trg_channel/5_repair.odb
top:
	$(MAKE) views-trg_channel
	$(MAKE) 5_repair-albertite_trg

# Abstract and timing views of a routed level, one corner a session; the
# tile's feed the top
define views_rules
$(BUILD)/$(1)/views/views.stamp: $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb flow/lib/views.tcl flow/lib/setup.tcl flow/lib/reports.tcl \
        constraints/$(1).func.sdc $(LAYOUT_DEPS_$(1)) FORCE
	$$(call update_stamp,$$(filter-out FORCE,$$^),$$(TOOL_VERSIONS))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/views.stamp
	for corner in slow typ fast; do \
	    CORNERS=$$$$corner VIEWS=1 $$(call pnr_run,$(1),views,$(FINAL_STAGE_$(1)),-,flow/lib/views.tcl) \
	        2>&1 | tee $(BUILD)/$(1)/logs/views_$$$$corner.log > /dev/null || exit 1; \
	done
views-$(1): $(BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,trg_channel albertite_trg,$(eval $(call views_rules,$(level))))
views: views-trg_channel

# Routed database of each level under the names that sign-off reads, and its
# GDS with the layouts of the kit's cells, the SRAMs and the tiles merged in
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
GDS_IN_trg_channel   := $(CELL_GDS)
GDS_IN_albertite_trg := $(CELL_GDS) $(SRAM_GDS) $(BUILD)/trg_channel/final.gds

# Density fill in the GDS alone: the tile on its own layers, the top around
# the tiles (Metal1 to Metal5) and the SRAMs (Metal1 to Metal4), with
# TopMetal1 over all and Activ where no cell stands. TopMetal2 holds the
# supply straps alone, whose density is reported.
FILL_ARGS_trg_channel   := -rd metals="Metal1 Metal2 Metal3 Metal4 Metal5" -rd around="" -rd activ=0
FILL_ARGS_albertite_trg := -rd metals="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" \
    -rd around="trg_channel:Metal5 $(SRAM):Metal4" -rd activ=1 -rd shown=TopMetal2
define final_rules
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb
	cp $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).v $(BUILD)/$(1)/final.v
	cp $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).def $$@
endef
define gds_rules
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.def flow/lib/gds.py $(GDS_IN_$(1)) FORCE
	$$(call update_stamp,$$(filter-out FORCE,$$^),$$(shell klayout -v))
$(BUILD)/$(1)/routed.gds: $(BUILD)/$(1)/gds.stamp
	$(PIN) klayout -zz -r flow/lib/gds.py -rd design=$(BUILD)/$(1)/final.def -rd lefs="$$(LEFS_$(1))" \
	    -rd cells="$(GDS_IN_$(1))" -rd out=$$@ 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
$(BUILD)/$(1)/fill.stamp: $(BUILD)/$(1)/routed.gds flow/lib/metal_fill.py FORCE
	$$(call update_stamp,$$(filter-out FORCE,$$^),$$(shell klayout -v) $(FILL_ARGS_$(1)))
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/fill.stamp
	$(PIN) klayout -zz -r flow/lib/metal_fill.py -rd design=$(BUILD)/$(1)/routed.gds -rd out=$$@ \
	    -rd report=$(BUILD)/$(1)/reports/fill.txt $(FILL_ARGS_$(1)) 2>&1 | tee $(BUILD)/$(1)/logs/fill.log
endef
$(foreach level,trg_channel albertite_trg,$(eval $(call final_rules,$(level))))
$(foreach level,trg_channel albertite_trg,$(eval $(call gds_rules,$(level))))

tile-gds: $(BUILD)/trg_channel/final.gds
top-gds:
	$(MAKE) views
	$(MAKE) $(BUILD)/albertite_trg/final.gds

# Release 2.0's top is laid out from the RTL; release 1.4's metal-only
# change on release 1.3's top builds from its own commit (see the README).
# The project's checks and the hand-off read the top. A configuration's
# design is its name.
TOP := albertite_trg
design_of = $(1)

# Hand-off of the macro: GDS, abstract, timing models with the clock
# insertion from the clk pin and sign-off's parasitics by corner, both
# levels' netlists, constraints by corner and mode with the clock arrival as
# numbers, and the tile's pin order, checked against the top's ports and the
# project's constraints once written. The views read each level's final
# database and its sign-off run as they stand, which count into their stamp
# but are no prerequisite, so that they never start a layout stage or a
# sign-off run. make handoff builds the layout first.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/checks/handoff
HANDOFF_RUNS    := $(BUILD)/signoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift capture
HANDOFF_MODES_trg_channel   := func shift
HANDOFF_MODES_albertite_trg := $(HANDOFF_MODES)
HANDOFF_STEMS   := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner).$(mode)))
HANDOFF_SIGNOFF_slow := slow_1p08V_125C
HANDOFF_SIGNOFF_typ  := typ_1p20V_25C
HANDOFF_SIGNOFF_fast := fast_1p32V_m40C
HANDOFF_LAYOUT_trg_channel   := $(BUILD)/trg_channel/final.odb $(BUILD)/trg_channel/final.def
HANDOFF_LAYOUT_albertite_trg  = $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.def $(LAYOUT_DEPS_albertite_trg) \
    $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/trg_channel_$(corner).lib)
handoff_parasitics = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUNS)/$(1)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef)
handoff_corner     = $(firstword $(subst ., ,$(1)))
handoff_mode       = $(lastword $(subst ., ,$(1)))
HANDOFF_SDC   := $(foreach stem,$(HANDOFF_STEMS),albertite_trg_$(stem).sdc)
HANDOFF_FILES := albertite_trg.gds albertite_trg.lef $(foreach corner,$(HANDOFF_CORNERS),albertite_trg_$(corner).lib) \
    albertite_trg.v trg_channel.v \
    $(foreach level,albertite_trg trg_channel,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
    $(HANDOFF_SDC) trg_channel_pins.csv
HANDOFF_COPIES := $(BUILD)/$(TOP)/final.gds:albertite_trg.gds $(BUILD)/$(TOP)/final.v:albertite_trg.v \
    $(BUILD)/trg_channel/final.v:trg_channel.v $(TILE_VIEWS)/trg_channel_pins.csv:trg_channel_pins.csv

# The top as sign-off times it, by corner: the kit's cells and SRAM, the
# tile's models and sign-off's own database of the layout
HANDOFF_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/trg_channel_slow.lib
HANDOFF_LIBS_typ  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE_VIEWS)/trg_channel_typ.lib
HANDOFF_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/trg_channel_fast.lib
HANDOFF_TIMED := $(HANDOFF_RUNS)/$(TOP)/layout/final.odb

# Parasitics of each level as its sign-off run extracted them, which must be
# a run of the level's current layout; the top's come from the released
# configuration
HANDOFF_CONFIG_trg_channel   := trg_channel
HANDOFF_CONFIG_albertite_trg := $(TOP)
define handoff_rules
$(HANDOFF_WORK)/$(1).stamp: flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl flow/lib/setup.tcl flow/$(1)/setup.tcl \
        flow/$(1)/scan.tcl $(foreach mode,$(HANDOFF_MODES_$(1)),constraints/$(1).$(mode).sdc) FORCE
	@for file in $(HANDOFF_LAYOUT_$(1)) $(call handoff_parasitics,$(HANDOFF_CONFIG_$(1))); do \
	    test -s $$$$file || { echo "$(1): no $$$$file, make top-gds and run sign-off first"; exit 1; }; \
	done
	@test -n "$$(call signoff_current,$(HANDOFF_CONFIG_$(1)))" || { \
	    echo "$(1): the sign-off run in $(HANDOFF_RUNS)/$(HANDOFF_CONFIG_$(1)) was not made on the current $(BUILD)/$(HANDOFF_CONFIG_$(1))/final.def; run sign-off again"; \
	    exit 1; }
	$$(call update_stamp,$$(filter-out FORCE,$$^) $(HANDOFF_LAYOUT_$(1)) $(call handoff_parasitics,$(HANDOFF_CONFIG_$(1))),$$(TOOL_VERSIONS))
$(HANDOFF)/$(1)_fast.spef: $(HANDOFF_WORK)/$(1).stamp
	@mkdir -p $(HANDOFF)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_RUNS)/$(HANDOFF_CONFIG_$(1))/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef $(HANDOFF)/$(1)_$(corner).spef;)
endef
$(foreach level,trg_channel albertite_trg,$(eval $(call handoff_rules,$(level))))

# Timing models and abstract of the top from the layout and those
# parasitics, one corner a session. The session loads its database relative
# to the design's own build folder.
HANDOFF_PREVIOUS := $(if $(filter albertite_trg,$(TOP)),final,../$(TOP)/final)
$(HANDOFF)/albertite_trg.lef: $(HANDOFF)/albertite_trg_fast.spef
	rm -f $@ $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/albertite_trg_$(corner).lib)
	for corner in $(HANDOFF_CORNERS); do \
	    PARASITICS=$(HANDOFF)/albertite_trg_$$corner.spef $(call handoff_run,albertite_trg,$$corner,$(HANDOFF_PREVIOUS),$(HANDOFF)) \
	        > $(HANDOFF_WORK)/views_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done

# Constraints of one corner and mode with the clock arrival at the port
# registers as numbers
$(HANDOFF)/albertite_trg_%.sdc: $(HANDOFF)/albertite_trg.lef
	MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) SDC=constraints/albertite_trg.$(call handoff_mode,$*).sdc OUT=$@ \
	    LIBS="$(HANDOFF_LIBS_$(call handoff_corner,$*))" \
	    LAYOUT=$(HANDOFF_TIMED) PARASITICS=$(HANDOFF)/albertite_trg_$(call handoff_corner,$*).spef \
	    $(CHECK_PIN) openroad -no_init -threads $(CHECK_THREADS) -exit flow/lib/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# Clock insertion from the clk pin into each corner's model, which the views
# session has just written. The log is the target, so it is kept only when
# the session ends well.
HANDOFF_INSERTION := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/insertion_$(corner).log)
$(HANDOFF_WORK)/insertion_%.log: $(HANDOFF)/albertite_trg.lef flow/lib/handoff_insertion.tcl constraints/albertite_trg.func.sdc
	CORNER=$* SDC=constraints/albertite_trg.func.sdc WORK=$(HANDOFF_WORK) LIBERTY=$(HANDOFF)/albertite_trg_$*.lib \
	    LIBS="$(HANDOFF_LIBS_$*)" LAYOUT=$(HANDOFF_TIMED) PARASITICS=$(HANDOFF)/albertite_trg_$*.spef \
	    $(CHECK_PIN) openroad -no_init -threads $(CHECK_THREADS) -exit flow/lib/handoff_insertion.tcl > $@.partial 2>&1 \
	    || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

# Port slacks of the top under the project's constraints and under the
# handed-off ones: SDC, corner, output
define handoff_slacks
LIBS="$(HANDOFF_LIBS_$(2))" LAYOUT=$(HANDOFF_TIMED) PARASITICS=$(HANDOFF)/albertite_trg_$(2).spef SDC=$(1) OUT=$(3) \
    $(CHECK_PIN) openroad -no_init -threads $(CHECK_THREADS) -exit checks/handoff_slacks.tcl > $(3:.txt=.log) 2>&1 \
    || { tail -n 20 $(3:.txt=.log); rm -f $(3); exit 1; }
endef
HANDOFF_SLACKS := $(HANDOFF_WORK)/slacks
$(HANDOFF_SLACKS)/%.project.txt: $(HANDOFF)/albertite_trg.lef checks/handoff_slacks.tcl
	@mkdir -p $(@D)
	$(call handoff_slacks,constraints/albertite_trg.$(call handoff_mode,$*).sdc,$(call handoff_corner,$*),$@)
$(HANDOFF_SLACKS)/%.handed.txt: $(HANDOFF)/albertite_trg_%.sdc checks/handoff_slacks.tcl
	@mkdir -p $(@D)
	$(call handoff_slacks,$<,$(call handoff_corner,$*),$@)

# Folder, report, pairs of slack files to compare (SDC:project:handed)
handoff_pairs = $(foreach stem,$(2),albertite_trg_$(stem).sdc:$(HANDOFF_SLACKS)/$(stem).project.txt:$(1)/$(stem).handed.txt)
define handoff_check
HANDOFF=$(1) TOP=albertite_trg TECH_LEF=$(LAYOUT_TECH_LEF) FILES="$(HANDOFF_FILES)" CORNERS="$(HANDOFF_CORNERS)" \
    NOTES=doc/integration.rst SLACK_PAIRS="$(3)" \
    $(CHECK_PIN) openroad -no_init -threads $(CHECK_THREADS) -exit flow/lib/handoff_check.tcl > $(2) 2>&1
endef

# Files are copied only when their content differs
.PHONY: handoff-files handoff-check-bad handoff-budget handoff-budget-bad
handoff-files: $(HANDOFF)/trg_channel_fast.spef $(addprefix $(HANDOFF)/,$(HANDOFF_SDC)) $(HANDOFF_INSERTION) \
        $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_SLACKS)/$(stem).project.txt $(HANDOFF_SLACKS)/$(stem).handed.txt)
	@for pair in $(HANDOFF_COPIES); do \
	    cmp -s $${pair%%:*} $(HANDOFF)/$${pair#*:} || cp $${pair%%:*} $(HANDOFF)/$${pair#*:} || exit 1; \
	done
	$(call handoff_check,$(HANDOFF),$(BUILD)/checks/handoff.txt,$(call handoff_pairs,$(HANDOFF_SLACKS),$(HANDOFF_STEMS))) \
	    || { grep -E '^(FAIL|hand-off|Error)' $(BUILD)/checks/handoff.txt; exit 1; }
	grep -E '^(pass|netlist|hand-off)' $(BUILD)/checks/handoff.txt
	grep -h '^insertion' $(HANDOFF_INSERTION)
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
handoff: top-gds
	$(MAKE) handoff-files
	$(MAKE) handoff-budget handoff-budget-bad

# The check on a copy with a pin dropped, another turned, the Metal4
# obstruction and the VDD straps cut short in the abstract, a port renamed in the fast model,
# the typical model's clock insertion 0.1 ns late, the fast functional
# constraints' late clock arrival 50 ps late and an empty constraints file
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff-check-bad: handoff-files
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for name in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF))/$$name $(HANDOFF_BAD)/$$name; done
	rm $(addprefix $(HANDOFF_BAD)/,albertite_trg.lef albertite_trg_fast.lib albertite_trg_typ.lib \
	    albertite_trg_fast.func.sdc albertite_trg_slow.shift.sdc)
	sed -e '/^  PIN trig_arm$$/,/^  END trig_arm$$/d' \
	    -e '/^  PIN trig_strobe$$/,/^  END trig_strobe$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	    -e '/^    LAYER Metal4 ;$$/{n;s/ 1413.72 ;$$/ 1000 ;/}' \
	    -e '/^  PIN VDD$$/,/^  END VDD$$/s/^\(\s*RECT\s\+0\.240*\s\+\S\+\s\+\)2124\.240*\s/\11000 /' \
	    $(HANDOFF)/albertite_trg.lef > $(HANDOFF_BAD)/albertite_trg.lef
	sed 's/pin("smp_valid")/pin("smp_valid_n")/' $(HANDOFF)/albertite_trg_fast.lib > $(HANDOFF_BAD)/albertite_trg_fast.lib
	awk '/timing_type : max_clock_tree_path;/ { late = 1 } \
	    late && /values\("/ { match($$0, /[0-9.]+/); $$0 = sprintf("          values(\"%.5f\");", substr($$0, RSTART, RLENGTH) + 0.1); late = 0 } 1' \
	    $(HANDOFF)/albertite_trg_typ.lib > $(HANDOFF_BAD)/albertite_trg_typ.lib
	awk '/^set late_arrival / { $$3 += 0.05 } 1' $(HANDOFF)/albertite_trg_fast.func.sdc > $(HANDOFF_BAD)/albertite_trg_fast.func.sdc
	touch $(HANDOFF_BAD)/albertite_trg_slow.shift.sdc
	$(call handoff_slacks,$(HANDOFF_BAD)/albertite_trg_fast.func.sdc,fast,$(HANDOFF_BAD)/fast.func.handed.txt)
	! ( $(call handoff_check,$(HANDOFF_BAD),$(BUILD)/checks/handoff_bad.txt,$(call handoff_pairs,$(HANDOFF_BAD),fast.func)) )
	grep -E '^FAIL' $(BUILD)/checks/handoff_bad.txt
	grep -qE '^hand-off check: 9 failures' $(BUILD)/checks/handoff_bad.txt

# The timebase budget of 65% of the period, timed at chip level on the
# hand-off views alone: setup at the slow corner, hold at the fast one.
# Corner, max or min, output folder, override file.
BUDGET := $(BUILD)/budget
define budget_run
CORNER=$(1) SIDE=$(2) HANDOFF=$(HANDOFF) OUT=$(3) NOTES=doc/integration.rst OVERRIDE=$(4) \
    TECH_LEF=$(LAYOUT_TECH_LEF) CELL_LEF=$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef CELL_LIB=$(firstword $(HANDOFF_LIBS_$(1))) \
    $(CHECK_PIN) openroad -no_init -threads $(CHECK_THREADS) -exit checks/budget_timing.tcl > $(3)/$(1).txt 2>&1; \
status=$$?; \
grep -E '^(pass|FAIL|budget|override)' $(3)/$(1).txt; \
exit $$status
endef
handoff-budget: handoff-files
	@mkdir -p $(BUDGET)
	$(call budget_run,slow,max,$(BUDGET),)
	$(call budget_run,fast,min,$(BUDGET),)

# The budget run with the timebase's clock 2 ns early, which must fail setup
handoff-budget-bad: handoff-files
	@mkdir -p $(BUDGET)_bad
	! ( $(call budget_run,slow,max,$(BUDGET)_bad,tests/cases/budget_bad/early_clock.tcl) )
	grep -qE '^FAIL macro to timebase setup' $(BUDGET)_bad/slow.txt

# Floorplan and scan targets on a placed level; the bad settings must fail
CHECK_STAGE ?= 5_repair
LEFS_trg_channel   = $(LAYOUT_TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LEFS_albertite_trg = $(LEFS_trg_channel) $(KIT)/sg13g2_sram/lef/$(SRAM).lef $(TILE_VIEWS)/trg_channel.lef
check-floorplan-%: $(BUILD)/%/$(CHECK_STAGE).odb
	LEVEL=$(call design_of,$*) DEF=$(BUILD)/$*/$(CHECK_STAGE).def LEFS="$(LEFS_$*)" \
	    USED_SPARES="$(if $(filter %_eco,$*),$$(cut -d' ' -f1 $(BUILD)/$*/reports/spares_used.txt))" \
	    openroad -exit checks/floorplan_check.tcl 2>&1 | tee $(BUILD)/$*/reports/floorplan_check.txt | grep -E '^(pass|FAIL|chain|utilization|floorplan)'
check-floorplan: check-floorplan-trg_channel check-floorplan-albertite_trg
check-floorplan-bad: $(BUILD)/trg_channel/$(CHECK_STAGE).odb
	-LEVEL=trg_channel DEF=$(BUILD)/trg_channel/$(CHECK_STAGE).def LEFS="$(LEFS_trg_channel)" \
	    OVERRIDE=tests/cases/floorplan_bad/trg_channel.tcl \
	    openroad -exit checks/floorplan_check.tcl > $(BUILD)/trg_channel/reports/floorplan_check_bad.txt 2>&1
	grep -E '^FAIL' $(BUILD)/trg_channel/reports/floorplan_check_bad.txt
	grep -qE '^floorplan check: [0-9]+ failures' $(BUILD)/trg_channel/reports/floorplan_check_bad.txt

# The top's checked layout against a ceiling of 60%, which it must exceed
check-floorplan-ceiling-bad:
	@test -s $(BUILD)/albertite_trg/$(call check_layout,albertite_trg).def || { echo "no layout of the top"; exit 1; }
	-LEVEL=albertite_trg DEF=$(BUILD)/albertite_trg/$(call check_layout,albertite_trg).def LEFS="$(LEFS_albertite_trg)" \
	    OVERRIDE=tests/cases/floorplan_bad/albertite_trg.tcl \
	    openroad -exit checks/floorplan_check.tcl > $(BUILD)/albertite_trg/reports/floorplan_check_bad.txt 2>&1
	grep -E "^FAIL utilization [0-9.]+ above the release's ceiling of 0.60" $(BUILD)/albertite_trg/reports/floorplan_check_bad.txt

# The layout's own checks on a deliberately broken tile: each must fail
check-flow-bad: $(BUILD)/trg_channel/4_gplace.odb
	$(call pnr_run,trg_channel,bad,4_gplace,-,tests/cases/flow_bad/breaks.tcl) \
	    2>&1 | tee $(BUILD)/trg_channel/logs/flow_bad.log | grep -E '^bad input'
	! ( $(call pnr_unmatched_constraints,$(BUILD)/trg_channel/logs/flow_bad.log) )

# Layout pictures of the routed levels for the run records, under 300 KB
PICTURE_RESOLUTION_trg_channel   := 2.0
PICTURE_RESOLUTION_albertite_trg := 3.5
runs/%.png: $(BUILD)/%/final.def flow/lib/picture.tcl
	LEFS="$(LEFS_$*)" DEF=$< IMAGE=$@ RESOLUTION=$(PICTURE_RESOLUTION_$*) HIDE="$(PICTURE_HIDE_$*)" \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > /dev/null 2>&1
# The top's picture leaves its TopMetal2 straps out, which would cover the
# floorplan; a second picture shows them
PICTURE_HIDE_albertite_trg := TopMetal2
runs/albertite_trg_grid.png: $(BUILD)/albertite_trg/final.def flow/lib/picture.tcl
	LEFS="$(LEFS_albertite_trg)" DEF=$< IMAGE=$@ RESOLUTION=$(PICTURE_RESOLUTION_albertite_trg) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/picture.tcl > /dev/null 2>&1
pictures: runs/trg_channel.png runs/albertite_trg.png runs/albertite_trg_grid.png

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
# design description names: make sim RUN="+case=traffic +rate=3". The SRAMs
# take the test-only model that sign-off names for the macro, so that the
# memory test runs can inject their faults.
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('designs/albertite_trg.json')); print(' '.join(d['files'] + d['bench']['files']))") \
    $(wildcard tb/models/*.v) $(MBIST_MODEL)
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

# Continuous integration, the README's test command: the cases of each
# release against the one before and against the model, the bench of the
# top with coverage and mutants and the tile's bench, the directed runs
# across both resets, the memory test's cases on the RTL with their bad
# inputs, the strict antenna deck's bad input, the tile through global
# placement with its checks and the equivalence proof, and the early
# sign-off of both levels
SIGNOFF  ?= signoff
CI_CORES ?= 8

.PHONY: ci ci-bench ci-early model-test
model-test:
	python3 -m unittest discover -s model -q

ci-bench: model-test
	$(MAKE) check-cases check-cases-bad
	$(SIGNOFF) run signoff/albertite_trg.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/signoff/albertite_trg.ci
	$(SIGNOFF) run signoff/trg_channel.toml --only lock,design,bench -j $(CI_CORES) --out $(BUILD)/signoff/trg_channel.ci

ci-early: $(BUILD)/trg_channel/4_gplace.odb $(BUILD)/albertite_trg/0_synth.v
	$(SIGNOFF) run signoff/trg_channel.toml --early $(BUILD)/trg_channel/4_gplace.def -j $(CI_CORES) --out $(BUILD)/signoff/trg_channel.early
	$(SIGNOFF) run signoff/albertite_trg.toml --early $(BUILD)/albertite_trg/0_synth.v -j $(CI_CORES) --out $(BUILD)/signoff/albertite_trg.early

ci: ci-bench
	$(MAKE) check-resets check-resets-bad
	$(MAKE) check-powerup check-powerup-bad
	$(MAKE) check-directed check-directed-bad
	$(MAKE) check-settle check-settle-bad
	$(MAKE) check-tracker-form check-tracker-form-bad
	$(MAKE) check-mbist-rtl check-mbist-bad check-mbist-cases-bad check-mbist-read-enable-bad check-mbist-writes-bad
	$(MAKE) check-antenna-strict-bad
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad check-flow-bad
	$(MAKE) ci-early

# Project checks beside sign-off: flat timing of the top with its tiles, scan
# shift and the four-state check in the simulator, and the targets that span
# both levels. Each has a bad input that must fail. They read each level's
# routed layout once it exists, else its last placed stage.
CHECKS        := $(BUILD)/checks
SIGNOFF_OUT   := $(BUILD)/signoff
PLACED_STAGE  := 7_eco
check_layout   = $(if $(wildcard $(BUILD)/$(1)/final.def),final,$(PLACED_STAGE))
check_stage    = $(if $(wildcard $(BUILD)/$(1)/final.def),$(FINAL_STAGE_$(1)),$(PLACED_STAGE))
CHECK_LIBS_slow = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
CHECK_LIBS_fast = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
CHECK_VIEWS_trg_channel   :=
CHECK_VIEWS_albertite_trg  = $(TILE_VIEWS)/trg_channel_slow.lib

.PHONY: checks signoff check-level-files check-floorplan-layout check-flat check-flat-bad check-scan check-scan-bad \
    check-x check-x-bad check-compare check-compare-bad check-targets check-targets-bad

# Netlist and parasitics of a level's layout, made again when the layout is newer
define check_level_files
test -f $(BUILD)/$(1)/$(2).def || { echo "$(1): no layout $(BUILD)/$(1)/$(2).def"; exit 1; }
mkdir -p $(CHECKS)/$(1)
if [ ! -s $(CHECKS)/$(1)/$(2).spef ] || [ $(BUILD)/$(1)/$(2).def -nt $(CHECKS)/$(1)/$(2).spef ]; then \
    rm -f $(CHECKS)/$(1)/$(2).spef $(CHECKS)/$(1)/$(2).v; \
    LEFS="$(LEFS_$(1))" LIBS="$(CHECK_LIBS_slow) $(CHECK_VIEWS_$(1))" DEF=$(BUILD)/$(1)/$(2).def \
        SDC=constraints/$(call design_of,$(1)).func.sdc ROUTED=$(if $(filter final,$(2)),1,0) OUT=$(CHECKS)/$(1)/$(2) \
        $(CHECK_PIN) openroad -threads $(CHECK_THREADS) -exit checks/level_parasitics.tcl > $(CHECKS)/$(1)/$(2).log 2>&1 \
        || { tail -n 20 $(CHECKS)/$(1)/$(2).log; rm -f $(CHECKS)/$(1)/$(2).spef; exit 1; }; \
fi
endef
check-level-files:
	$(call check_level_files,trg_channel,$(call check_layout,trg_channel))
	$(call check_level_files,$(TOP),$(call check_layout,$(TOP)))

# Floorplan and scan targets on the layouts that the other checks read
check-floorplan-layout:
	$(MAKE) check-floorplan-trg_channel CHECK_STAGE=$(call check_layout,trg_channel)
	$(MAKE) check-floorplan-$(TOP) CHECK_STAGE=$(call check_layout,$(TOP))

# Flat timing, in the timer alone, which joins each tile's parasitics to the
# top's at the tile pins. It reads sign-off's own netlist and extraction of a
# level where its last run was made on the current routed layout, else the
# files above.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
signoff_current = $(shell python3 -c "import hashlib, json; layout = '$(BUILD)/$(1)/final.def'; \
    inputs = json.load(open('$(SIGNOFF_OUT)/$(1)/report.json'))['inputs']; \
    print('yes' if inputs.get(layout) == hashlib.sha256(open(layout, 'rb').read()).hexdigest() else '')" 2>/dev/null)
flat_netlist = $(if $(call signoff_current,$(1)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(CHECKS)/$(1)/$(call check_layout,$(1)).v)
flat_spef    = $(if $(call signoff_current,$(1)),$(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef,$(CHECKS)/$(1)/$(call check_layout,$(1)).spef)
flat_source  = $(if $(call signoff_current,$(1)),extracted by its sign-off run,$(if $(filter final,$(call check_layout,$(1))),extracted from its routed layout at the rules' nominal RC for both corners,estimated from the placement of $(PLACED_STAGE)))

# Mode, corner, override file, output
define flat_timing_run
MODE=$(1) CORNER=$(2) OVERRIDE=$(3) LIBS="$(CHECK_LIBS_$(2))" \
    TOP_NETLIST=$(call flat_netlist,$(TOP)) TOP_SPEF=$(call flat_spef,$(TOP),$(2)) \
    TILE_NETLIST=$(call flat_netlist,trg_channel) TILE_SPEF=$(call flat_spef,trg_channel,$(2)) \
    PARASITICS="top $(call flat_source,$(TOP)); tile $(call flat_source,trg_channel)" \
    $(CHECK_PIN) sta -no_init -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $(4) 2>&1; \
status=$$?; \
grep -E '^(pass|FAIL|note|clock|flat|netlists|parasitics|override)' $(4); \
if grep -E '^Warning (36[0-9]|471|16[0-9][0-9]):' $(4) | head -5; then \
    echo "$(4): a constraint or a parasitic matches nothing"; status=1; fi; \
exit $$status
endef
FLAT_RUNS := func-slow func-fast shift-slow shift-fast capture-slow capture-fast
check-flat:
	@status=0; for run in $(FLAT_RUNS); do \
	    $(MAKE) --no-print-directory check-flat-$$run || status=1; \
	done; exit $$status
check-flat-%: check-level-files
	$(call flat_timing_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),,$(CHECKS)/flat_$*.txt)
check-flat-bad: check-level-files
	! ( $(call flat_timing_run,func,slow,tests/cases/flat_bad/slow_tile_clock.tcl,$(CHECKS)/flat_bad.txt) )
	grep -q '^FAIL tile u_channel2 insertion' $(CHECKS)/flat_bad.txt

# Scan shift through every chain of both levels' netlists, with cell models
# made from the Liberty and the chain lengths from the flow's reports
$(CHECKS)/cells.v: $(CELL_LIB_SLOW)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIB_SLOW); write_verilog -noattr $@"
define scan_lengths
awk 'NR > 1 { match($$2, /[0-9]+/); bit = substr($$2, RSTART, RLENGTH); for (tile = 0; tile < 4; tile++) print 4 * tile + bit, $$4 }' \
    $(BUILD)/trg_channel/reports/scan_chains.txt > $(1)
awk 'NR > 1 { match($$2, /[0-9]+/); print substr($$2, RSTART, RLENGTH), $$4 }' \
    $(BUILD)/$(TOP)/reports/scan_chains.txt >> $(1)
endef
SCAN_FILES = $(CHECKS)/cells.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
    $(CHECKS)/trg_channel/$(call check_layout,trg_channel).v $(CHECKS)/$(TOP)/$(call check_layout,$(TOP)).v \
    checks/scan_shift_tb.sv
check-scan: check-level-files $(CHECKS)/cells.v
	$(call scan_lengths,$(CHECKS)/scan_lengths.txt)
	$(call check_sim_run,scan_shift_tb,$(SCAN_FILES),+lengths=$(CHECKS)/scan_lengths.txt) 2>&1 \
	    | tee $(CHECKS)/scan_shift.txt | grep -E '^(chain|SCAN-SHIFT|ERROR)'
check-scan-bad: check-level-files $(CHECKS)/cells.v
	$(call scan_lengths,$(CHECKS)/scan_lengths.txt)
	awk '$$1 == 5 { $$2++ } 1' $(CHECKS)/scan_lengths.txt > $(CHECKS)/scan_lengths_bad.txt
	! $(call check_sim_run,scan_shift_tb,$(SCAN_FILES),+lengths=$(CHECKS)/scan_lengths_bad.txt) > $(CHECKS)/scan_shift_bad.txt 2>&1
	grep -E '^SCAN-SHIFT FAIL: 1 of 24 chains' $(CHECKS)/scan_shift_bad.txt

# No control output unknown once both resets have acted, on the RTL
X_DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP).json'))['files']))")
X_FILES = $(X_DESIGN) $(wildcard tb/models/*.v) $(SRAM_MODELS) checks/x_after_reset_tb.sv
check-x:
	@mkdir -p $(CHECKS)
	$(call check_sim_run,x_after_reset_tb,$(X_FILES),) 2>&1 | tee $(CHECKS)/x_after_reset.txt | grep -E '^(X-CHECK|unknown|ERROR)'
check-x-bad:
	@mkdir -p $(CHECKS)
	! $(call check_sim_run,x_after_reset_tb,$(X_FILES),+skip_core_reset) > $(CHECKS)/x_after_reset_bad.txt 2>&1
	grep -E '^X-CHECK FAIL' $(CHECKS)/x_after_reset_bad.txt

# Every output, tile input step and SRAM port equal to release 1.0's RTL in
# every cycle, on random stimulus; 1.0's RTL comes from its freeze commit
# with its modules renamed. Release 1.4 changed the read data of ID[7:4] and
# STATUS[3], which the bench compares with REVISION and with TRIGGERED as the
# specification gives them, and release 2.0 reads REVISION 2 there and
# changes no other output in any cycle. Release 2.1 reads REVISION 3, and
# its sample port waits after a core reset until s_axi_aresetn is seen high,
# so release 1.0 is given only the pairs that it takes; given every pair,
# it must differ. Release 2.2's two mends (the burst's end at y = 0 and the
# record read across a three-edge core reset) and release 2.3's threshold
# tracker (a burst's end once the input is back at its level before it) are
# applied to release 1.0's RTL, the first two from their commits and the
# tracker from a committed patch of release 1.0's files (its context there
# differs), since they change outputs where release 1.0 was wrong. The bad inputs must fail it: the deskew ring's address read from the old tap setting, two mutants that the
# bench leaves alive in sign-off (drawn there in one channel, made here in
# all four): entry 4's gate open in every cycle outside reset, and the
# qualifier's bounds gate with its enable inverted. Two more must fail on the
# read data alone: TRIGGERED cleared while the arm register holds 1 in place
# of at an arm edge, and an arm edge at the strobe's edge winning over the
# strobe. Releases 1.3 to 2.0 compare from their own commits.
RELEASE_1_0_RTL := 109a51b
RELEASE_2_2_MENDS := 4cdd918 311e693
RELEASE_2_3_MEND  := tests/cases/compare_mend/release10_tracker.patch
COMPARE         := $(CHECKS)/release_compare
COMPARE_SEEDS   := 1 2 3 4
COMPARE_RELEASE ?= 2.1
COMPARE_DESIGN_2.1   := designs/albertite_trg.json
COMPARE_REVISION_2.1 := 3
COMPARE_BADS_2.1     := tap entry bounds arm_level arm_wins
COMPARE_RTL := $(if $(COMPARE_DESIGN_$(COMPARE_RELEASE)),$(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(COMPARE_DESIGN_$(COMPARE_RELEASE))'))['files']))"))
define release_1_0_rtl
test -n "$(COMPARE_RTL)" || { echo "no RTL for release $(COMPARE_RELEASE)"; exit 1; }
rm -rf $(COMPARE)/r10 && mkdir -p $(COMPARE)/r10
git archive $(RELEASE_1_0_RTL) rtl | tar -x -C $(COMPARE)/r10
git diff $(RELEASE_2_2_MENDS) -- rtl/trg_axi_slave.sv rtl/trg_hysteresis.sv | patch -s -d $(COMPARE)/r10 -p1
patch -s -d $(COMPARE)/r10 -p1 < $(RELEASE_2_3_MEND)
sed -E -i 's/\b(trg_[a-z_]+|albertite_trg)\b/r10_\1/g' $(COMPARE)/r10/rtl/*.sv
endef
COMPARE_FILES = $(wildcard tb/models/*.v) $(SRAM_MODELS) $(COMPARE)/r10/rtl/*.sv checks/release_compare_tb.sv
compare_run = $(call check_sim_run,release_compare_tb,$(1) $(COMPARE_FILES),+seed=$(2) +revision=$(COMPARE_REVISION_$(COMPARE_RELEASE)))
check-compare:
	$(release_1_0_rtl)
	@status=0; for seed in $(COMPARE_SEEDS); do \
	    $(call compare_run,$(COMPARE_RTL),$$seed) > $(COMPARE)/seed_$$seed.txt 2>&1 || status=1; \
	    grep -E '^(compared|COMPARE)' $(COMPARE)/seed_$$seed.txt || { tail -n 3 $(COMPARE)/seed_$$seed.txt; status=1; }; \
	    grep -q '^COMPARE PASS' $(COMPARE)/seed_$$seed.txt || status=1; \
	done; exit $$status
check-compare-bad:
	$(release_1_0_rtl)
	@status=0; for bad in $(COMPARE_BADS_$(COMPARE_RELEASE)); do \
	    rm -rf $(COMPARE)/bad_$$bad && mkdir -p $(COMPARE)/bad_$$bad && cp $(COMPARE_RTL) $(COMPARE)/bad_$$bad/ || exit 1; \
	    expect='^COMPARE FAIL: [0-9]+ cycles differ from release 1.0'; \
	    case $$bad in \
	    tap) sed -i 's/- tap_next\[3:0\]/- tap_q[3:0]/' $(COMPARE)/bad_$$bad/trg_deskew.sv ;; \
	    entry) sed -i "s/== 4'(index)) || !rst_n)/== 4'(index)) || (index == 4 ? rst_n : !rst_n))/" $(COMPARE)/bad_$$bad/trg_deskew.sv ;; \
	    bounds) sed -i 's/(settings_written || !core_ready),/(!(settings_written || !core_ready)),/' $(COMPARE)/bad_$$bad/trg_qualifier.sv ;; \
	    arm_level) sed -i 's/end else if (arm_edge) begin/end else if (arm_q) begin/' $(COMPARE)/bad_$$bad/trg_trigger.sv ;; \
	    arm_wins) sed -i 's/end else if (fire) begin/end else if (fire \&\& !arm_edge) begin/' $(COMPARE)/bad_$$bad/trg_trigger.sv ;; \
	    esac; \
	    case $$bad in arm_*) expect='^COMPARE FAIL: [0-9]+ cycles of read data differ from the specification' ;; esac; \
	    changed=0; for file in $(COMPARE_RTL); do cmp -s $$file $(COMPARE)/bad_$$bad/$${file##*/} || changed=1; done; \
	    if [ $$changed = 0 ]; then echo "check-compare-bad: the $$bad change found nothing to change"; status=1; continue; fi; \
	    ! $(call compare_run,$(addprefix $(COMPARE)/bad_$$bad/,$(notdir $(COMPARE_RTL))),1) \
	        > $(COMPARE)/bad_$$bad.txt 2>&1 || status=1; \
	    grep -E "$$expect" $(COMPARE)/bad_$$bad.txt | sed "s/^/$$bad: /" || status=1; \
	    case $$bad in arm_*) if grep -E '^COMPARE FAIL: [0-9]+ cycles differ from release 1.0' $(COMPARE)/bad_$$bad.txt; then \
	        echo "$$bad: the change reached more than the read data"; status=1; fi ;; esac; \
	done; \
	! $(call compare_run,$(COMPARE_RTL),1) +unmasked > $(COMPARE)/bad_unmasked.txt 2>&1 || status=1; \
	grep -E '^COMPARE FAIL: [0-9]+ cycles differ from release 1.0' $(COMPARE)/bad_unmasked.txt | sed "s/^/unmasked: /" || status=1; \
	exit $$status

# The tile's own clock insertion from its layout's report, and the two
# levels' static IR drop added up from their sign-off reports
check-targets:
	python3 checks/level_targets.py \
	    --tile-latency $(BUILD)/trg_channel/reports/$(call check_stage,trg_channel).latency_slow.rpt \
	    --tile-report $(SIGNOFF_OUT)/trg_channel/report.json --tile-layout $(BUILD)/trg_channel/final.def \
	    --top-report $(SIGNOFF_OUT)/$(TOP)/report.json --top-layout $(BUILD)/$(TOP)/final.def
check-targets-bad:
	! python3 checks/level_targets.py --tile-latency tests/cases/targets_bad/trg_channel.latency.rpt \
	    --tile-report tests/cases/targets_bad/trg_channel.report.json --tile-layout tests/cases/targets_bad/trg_channel.def \
	    --top-report tests/cases/targets_bad/albertite_trg.report.json --top-layout tests/cases/targets_bad/albertite_trg.def \
	    > $(CHECKS)/level_targets_bad.txt
	grep -E '^FAIL' $(CHECKS)/level_targets_bad.txt
	grep -qE '^level targets: 2 failures' $(CHECKS)/level_targets_bad.txt

# Worst paths of the signed-off layouts: sign-off's netlist and extraction,
# timed again with every path's input pins, and written up in runs/. Sign-off
# times the cells with the kit's own Liberty (its configurations' corners),
# so the same files are read here. setupreg sessions take the register to
# register paths alone.
WORST_PATHS := $(CHECKS)/worst_paths
WORST_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
WORST_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
worst_libs = $(WORST_LIBS_$(2)) $(if $(filter albertite_trg%,$(1)),$(TILE_VIEWS)/trg_channel_$(2).lib)
WORST_SESSIONS := trg_channel-func-slow-setup-5 trg_channel-func-slow-setupreg-5 trg_channel-func-fast-hold-1 \
    trg_channel-shift-fast-hold-1 $(TOP)-func-slow-setup-5 $(TOP)-func-slow-setupreg-5 \
    $(TOP)-func-fast-hold-1 $(TOP)-shift-fast-hold-1

.PHONY: worst-paths worst-paths-current worst-paths-bad

# Level, mode, corner, check, path count, parasitics, output without suffix
define worst_paths_run
LEVEL=$(call design_of,$(1)) MODE=$(2) CORNER=$(3) CHECK=$(4) COUNT=$(5) LIBS="$(call worst_libs,$(1),$(3))" \
    NETLIST=$(SIGNOFF_OUT)/$(1)/layout/final.v SPEF=$(6) \
    SIGNOFF_REPORT=$(SIGNOFF_OUT)/$(1)/timing/$(2)/$(SIGNOFF_CORNER_$(3))/$(patsubst setupreg,setup,$(4)).rpt OUT=$(7).rpt \
    $(CHECK_PIN) sta -no_init -threads $(CHECK_THREADS) -exit checks/worst_paths.tcl > $(7).log 2>&1; \
status=$$?; grep -E '^(pass|FAIL)' $(7).log || { tail -n 5 $(7).log; status=1; }; \
exit $$status
endef
worst-paths:
	@status=0; for session in $(WORST_SESSIONS); do \
	    $(MAKE) --no-print-directory worst-paths-$$session || status=1; \
	done; exit $$status
	python3 checks/worst_paths.py --out runs/worst_paths.rst \
	    --liberty $(word 1,$(WORST_LIBS_slow)) $(CELL_LIB_SLOW) \
	    --layout trg_channel $(BUILD)/trg_channel/final.def --layout $(TOP) $(BUILD)/$(TOP)/final.def \
	    $(foreach session,$(WORST_SESSIONS),--session $(subst -, ,$(session)) $(WORST_PATHS)/$(session))
worst-paths-current:
	@mkdir -p $(WORST_PATHS)
	@$(if $(and $(call signoff_current,trg_channel),$(call signoff_current,$(TOP))),true, \
	    echo "worst paths: sign-off's last run is not of each level's current layout"; exit 1)
worst-paths-%: worst-paths-current
	$(call worst_paths_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(word 4,$(subst -, ,$*)),$(word 5,$(subst -, ,$*)),$(SIGNOFF_OUT)/$(word 1,$(subst -, ,$*))/parasitics/$(SIGNOFF_CORNER_$(word 3,$(subst -, ,$*))).spef,$(WORST_PATHS)/$*)

# The fast corner's parasitics in the slow corner's session must part it from
# sign-off, a path report cut short must stop the write-up, and so must a
# port path in a register-to-register session
worst-paths-bad: worst-paths-current
	! ( $(call worst_paths_run,trg_channel,func,slow,setup,5,$(SIGNOFF_OUT)/trg_channel/parasitics/$(SIGNOFF_CORNER_fast).spef,$(WORST_PATHS)/bad_corner) )
	grep -q '^FAIL setup worst slack' $(WORST_PATHS)/bad_corner.log
	! python3 checks/worst_paths.py --out $(WORST_PATHS)/bad_cut.rst --liberty $(word 1,$(WORST_LIBS_slow)) $(CELL_LIB_SLOW) \
	    --session trg_channel func slow setup 5 tests/cases/worst_paths_bad/cut > $(WORST_PATHS)/bad_cut.txt 2>&1
	grep -q '^FAIL' $(WORST_PATHS)/bad_cut.txt
	! python3 checks/worst_paths.py --out $(WORST_PATHS)/bad_port.rst --liberty $(word 1,$(WORST_LIBS_slow)) $(CELL_LIB_SLOW) \
	    --session trg_channel func slow setupreg 1 tests/cases/worst_paths_bad/port > $(WORST_PATHS)/bad_port.txt 2>&1
	grep -q '^FAIL .* no register-to-register setup path' $(WORST_PATHS)/bad_port.txt

# Timing effect of the metal fill: make fill-timing
include checks/fill_timing.mk

# Memory test bench and the test-only SRAM model: make check-mbist, check-sram-model
include checks/mbist.mk

# The top's pins against release 1.2's: make check-pins-1.2
include checks/pins.mk

# Scan capture and the exit from shift mode: make check-capture check-shift-exit
include checks/capture.mk

# Supply current from simulated activity: make power-shift, power-mbist
include checks/power.mk

# Release 1.4's cases against release 1.3's: make check-cases
include checks/cases.mk

# Host transfers across both resets: make check-resets
include checks/resets.mk

# Strict antenna deck on the released top
include checks/antenna.mk

# Paths through the clear and preset arcs of the top with its tiles flat:
# make check-clear-arcs
include checks/clear_arcs.mk

# Cell area by unit and kind at synthesis and routed: make report-area
include checks/area.mk

# The sample port and host transfers from power-up and across each reset,
# on the RTL and both netlists: make check-powerup
include checks/powerup.mk

# A burst's end on a quiet input, with tracking on and with a low threshold
# programmed to 0, and a record read across the minimum core reset, on the
# RTL, and on the RTL with release 2.1's hysteresis and AXI slave as the bad
# input: make check-directed check-directed-bad
include checks/directed.mk

# With tracking on, a burst's end once the input is back at its level before
# the burst, on the RTL, and on release 2.2's tracker as the bad input:
# make check-settle check-settle-bad
include checks/settle.mk

# The threshold tracker's present operator forms proved equal to release
# 2.3's first form: make check-tracker-form check-tracker-form-bad
include checks/tracker_form.mk

# Power by cell class and unit from sign-off's per-instance report; a row
# with a field missing must stop the tables
.PHONY: power-tables-bad
power-tables-bad:
	@mkdir -p $(CHECKS)
	! python3 checks/power_by_unit.py --run bad tests/cases/power_bad/instances.tsv \
	    --out $(CHECKS)/power_bad.rst > $(CHECKS)/power_bad.txt 2>&1
	grep -E '^FAIL .*:3: 5 fields' $(CHECKS)/power_bad.txt

# Every check and its bad input; each runs, and the target fails if any
# failed. The bad floorplan settings are tried on the tile's checked layout,
# so that no stage is built again.
CHECK_RUNS := check-floorplan-layout check-flat check-scan check-capture check-shift-exit check-x check-compare \
    check-mbist check-sram-model check-targets worst-paths fill-timing check-floorplan-bad check-flat-bad check-scan-bad \
    check-capture-bad check-shift-exit-bad check-x-bad check-compare-bad check-mbist-bad check-mbist-cases-bad \
    check-sram-model-bad check-targets-bad worst-paths-bad fill-timing-bad power-tables-bad check-area-bad \
    check-powerup check-powerup-netlists check-powerup-netlists-four-state check-powerup-netlists-divider check-powerup-bad check-floorplan-ceiling-bad \
    report-area report-area-gap \
    power-shift power-mbist power-mbist-stream power-mbist-estimate power-shift-bad power-mbist-bad \
    power-mbist-estimate-bad power-parasitics-bad check-pins-1.2 check-pins-1.2-bad check-pins-script \
    check-mbist-read-enable-bad check-mbist-writes-bad check-scan-sram-bad \
    check-antenna-strict check-antenna-strict-bad check-cases check-cases-bad \
    check-clear-arcs check-clear-arcs-bad check-resets check-resets-bad check-directed check-directed-bad \
    check-settle check-settle-bad check-tracker-form check-tracker-form-bad
checks:
	@status=0; for target in $(CHECK_RUNS); do \
	    $(MAKE) --no-print-directory $$target CHECK_STAGE=$(call check_layout,trg_channel) \
	        || { echo "checks: $$target failed"; status=1; }; \
	done; exit $$status

# Both levels from synthesis to GDS, sign-off of each, and the project's
# checks; every step runs, and the target fails if any failed
SIGNOFF_CORES ?= 8
# --record writes each run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) tile-gds
	$(MAKE) top-gds
	status=0; \
	$(SIGNOFF) run signoff/trg_channel.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	$(SIGNOFF) run signoff/albertite_trg.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Release of both levels after the layouts: every check, with the release
# bars, where no item may stand open. Each level's run has its own folder,
# so that the sign-off runs above stay as the hand-off and checks read them.
.PHONY: release
release:
	$(MAKE) tile-gds
	$(MAKE) top-gds
	status=0; \
	$(SIGNOFF) run signoff/trg_channel.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/trg_channel.release || status=1; \
	$(SIGNOFF) run signoff/albertite_trg.toml --release -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/albertite_trg.release || status=1; \
	exit $$status
