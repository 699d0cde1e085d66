# Supply current of the macro from simulated activity at the typical corner.
# The simulator runs both levels' routed netlists with the cell models made
# from the Liberty, and the timer reads the top with its four tiles linked
# as modules, sign-off's typical parasitics and the activity file. The
# memory test's SRAM share is also estimated from the SRAM's Liberty alone.
POWER         := $(CHECKS)/power
POWER_SUPPLY  := 1.20
SRAM_LIB_TYP   = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
POWER_LIBS     = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_TYP)
SIGNOFF_CORNER_typ := typ_1p20V_25C

# Netlists and parasitics; a later netlist is given on the command line
POWER_TOP_NETLIST  ?= $(call flat_netlist,$(TOP))
POWER_TILE_NETLIST ?= $(call flat_netlist,trg_channel)
POWER_TOP_SPEF     ?= $(call flat_spef,$(TOP),typ)
POWER_TILE_SPEF    ?= $(call flat_spef,trg_channel,typ)
POWER_PARASITICS   ?= top $(call flat_source,$(TOP)); tile $(call flat_source,trg_channel)
POWER_SIM_FILES     = $(CHECKS)/cells.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST)

# Shift: 300 cycles of random data once every chain is full, the first 20
# of them also timed one by one
POWER_WINDOW  ?= 300
POWER_CYCLES  ?= 20
POWER_SEED    ?= 1
POWER_MIN_ANNOTATED := 95
POWER_BIN     := 0.1

.PHONY: power-shift power-shift-random power-shift-toggle power-shift-bad power-parasitics-bad power-mbist power-mbist-stream \
    power-mbist-bad power-mbist-estimate power-mbist-estimate-bad

# Testbench top, files, plusargs, activity file (written as .vcd, kept as .vcd.gz), log
define power_sim
rm -f $(4) $(4).gz
$(call check_sim_run,$(1),$(2),$(3) +vcd=$(4)) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
grep -E '^(window|SHIFT-POWER|MBIST)' $(5) || true
test -s $(4) || { echo "FAIL $(4): the testbench wrote no activity"; exit 1; }
endef

# Activity file, period, cycles, stem of the files of one cycle
define power_cycles
rm -f $(4)_*.vcd.gz
$(if $(filter-out 0,$(3)),$(CHECK_PIN) python3 checks/vcd_cycles.py --vcd $(1) --period $(2) --cycles $(3) --out $(4))
endef

# Case, mode, period, activity file, scope, files of one cycle, report
define power_run
rm -f $(7); \
CASE=$(1) MODE=$(2) PERIOD=$(3) VCD=$(4) SCOPE=$(5) CYCLE_VCDS="$(6)" OUT=$(7) SUPPLY=$(POWER_SUPPLY) \
    LIBS="$(POWER_LIBS)" TOP_NETLIST=$(POWER_TOP_NETLIST) TILE_NETLIST=$(POWER_TILE_NETLIST) \
    TOP_SPEF=$(POWER_TOP_SPEF) TILE_SPEF=$(POWER_TILE_SPEF) PARASITICS="$(POWER_PARASITICS)" \
    MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) PROFILE_BIN=$(POWER_BIN) WORKLOAD_REPORT=$(SIGNOFF_OUT)/$(TOP)/report.json \
    $(CHECK_PIN) sta -no_init -threads $(CHECK_THREADS) -exit checks/activity_power.tcl > $(7:.txt=.log) 2>&1; \
status=$$?; \
grep -E '^(pass|FAIL|power)' $(7:.txt=.log) || tail -n 5 $(7:.txt=.log); \
test -s $(7) || status=1; \
exit $$status
endef

# The SRAMs priced by their own accesses in the activity file, beside the
# timer's figure: activity file, report
define power_sram
$(CHECK_PIN) python3 checks/sram_test_power.py accesses --vcd $(1) --liberty $(SRAM_LIB_TYP) --cell $(SRAM) --srams 4 \
    --supply $(POWER_SUPPLY) --report $(2) > $(2).sram || { cat $(2).sram; rm -f $(2); exit 1; }
cat $(2).sram >> $(2) && rm $(2).sram
grep -E '^(SRAMs by|total with)' $(2)
endef

# Pattern: random, or toggle, where every scan flop changes in every cycle
define power_shift
@mkdir -p $(POWER)
$(call scan_lengths,$(POWER)/scan_lengths.txt)
$(call power_sim,shift_power_tb,$(POWER_SIM_FILES) checks/shift_power_tb.sv,+lengths=$(POWER)/scan_lengths.txt \
    +window=$(POWER_WINDOW) +pattern=$(1) +seed=$(POWER_SEED),$(POWER)/shift_$(1).vcd,$(POWER)/shift_$(1)_sim.log)
