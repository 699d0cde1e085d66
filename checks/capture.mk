# Scan capture and the exit from shift mode, in the simulator on the netlists
# with scan. The chains are traced in the netlists themselves and held to the
# flow's reports; the functional netlists serve as the reference.

.PHONY: check-capture check-capture-bad check-shift-exit check-shift-exit-bad

CAPTURE        := $(CHECKS)/capture
CAPTURE_MODELS  = $(CHECKS)/cells.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS)
CAPTURE_SEEDS  := 1 2 3
CAPTURE_FINAL   = $(CHECKS)/$(TOP)/$(call check_layout,$(TOP)).v $(CHECKS)/trg_channel/$(call check_layout,trg_channel).v
# The placed netlists are those of release 2.1's layouts, on which the ECO
# stages build, checked against that release's synthesis and chain reports
CAPTURE_PLACED := $(RELEASE21)/build/albertite_trg/4_gplace.v $(RELEASE21)/build/trg_channel/4_gplace.v
CAPTURE_PLACED_REFERENCE      := $(RELEASE21)/build/albertite_trg/0_synth.v
CAPTURE_PLACED_REPORT         := $(RELEASE21)/build/albertite_trg/reports/scan_chains.txt
CAPTURE_PLACED_TILE_REFERENCE := $(RELEASE21)/build/trg_channel/0_synth.v
CAPTURE_PLACED_TILE_REPORT    := $(RELEASE21)/build/trg_channel/reports/scan_chains.txt
CAPTURE_REPORT_TOP  := $(BUILD)/albertite_trg/reports/scan_chains.txt
CAPTURE_REPORT_TILE := $(BUILD)/trg_channel/reports/scan_chains.txt

# The released top: its synthesized netlist and chain report, and any spare
# flops that a metal-only change took into use, by their registers' names
# (none in release 2.0)
CAPTURE_REFERENCE_FINAL := $(BUILD)/$(TOP)/0_synth.v
CAPTURE_REPORT_FINAL    := $(BUILD)/$(TOP)/reports/scan_chains.txt
CAPTURE_USED_FINAL = $(CAPTURE_USED_$(TOP))

# Chains, include files and the renamed reference: top and tile netlists,
# folder, tile report, the top's reference, report and spares in use, and
# the tile's reference (else this build's synthesis)
define capture_chains
mkdir -p $(3)
python3 checks/scan_capture_gen.py --top $(1) --tile $(2) \
    --reference-top $(or $(5),$(BUILD)/albertite_trg/0_synth.v) --reference-tile $(or $(8),$(BUILD)/trg_channel/0_synth.v) \
    --cells $(CAPTURE_MODELS) --top-report $(or $(6),$(CAPTURE_REPORT_TOP)) --tile-report $(4) $(7) \
    --out $(3) > $(3)/chains.txt 2>&1 || { grep -E '^(FAIL|CAPTURE)' $(3)/chains.txt || tail -n 5 $(3)/chains.txt; exit 1; }
grep -E '^(chains|include)' $(3)/chains.txt
endef

# One capture run: top and tile netlists, folder, plusargs, output
define capture_run
$(call check_sim_run,scan_capture_tb,$(CAPTURE_MODELS) $(2) $(1) $(3)/reference_top.v $(3)/reference_tile.v \
    checks/scan_capture_tb.sv +incdir+$(3),$(4)) > $(5) 2>&1
endef

# Netlists (FINAL or PLACED), folder, seeds, label
define capture_seeds
for seed in $(3); do \
    $(call capture_run,$(word 1,$(CAPTURE_$(1))),$(word 2,$(CAPTURE_$(1))),$(2),+seed=$$seed,$(2)/seed_$$seed.txt) || status=1; \
    grep -E '^(CAPTURE|mismatch|load:)' $(2)/seed_$$seed.txt | sed "s/^/$(4), seed $$seed: /" \
        || { tail -n 5 $(2)/seed_$$seed.txt; status=1; }; \
done
endef

# The final netlists of both levels at three seeds, and the placed ones,
# whose chains were stitched before the clock tree, repair and the ECO. No
# netlist of synthesis holds scan.
check-capture: check-level-files $(CHECKS)/cells.v
	$(call capture_chains,$(word 1,$(CAPTURE_FINAL)),$(word 2,$(CAPTURE_FINAL)),$(CAPTURE)/final,$(CAPTURE_REPORT_TILE),$(CAPTURE_REFERENCE_FINAL),$(CAPTURE_REPORT_FINAL),$(CAPTURE_USED_FINAL))
	$(call capture_chains,$(word 1,$(CAPTURE_PLACED)),$(word 2,$(CAPTURE_PLACED)),$(CAPTURE)/placed,$(CAPTURE_PLACED_TILE_REPORT),$(CAPTURE_PLACED_REFERENCE),$(CAPTURE_PLACED_REPORT),,$(CAPTURE_PLACED_TILE_REFERENCE))
	@status=0; \
	$(call capture_seeds,FINAL,$(CAPTURE)/final,$(CAPTURE_SEEDS),final netlists); \
	$(call capture_seeds,PLACED,$(CAPTURE)/placed,1,placed netlists); \
	exit $$status

