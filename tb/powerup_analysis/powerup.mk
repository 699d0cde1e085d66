# Power-up analysis: the sequences of sequences.txt on the RTL and both
# netlists, once in four states and at several seeds in two states from
# random start values, with a table of the outcomes. Run from the
# repository's root, standalone (make -f tb/powerup_analysis/powerup.mk
# powerup-analysis) or included by the Makefile. POWERUP_SOURCE names the
# tree whose RTL and models are simulated, and the netlists are given
# apart, so that a frozen release can be run.

ifndef SIM_TOOL
include tools/tools.mk
endif

BUILD          ?= build
CHECKS         ?= $(BUILD)/checks
POWERUP        ?= $(BUILD)/powerup
POWERUP_DIR    := tb/powerup_analysis
POWERUP_SOURCE ?= .
POWERUP_VIEWS  ?= rtl synth final
POWERUP_STATES ?= 4 2
POWERUP_SEEDS  ?= 1 2 3 4 5 6 7 8
POWERUP_MANY   ?= $(shell seq 1 64)
POWERUP_ONLY   ?= .

POWERUP_RTL    = $(addprefix $(POWERUP_SOURCE)/,$(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(POWERUP_SOURCE)/designs/albertite_trg.json'))['files']))"))
POWERUP_SRAM   = $(POWERUP_SOURCE)/tb/mbist/RM_IHPSG13_1P_256x64_c2_bm_bist.v
POWERUP_CELLS ?= $(CHECKS)/cells.v
POWERUP_TOP_synth  ?= $(BUILD)/albertite_trg/0_synth.v
POWERUP_TILE_synth ?= $(BUILD)/trg_channel/0_synth.v
POWERUP_TOP_final  ?= $(CHECKS)/albertite_trg/final.v
POWERUP_TILE_final ?= $(CHECKS)/trg_channel/final.v

POWERUP_FILES_rtl   = $(POWERUP_RTL) $(wildcard $(POWERUP_SOURCE)/tb/models/*.v) $(POWERUP_SRAM)
POWERUP_FILES_synth = $(POWERUP_CELLS) $(POWERUP_SOURCE)/tb/models/sg13g2_slgcp_1.v $(POWERUP_SRAM) \
    $(POWERUP_TILE_synth) $(POWERUP_TOP_synth)
POWERUP_FILES_final = $(POWERUP_CELLS) $(POWERUP_SOURCE)/tb/models/sg13g2_slgcp_1.v $(POWERUP_SRAM) \
    $(POWERUP_TILE_final) $(POWERUP_TOP_final)

.PHONY: powerup-analysis powerup-probes powerup-summary powerup-bad

# Probe include of each view
powerup-probes:
	@mkdir -p $(addprefix $(POWERUP)/,$(POWERUP_VIEWS))
	@for view in $(POWERUP_VIEWS); do \
	    case $$view in \
	        rtl) python3 $(POWERUP_DIR)/powerup_probes.py --rtl -o $(POWERUP)/rtl/powerup_probes.svh ;; \
	        synth) python3 $(POWERUP_DIR)/powerup_probes.py --top $(POWERUP_TOP_synth) --tile $(POWERUP_TILE_synth) \
	            -o $(POWERUP)/synth/powerup_probes.svh ;; \
	        final) python3 $(POWERUP_DIR)/powerup_probes.py --top $(POWERUP_TOP_final) --tile $(POWERUP_TILE_final) \
	            -o $(POWERUP)/final/powerup_probes.svh ;; \
	    esac || exit 1; \
	done

# One run: states, files, plusargs, seed, log. Four states start every
# register unknown; two states start the design's registers at values drawn
# from the seed.
define powerup_run
if [ $(1) = 4 ]; then \
    $(call check_sim_run,powerup_tb,$(2) $(POWERUP_DIR)/powerup_tb.sv,$(3) +states=4) > $(5) 2>&1; \
else \
    $(call check_sim_random_run,powerup_tb,$(2) $(POWERUP_DIR)/powerup_tb.sv,$(3) +states=2,$(4),albertite_trg) > $(5) 2>&1; \
fi
endef

# Every line of sequences.txt whose name matches POWERUP_ONLY, on every
# view and in both states. A log with no BENCH verdict, or with a FAIL
# line, fails the target after the table is written.
powerup-analysis: powerup-probes
	@$(if $(value check_sim_random_run),,echo "tools/tools.mk defines no check_sim_random_run"; exit 1;)
	@for view in $(POWERUP_VIEWS); do for states in $(POWERUP_STATES); do \
	    case $$view in \
	        rtl) files="$(POWERUP_FILES_rtl)"; define= ;; \
	        synth) files="$(POWERUP_FILES_synth)"; define=+define+POWERUP_NETLIST ;; \
	        final) files="$(POWERUP_FILES_final)"; define=+define+POWERUP_NETLIST ;; \
	    esac; \
	    mkdir -p $(POWERUP)/$$view/states$$states; \
	    grep -E '^[a-z]' $(POWERUP_DIR)/sequences.txt | grep -E '$(POWERUP_ONLY)' | \
	    while read name expect where seeds plusargs; do \
	        [ $$where = all ] || [ $$where = $$view ] || continue; \
	        if [ $$states = 4 ]; then list=1; expect=any; elif [ $$seeds = many ]; then list="$(POWERUP_MANY)"; \
	        else list="$(POWERUP_SEEDS)"; fi; \
	        for seed in $$list; do \
	            log=$(POWERUP)/$$view/states$$states/$${name}_s$$seed.txt; \
	            args="+incdir+$(POWERUP)/$$view $$define +view=$$view +sequence=$$name +expect=$$expect +seed=$$seed +trace \
	                $$(echo "$$plusargs" | sed "s/@SEED@/$$seed/g")"; \
	            $(call powerup_run,$$states,$$files,$$args,$$seed,$$log); \
	            grep -qE '^BENCH (PASS|FAIL)' $$log || { echo "$$log: no verdict"; tail -n 3 $$log; }; \
	            grep -E '^(RESULT|FAIL|BENCH FAIL)' $$log; \
	        done; \
	    done; \
	done; done | tee $(POWERUP)/runs.txt
	python3 $(POWERUP_DIR)/powerup_summary.py $(POWERUP)/runs.txt > $(POWERUP)/summary.txt
	cat $(POWERUP)/summary.txt
	@! grep -qE 'no verdict|^(FAIL|BENCH FAIL)' $(POWERUP)/runs.txt

powerup-summary:
	python3 $(POWERUP_DIR)/powerup_summary.py $(POWERUP)/runs.txt

# The bench's count of records must fail a run where the channels stop: the
# four-state RTL after a power-up with both resets together, expected to
# write
powerup-bad: powerup-probes
	mkdir -p $(POWERUP)/bad
	! $(call powerup_run,4,$(POWERUP_FILES_rtl),+incdir+$(POWERUP)/rtl +view=rtl +sequence=both_r3 +expect=write \
	    +core_t=1 +core_r=4 +axi_t=1 +axi_r=10,0,$(POWERUP)/bad/both_r3.txt)
	grep -E '^(FAIL|RESULT)' $(POWERUP)/bad/both_r3.txt
	grep -qE '^FAIL both_r3 rtl 4-state seed=0: outcome .*STOPPED ch0 ch1 ch2 ch3' $(POWERUP)/bad/both_r3.txt
