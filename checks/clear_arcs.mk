# Paths from the reset synchronizers through clear and preset arcs, timed
# flat on the top with its tiles: setup at the slow corner, hold at the fast
# one. Sign-off times the clear pins for recovery and removal only.

.PHONY: check-clear-arcs check-clear-arcs-bad

CLEAR_ARCS      := $(CHECKS)/clear_arcs
CLEAR_ARCS_BAD  := $(CHECKS)/clear_arcs_bad
CLEAR_ARCS_DATA ?= checks/clear_arcs_data.txt

# The current top as the flat timing check reads it, unless given
CLEAR_ARCS_TOP_NETLIST    ?= $(call flat_netlist,$(TOP))
CLEAR_ARCS_TOP_SPEF_slow  ?= $(call flat_spef,$(TOP),slow)
CLEAR_ARCS_TOP_SPEF_fast  ?= $(call flat_spef,$(TOP),fast)
CLEAR_ARCS_TILE_NETLIST   ?= $(call flat_netlist,trg_channel)
CLEAR_ARCS_TILE_SPEF_slow ?= $(call flat_spef,trg_channel,slow)
CLEAR_ARCS_TILE_SPEF_fast ?= $(call flat_spef,trg_channel,fast)

# Release 1.4, laid out as sign-off's output folder. Its top is built from
# its own commit in a folder of its own and signed off there for its netlist
# and parasitics. Its tile is release 2.1's, unchanged from release 1.3 to
# 2.1, so that layout is copied in from the build of release 2.1's top (its
# stages' inputs are the same, and make keeps them). The tile's sign-off
# netlist and parasitics are this tree's, whose pins and abstract are
# release 2.1's.
RELEASE_1_4 := 853efa1
R14_BUILD   := $(BUILD)/release14
R14_SIGNOFF ?= $(R14_BUILD)/signoff
R14_TOP     := $(R14_SIGNOFF)/albertite_trg_eco
R14_TILE    := $(R14_SIGNOFF)/trg_channel
.PHONY: release14-signoff
release14-signoff: $(RELEASE21)/base.done
	test -s $(SIGNOFF_OUT)/trg_channel/layout/final.v || { echo "release14-signoff: no sign-off of the tile in $(SIGNOFF_OUT)"; exit 1; }
	test -s $(BUILD)/trg_channel/final.gds || { echo "release14-signoff: no tile layout in $(BUILD)"; exit 1; }
	rm -rf $(R14_BUILD)
	mkdir -p $(R14_BUILD)/src $(R14_BUILD)/build $(R14_TILE)
	git archive $(RELEASE_1_4) | tar -x -C $(R14_BUILD)/src
	ln -s $(abspath $(R14_BUILD)/build) $(R14_BUILD)/src/build
	cp -a $(RELEASE21)/build/trg_channel $(R14_BUILD)/build/
	$(MAKE) -C $(R14_BUILD)/src eco-gds > $(R14_BUILD)/layout.log 2>&1 || { tail -n 20 $(R14_BUILD)/layout.log; exit 1; }
	! grep -E 'LEVEL=trg_channel STAGE=' $(R14_BUILD)/layout.log \
	    || { echo "release14-signoff: the tile's layout was built again"; exit 1; }
	cd $(R14_BUILD)/src && $(SIGNOFF) run signoff/albertite_trg_eco.toml --only slack -j $(SIGNOFF_CORES) \
	    --out $(abspath $(R14_TOP)) > $(abspath $(R14_BUILD))/signoff.log 2>&1; \
	    grep -q 'SIGNOFF PARTIAL' $(abspath $(R14_BUILD))/signoff.log || { tail -n 5 $(abspath $(R14_BUILD))/signoff.log; exit 1; }
	cp -a $(SIGNOFF_OUT)/trg_channel/layout $(SIGNOFF_OUT)/trg_channel/parasitics $(R14_TILE)/

# Corner, report folder, don't-care list, top netlist and parasitics, tile
# netlist and parasitics. The summary judges the session's log and tables.
define clear_arcs_run
rm -f $(2)/$(1).*
CORNER=$(1) OUT=$(2) DATA=$(3) INTERFACE=doc/interface.rst LIBS="$(CHECK_LIBS_$(1))" \
    TOP_NETLIST=$(4) TOP_SPEF=$(5) TILE_NETLIST=$(6) TILE_SPEF=$(7) \
    $(CHECK_PIN) sta -no_init -threads $(CHECK_THREADS) -exit checks/clear_arcs.tcl > $(2)/$(1).log 2>&1 || true
