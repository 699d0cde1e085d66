# Command lines of the team's tools. The Makefile calls only what is defined here.

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# Runs are pinned to a fixed set of cores
THREADS ?= 8
CPUS    ?= 7-14
PIN      = taskset -c $(CPUS)

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) -version 2>&1 | tail -1; $(EQUIV_TOOL) --version)

# Synthesis effort by level; the tile keeps release 2.0's netlist
SYNTH_EFFORT_trg_channel  := medium
SYNTH_EFFORT_albertite_trg := high

# The top builds its operators as release 2.1's synthesis did (make
# synth-choices wrote the file from that release's RTL and tile). Without
# it, the new tile's timing views turned the top's choice from the high
# effort build to the medium one, 1,084 cells larger.
SYNTH_LIKE_trg_channel    :=
SYNTH_LIKE_albertite_trg  := tools/albertite_trg.choices

# Synthesis: level, output folder, SDC, RTL files, black boxes, macro Liberty
define synth_run
DESIGN=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" SYNTH_BOXES="$(5)" SYNTH_LIKE=$(SYNTH_LIKE_$(1)) \
SYNTH_BUDGET_SDC=$(wildcard constraints/$(1).synth.sdc) \
SYNTH_MACRO_LIBS="$(6)" SYNTH_EFFORT=$(SYNTH_EFFORT_$(1)) THREADS=$(THREADS) CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
TECH_LEF=$(TECH_LEF) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
$(PIN) $(SYNTH_TOOL) tools/synth.tcl
endef

# Layout: level, stage, previous stage, stage script, entry script
define pnr_run
LEVEL=$(1) STAGE=$(2) PREVIOUS=$(3) STAGE_SCRIPT=$(4) THREADS=$(THREADS) \
$(PIN) $(PNR_TOOL) -exit $(5)
endef

# A constraint that matches nothing shows as a timer warning in the stage log
define pnr_unmatched_constraints
if grep -E 'STA-036[0-9]|STA-0471| not found' $(1); then \
    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# Simulation: testbench top, files, plusargs
define sim_run
$(PIN) $(SIM_TOOL) sim $(2) --top $(1) --timescale 1ns/1ps $(3)
endef

# Equivalence: reference netlist of the RTL with the scan outputs taken off
# (top, output, RTL, macro Liberty, black boxes)
define equiv_reference
$(SYNTH_TOOL) ref --top $(1) --lib $(CELL_LIB_SLOW) $(foreach lib,$(4),--lib $(lib)) \
    $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out --findings $(2).findings -o $(2) $(3)
endef

# Equivalence: the layout's netlist with the scan outputs made wires
define equiv_netlist
python3 tools/strip_ports.py $(1) $(2) scan_out
endef

# Equivalence: job file from tools/eqcheck.yaml.in (top, libraries, clocks,
# constants, further keys, job file)
define equiv_job
sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(2)|g" -e "s|@CLOCKS@|$(3)|g" \
    -e 's|@CONSTANTS@|$(4)|g' -e 's|@EXTRA@|$(5)|g' -e 's|@THREADS@|$(THREADS)|g' \
    tools/eqcheck.yaml.in > $(6)
endef

# The checker refuses paths through a link, so it runs in the real folder
define equiv_run
cd -P $(1) && $(PIN) $(EQUIV_TOOL) --config job.yaml
endef

# The project's checks run beside the layout on cores of their own
CHECK_THREADS ?= 4
CHECK_CPUS    ?= 3-6
CHECK_PIN      = taskset -c $(CHECK_CPUS)

# Simulation of a check's testbench: top, files, plusargs. Specify blocks
# are off, so netlists run in zero delay and the SRAM model's timing checks
# stay quiet.
define check_sim_run
$(CHECK_PIN) $(SIM_TOOL) sim $(2) --top $(1) --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify $(3)
endef

# The same in two states, every register without a reset starting at
# values drawn from the seed: top, files, plusargs, seed, module
define check_sim_random_run
$(CHECK_PIN) $(SIM_TOOL) sim $(2) --top $(1) --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify \
    --two-state=random:$(4) --two-state-module $(5) $(3)
endef

# Hand-off views of a routed level at one corner, on the check cores: level,
# corner, stage, output folder, views beside the parasitics, extraction rules
define handoff_run
LEVEL=$(1) STAGE=handoff PREVIOUS=$(3) CORNERS=$(2) VIEWS=1 HANDOFF=$(4) \
THREADS=$(CHECK_THREADS) $(CHECK_PIN) $(PNR_TOOL) -exit flow/lib/handoff.tcl
endef

# The top's choices file, written again from release 2.1 (commit 4cdd918):
# its tile is laid out and its views written by that commit's own flow, and
# its top synthesized by the present script with no choices file, which
# gives release 2.1's netlist. The result replaces tools/albertite_trg.choices.
CHOICES_RELEASE := 4cdd918
CHOICES_WORK    := $(BUILD)/choices
.PHONY: synth-choices
synth-choices:
	rm -rf $(CHOICES_WORK) && mkdir -p $(CHOICES_WORK)/tree
	git archive $(CHOICES_RELEASE) | tar -x -C $(CHOICES_WORK)/tree
	$(MAKE) -C $(CHOICES_WORK)/tree views-trg_channel
	cd $(CHOICES_WORK)/tree && DESIGN=albertite_trg SYNTH_OUT=$(abspath $(CHOICES_WORK))/synth \
	    SYNTH_SDC=constraints/albertite_trg.func.sdc SYNTH_RTL="$$(ls rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	    SYNTH_BOXES=trg_channel SYNTH_LIKE= SYNTH_EFFORT=$(SYNTH_EFFORT_albertite_trg) \
	    SYNTH_MACRO_LIBS="$(SRAM_LIB_SLOW) $(abspath $(CHOICES_WORK))/tree/build/trg_channel/views/trg_channel_slow.lib" \
	    THREADS=$(THREADS) CELL_LIB_SLOW=$(CELL_LIB_SLOW) TECH_LEF=$(TECH_LEF) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	    $(PIN) $(SYNTH_TOOL) $(abspath tools/synth.tcl) > $(abspath $(CHOICES_WORK))/synth.log 2>&1
	grep -E 'FLOW-04[07]' $(CHOICES_WORK)/synth.log
	cp $(CHOICES_WORK)/synth/choices.txt tools/albertite_trg.choices