# One expected bit flipped must fail with that bit alone, and a tile report
# with one chain a flop longer must stop the trace
CAPTURE_FLIP := 18 100
check-capture-bad: check-level-files $(CHECKS)/cells.v
	$(call capture_chains,$(word 1,$(CAPTURE_FINAL)),$(word 2,$(CAPTURE_FINAL)),$(CAPTURE)/final,$(CAPTURE_REPORT_TILE),$(CAPTURE_REFERENCE_FINAL),$(CAPTURE_REPORT_FINAL),$(CAPTURE_USED_FINAL))
	! $(call capture_run,$(word 1,$(CAPTURE_FINAL)),$(word 2,$(CAPTURE_FINAL)),$(CAPTURE)/final,+seed=1 \
	    +flip=$(word 1,$(CAPTURE_FLIP)):$(word 2,$(CAPTURE_FLIP)),$(CAPTURE)/bad_flip.txt)
	grep -E '^(bad input|mismatch|CAPTURE)' $(CAPTURE)/bad_flip.txt
	test "$$(grep -c '^mismatch' $(CAPTURE)/bad_flip.txt)" = 1
	grep -qE '^mismatch chain $(word 1,$(CAPTURE_FLIP)) position $(word 2,$(CAPTURE_FLIP)) ' $(CAPTURE)/bad_flip.txt
	grep -qE '^CAPTURE FAIL: 1 of [0-9]+ flops differ' $(CAPTURE)/bad_flip.txt
	mkdir -p $(CAPTURE)/bad_report
	awk '$$1 == 2 { $$4++ } 1' $(CAPTURE_REPORT_TILE) > $(CAPTURE)/bad_report/tile_report.txt
	! python3 checks/scan_capture_gen.py --top $(word 1,$(CAPTURE_FINAL)) --tile $(word 2,$(CAPTURE_FINAL)) \
	    --reference-top $(CAPTURE_REFERENCE_FINAL) --reference-tile $(BUILD)/trg_channel/0_synth.v $(CAPTURE_USED_FINAL) \
	    --cells $(CAPTURE_MODELS) --top-report $(CAPTURE_REPORT_FINAL) --tile-report $(CAPTURE)/bad_report/tile_report.txt \
	    --out $(CAPTURE)/bad_report > $(CAPTURE)/bad_report/chains.txt 2>&1
	grep -E '^(FAIL chain 2:|CAPTURE)' $(CAPTURE)/bad_report/chains.txt
	grep -qE '^FAIL chain 2: traced 359 flops' $(CAPTURE)/bad_report/chains.txt

# Functional use after shift against a normal power-up, on the final
# netlists. The shift loads random data, with the reset synchronizers'
# stages high where a run names them, since their scan data would pulse a
# reset when test_mode falls. Runs: exit, expectation, seed, stages.
SHIFT_EXIT      := $(CHECKS)/shift_exit
SHIFT_EXIT_RUNS := both-equal-1-random both-equal-2-high none-differ-1-high axi-differ-1-high
SHIFT_EXIT_FILES = $(CAPTURE_MODELS) $(word 2,$(CAPTURE_FINAL)) $(word 1,$(CAPTURE_FINAL)) checks/shift_exit_tb.sv
define shift_exit_run
set -- $$(echo $(1) | tr - ' '); \
high=$$([ "$$4" = high ] && echo +high=$(CAPTURE)/final/synchronizers.txt); \
$(call check_sim_run,shift_exit_tb,$(SHIFT_EXIT_FILES),+exit=$$1 +expect=$$2 +seed=$$3 $$high) > $(SHIFT_EXIT)/$(1).txt 2>&1
endef
check-shift-exit: check-level-files $(CHECKS)/cells.v
	$(call capture_chains,$(word 1,$(CAPTURE_FINAL)),$(word 2,$(CAPTURE_FINAL)),$(CAPTURE)/final,$(CAPTURE_REPORT_TILE),$(CAPTURE_REFERENCE_FINAL),$(CAPTURE_REPORT_FINAL),$(CAPTURE_USED_FINAL))
	@mkdir -p $(SHIFT_EXIT)
	@status=0; for run in $(SHIFT_EXIT_RUNS); do \
	    ( $(call shift_exit_run,$$run) ) || status=1; \
	    grep -E '^(SHIFT-EXIT|shift-exit: [0-9]+ cycles)' $(SHIFT_EXIT)/$$run.txt | sed "s/^/$$run: /" \
	        || { tail -n 5 $(SHIFT_EXIT)/$$run.txt; status=1; }; \
	done; exit $$status

# An exit with the core reset alone, expected to equal a normal power-up,
# must fail
check-shift-exit-bad: check-level-files $(CHECKS)/cells.v
	$(call capture_chains,$(word 1,$(CAPTURE_FINAL)),$(word 2,$(CAPTURE_FINAL)),$(CAPTURE)/final,$(CAPTURE_REPORT_TILE),$(CAPTURE_REFERENCE_FINAL),$(CAPTURE_REPORT_FINAL),$(CAPTURE_USED_FINAL))
	@mkdir -p $(SHIFT_EXIT)
	! ( $(call shift_exit_run,core-equal-1-high) )
	grep -E '^(SHIFT-EXIT|shift-exit: [0-9]+ cycles)' $(SHIFT_EXIT)/core-equal-1-high.txt
	grep -qE '^SHIFT-EXIT FAIL: exit with core, outputs differ' $(SHIFT_EXIT)/core-equal-1-high.txt