$(call power_cycles,$(POWER)/shift_$(1).vcd,40,$(2),$(POWER)/shift_$(1)_cycle)
gzip -1 -f $(POWER)/shift_$(1).vcd
$(call power_run,shift_$(1),shift,40,$(POWER)/shift_$(1).vcd.gz,shift_power_tb/dut,$$(ls $(POWER)/shift_$(1)_cycle_*.vcd.gz 2> /dev/null),$(CHECKS)/power_shift_$(1).txt)
rm -f $(POWER)/shift_$(1)_cycle_*.vcd.gz
$(call power_sram,$(POWER)/shift_$(1).vcd.gz,$(CHECKS)/power_shift_$(1).txt)
endef

power-shift:
	@status=0; for pattern in random toggle; do \
	    $(MAKE) --no-print-directory power-shift-$$pattern || status=1; \
	done; exit $$status
power-shift-random: check-level-files $(CHECKS)/cells.v
	$(call power_shift,random,$(POWER_CYCLES))
power-shift-toggle: check-level-files $(CHECKS)/cells.v
	$(call power_shift,toggle,0)

# The shift activity read under a scope that names none of its pins, and
# under the functional constraints, whose clock is not the file's: each must
# fail before it gives a figure
power-shift-bad: check-level-files
	test -s $(POWER)/shift_random.vcd.gz || $(MAKE) --no-print-directory power-shift-random
	! ( $(call power_run,bad_scope,shift,40,$(POWER)/shift_random.vcd.gz,dut,,$(POWER)/bad_scope.txt) )
	grep -E '^FAIL activity: 0 pins annotated' $(POWER)/bad_scope.txt
	! grep -E '^total ' $(POWER)/bad_scope.txt
	! ( $(call power_run,bad_mode,func,40,$(POWER)/shift_random.vcd.gz,shift_power_tb/dut,,$(POWER)/bad_mode.txt) )
	grep -E '^FAIL read_vcd .*vcd period .* differs from SDC clock period' $(POWER)/bad_mode.txt
	@echo "power-shift-bad: both bad inputs failed as they must"

# The tiles' parasitics cut after their first net, so that the tiles' other
# loaded drivers are unannotated: the report must stop
POWER_BAD_TILE_SPEF := $(POWER)/tile_one_net.spef
power-parasitics-bad: POWER_TILE_SPEF = $(POWER_BAD_TILE_SPEF)
power-parasitics-bad: check-level-files
	test -s $(POWER)/shift_random.vcd.gz || $(MAKE) --no-print-directory power-shift-random
	awk '{ print } /^\*END/ { exit }' $(call flat_spef,trg_channel,typ) > $(POWER_BAD_TILE_SPEF)
	! ( $(call power_run,bad_parasitics,shift,40,$(POWER)/shift_random.vcd.gz,shift_power_tb/dut,,$(POWER)/bad_parasitics.txt) )
	grep -E '^FAIL parasitics: [0-9]+ loaded drivers unannotated' $(POWER)/bad_parasitics.txt
	! grep -E '^total ' $(POWER)/bad_parasitics.txt
	rm -f $(POWER_BAD_TILE_SPEF)

# The memory test started through the register file, with the samples held
# as on a tester (MBIST_SAMPLES=held) or streamed at full rate through the
# test (stream). Another testbench can stand in:
#   make power-mbist MBIST_TB="tb/FILE.sv" POWER_TOP_NETLIST=... POWER_TOP_SPEF=...
# The testbench instantiates albertite_trg as dut, takes +vcd=FILE, opens
# the dump ($$dumpvars(0, dut, marker)) at a time when nothing switches and
# changes its marker when the window closes; it never turns the dump off.
# The file is cut where the marker changes, since the bench runs on to read
# the results.
MBIST_TB          ?= checks/mbist_power_tb.sv
MBIST_TB_TOP      ?= $(basename $(notdir $(firstword $(MBIST_TB))))
MBIST_PASS        ?= ^MBIST-POWER PASS
MBIST_MARKER      ?= window_end
MBIST_SAMPLES     ?= held
MBIST_PLUSARGS    ?= +period_ns=$(MBIST_PERIOD) +samples=$(MBIST_SAMPLES)
MBIST_SRAM_MODELS ?= $(SRAM_MODELS)
MBIST_SIM_FILES    = $(filter-out $(SRAM_MODELS),$(POWER_SIM_FILES)) $(MBIST_SRAM_MODELS) $(MBIST_TB)
MBIST_MODE        ?= func
MBIST_PERIOD      ?= 7.111
MBIST_CYCLES      ?= 20
MBIST_STEM        ?= mbist$(if $(filter-out held,$(MBIST_SAMPLES)),_$(MBIST_SAMPLES))
MBIST_REPORT      ?= $(CHECKS)/power_$(MBIST_STEM).txt
power-mbist: check-level-files $(CHECKS)/cells.v
	@test -s $(firstword $(MBIST_TB)) || { echo "FAIL power-mbist: no testbench $(MBIST_TB)"; exit 1; }
	@mkdir -p $(POWER)
	rm -f $(MBIST_REPORT) $(POWER)/$(MBIST_STEM).vcd.gz
	$(call power_sim,$(MBIST_TB_TOP),$(MBIST_SIM_FILES),$(MBIST_PLUSARGS),$(POWER)/$(MBIST_STEM).vcd,$(POWER)/$(MBIST_STEM)_sim.log)
	grep -q -E '$(MBIST_PASS)' $(POWER)/$(MBIST_STEM)_sim.log || { echo "FAIL power-mbist: no pass line in $(POWER)/$(MBIST_STEM)_sim.log"; exit 1; }
	$(CHECK_PIN) python3 checks/vcd_window.py --vcd $(POWER)/$(MBIST_STEM).vcd --marker $(MBIST_MARKER)
	$(call power_cycles,$(POWER)/$(MBIST_STEM).vcd,$(MBIST_PERIOD),$(MBIST_CYCLES),$(POWER)/$(MBIST_STEM)_cycle)
	gzip -1 -f $(POWER)/$(MBIST_STEM).vcd
	$(call power_run,$(MBIST_STEM),$(MBIST_MODE),$(MBIST_PERIOD),$(POWER)/$(MBIST_STEM).vcd.gz,$(MBIST_TB_TOP)/dut,$$(ls $(POWER)/$(MBIST_STEM)_cycle_*.vcd.gz 2> /dev/null),$(MBIST_REPORT))
	rm -f $(POWER)/$(MBIST_STEM)_cycle_*.vcd.gz
	$(call power_sram,$(POWER)/$(MBIST_STEM).vcd.gz,$(MBIST_REPORT))