grep -E '^(netlists|parasitics|synchronizer|clear|paths)' $(2)/$(1).log || true
endef

check-clear-arcs:
	$(if $(filter $(CHECKS)/%,$(CLEAR_ARCS_TOP_NETLIST) $(CLEAR_ARCS_TILE_NETLIST)),$(MAKE) --no-print-directory check-level-files)
	@mkdir -p $(CLEAR_ARCS)
	$(call clear_arcs_run,slow,$(CLEAR_ARCS),$(CLEAR_ARCS_DATA),$(CLEAR_ARCS_TOP_NETLIST),$(CLEAR_ARCS_TOP_SPEF_slow),$(CLEAR_ARCS_TILE_NETLIST),$(CLEAR_ARCS_TILE_SPEF_slow))
	$(call clear_arcs_run,fast,$(CLEAR_ARCS),$(CLEAR_ARCS_DATA),$(CLEAR_ARCS_TOP_NETLIST),$(CLEAR_ARCS_TOP_SPEF_fast),$(CLEAR_ARCS_TILE_NETLIST),$(CLEAR_ARCS_TILE_SPEF_fast))
	python3 checks/clear_arcs.py $(CLEAR_ARCS) --label $(CLEAR_ARCS_TOP_NETLIST) | tee $(CLEAR_ARCS)/summary.txt

# Release 1.4 must fail on the MC-7 paths, from a record read's done flag
# through its clear arc to the AXI slave's state and read valid. A list that
# takes the read valid as don't-care must fail on it.
R14_FILES = $(R14_TOP)/layout/final.v $(R14_TILE)/layout/final.v \
    $(foreach level,$(R14_TOP) $(R14_TILE),$(foreach corner,slow fast,$(level)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))
clear_arcs_r14 = $(call clear_arcs_run,$(1),$(2),$(3),$(R14_TOP)/layout/final.v,$(R14_TOP)/parasitics/$(SIGNOFF_CORNER_$(1)).spef,$(R14_TILE)/layout/final.v,$(R14_TILE)/parasitics/$(SIGNOFF_CORNER_$(1)).spef)
check-clear-arcs-bad:
	@for file in $(R14_FILES); do test -s $$file || { $(MAKE) --no-print-directory release14-signoff; break; }; done
	@for file in $(R14_FILES); do test -s $$file || { echo "check-clear-arcs-bad: no $$file"; exit 1; }; done
	@mkdir -p $(CLEAR_ARCS_BAD)/release14 $(CLEAR_ARCS_BAD)/control
	$(call clear_arcs_r14,slow,$(CLEAR_ARCS_BAD)/release14,$(CLEAR_ARCS_DATA))
	$(call clear_arcs_r14,fast,$(CLEAR_ARCS_BAD)/release14,$(CLEAR_ARCS_DATA))
	@if python3 checks/clear_arcs.py $(CLEAR_ARCS_BAD)/release14 --label "release 1.4" > $(CLEAR_ARCS_BAD)/release14/summary.txt; then \
	    echo "check-clear-arcs-bad: release 1.4 passed"; exit 1; fi
	grep -vE '^FAIL' $(CLEAR_ARCS_BAD)/release14/summary.txt
	@for endpoint in state_q s_axi_rvalid; do \
	    grep -E "^FAIL slow setup: u_axi_slave/$$endpoint, .* through u_spine[0-3]/u_record_writer/read_done\S*/RESET_B " \
	        $(CLEAR_ARCS_BAD)/release14/summary.txt \
	        || { echo "check-clear-arcs-bad: release 1.4 failed, but not on u_axi_slave/$$endpoint from read_done"; exit 1; }; \
	done
	$(call clear_arcs_r14,slow,$(CLEAR_ARCS_BAD)/control,tests/cases/clear_arcs_bad/dont_care.txt)
	@if python3 checks/clear_arcs.py $(CLEAR_ARCS_BAD)/control --corners slow --label "read valid as don't-care" \
	    > $(CLEAR_ARCS_BAD)/control/summary.txt; then echo "check-clear-arcs-bad: the control list passed"; exit 1; fi
	grep -E "^FAIL slow setup: don't-care pattern u_axi_slave/s_axi_rvalid\S* .* takes control state: u_axi_slave/s_axi_rvalid" \
	    $(CLEAR_ARCS_BAD)/control/summary.txt \
	    || { echo "check-clear-arcs-bad: the control list failed for another reason"; exit 1; }
	@echo "check-clear-arcs-bad: both bad inputs fail as expected"