power-mbist-stream:
	$(MAKE) --no-print-directory power-mbist MBIST_SAMPLES=stream

# Three bad inputs, each of which must stop the run before a report: a
# stuck-at cell in SRAM 2 (the test-only model), a window that closes after
# the test has ended, and the activity file without its marker's change
power-mbist-bad: check-level-files $(CHECKS)/cells.v
	@mkdir -p $(POWER)
	! $(MAKE) --no-print-directory power-mbist MBIST_STEM=mbist_bad_sram MBIST_SRAM_MODELS=tb/mbist/$(SRAM).v \
	    MBIST_PLUSARGS="+period_ns=$(MBIST_PERIOD) +mbist_fault2=sa1 +mbist_addr2=100 +mbist_bit2=9" \
	    > $(POWER)/mbist_bad_sram.txt 2>&1
	grep -E '^MBIST-POWER FAIL MBIST_STATUS 0x00000042 names failing SRAMs' $(POWER)/mbist_bad_sram_sim.log
	test ! -e $(CHECKS)/power_mbist_bad_sram.txt
	! $(MAKE) --no-print-directory power-mbist MBIST_STEM=mbist_bad_window \
	    MBIST_PLUSARGS="+period_ns=$(MBIST_PERIOD) +window=4870" > $(POWER)/mbist_bad_window.txt 2>&1
	grep -E '^MBIST-POWER FAIL MBIST_STATUS 0x00000002 after the window, which must close before the test ends' \
	    $(POWER)/mbist_bad_window_sim.log
	test ! -e $(CHECKS)/power_mbist_bad_window.txt
	test -s $(POWER)/mbist.vcd.gz || $(MAKE) --no-print-directory power-mbist
	zcat $(POWER)/mbist.vcd.gz | head -n -2 > $(POWER)/mbist_bad_marker.vcd
	! $(CHECK_PIN) python3 checks/vcd_window.py --vcd $(POWER)/mbist_bad_marker.vcd --marker $(MBIST_MARKER) \
	    > $(POWER)/mbist_bad_marker.txt 2>&1
	grep -E '^FAIL .*$(MBIST_MARKER) never changes after the file opens' $(POWER)/mbist_bad_marker.txt
	rm -f $(POWER)/mbist_bad_marker.vcd $(POWER)/mbist_bad_sram.vcd $(POWER)/mbist_bad_window.vcd
	@echo "power-mbist-bad: all three bad inputs failed as they must"

# The memory test's SRAM share from the typical Liberty: March C- on all
# four SRAMs, one operation a cycle
define power_estimate
$(CHECK_PIN) python3 checks/sram_test_power.py march --liberty $(1) --cell-liberty $(word 1,$(POWER_LIBS)) --cell $(SRAM) \
    --period $(MBIST_PERIOD) --srams 4 --supply $(POWER_SUPPLY) --workload $(SIGNOFF_OUT)/$(TOP)/report.json \
    --shift $(CHECKS)/power_shift_random.txt --out $(2)
endef
power-mbist-estimate:
	@mkdir -p $(CHECKS)
	$(call power_estimate,$(SRAM_LIB_TYP),$(CHECKS)/power_mbist_estimate.txt)

# A copy of the Liberty without the read entry of the clock pin must stop it
power-mbist-estimate-bad:
	@mkdir -p $(POWER)
	awk '/when : "A_MEN  & !A_WEN & A_REN";/ { print "\t\twhen : \"A_MEN & A_BIST_EN\";"; next } 1' $(SRAM_LIB_TYP) > $(POWER)/sram_no_read.lib
	! $(call power_estimate,$(POWER)/sram_no_read.lib,$(POWER)/mbist_estimate_bad.txt) > $(POWER)/mbist_estimate_bad.log 2>&1
	grep -E '^FAIL .*no A_CLK entry for a read' $(POWER)/mbist_estimate_bad.log
