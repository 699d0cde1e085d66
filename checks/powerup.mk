# Power-up bench: the sample port and host transfers around both resets, on the RTL and the netlists
POWERUP        := $(CHECKS)/powerup
POWERUP_BENCH  := tb/powerup/albertite_trg_powerup_tb.sv
POWERUP_SRAM   := tb/mbist/$(SRAM).v
POWERUP_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/albertite_trg.json'))['files']))")

POWERUP_FILES_rtl    = $(POWERUP_RTL) $(wildcard tb/models/*.v) $(POWERUP_SRAM) $(POWERUP_BENCH)
POWERUP_FILES_synth  = $(CHECKS)/cells.v tb/models/sg13g2_slgcp_1.v $(POWERUP_SRAM) $(BUILD)/trg_channel/0_synth.v \
    $(BUILD)/$(TOP)/0_synth.v $(POWERUP_BENCH)
POWERUP_FILES_routed = $(CHECKS)/cells.v tb/models/sg13g2_slgcp_1.v $(POWERUP_SRAM) $(BUILD)/trg_channel/final.v \
    $(BUILD)/$(TOP)/final.v $(POWERUP_BENCH)
# The four-state netlist runs again with the divider register at 0 from time zero
POWERUP_FILES_synth_divider  = $(POWERUP_FILES_synth) checks/powerup_divider_up.sv
POWERUP_FILES_routed_divider = $(POWERUP_FILES_routed) checks/powerup_divider_up.sv

# Runs as case/rate, and for the power-up case /core edges/settings offset: rst_n sampled low at
# the first core edges, s_axi_aresetn first sampled high at R plus the offset. The offsets go from
# the four-state floor R+4 up past the power-up order's R+6. The memory test's reads need a fault
# in one SRAM, which the SRAM model injects.
POWERUP_RATES      := 1 3
POWERUP_CORE_EDGES := 3 4 9
POWERUP_OFFSETS    := 4 5 6 7 8 9 10 11 12 13 14
POWERUP_SWEEPS     := resets first_access axi_record commit core_reads
POWERUP_FAULT      := +mbist_fault1=sa0 +mbist_addr1=37 +mbist_bit1=5
powerup_ups         = $(foreach rate,$(POWERUP_RATES),$(foreach edges,$(1),$(foreach offset,$(2),powerup/$(rate)/$(edges)/$(offset))))
POWERUP_RUNS        = $(call powerup_ups,$(POWERUP_CORE_EDGES),$(POWERUP_OFFSETS)) \
    $(foreach name,$(POWERUP_SWEEPS),$(foreach rate,$(POWERUP_RATES),$(name)/$(rate)))

# States: 4 runs from unknown values, a number is the seed of a two-state run whose design
# registers start at random values
POWERUP_STATES         ?= 4 1 2 3
POWERUP_NETLIST_STATES ?= 1 2

# Four states on the netlists, the power-up runs alone: the divider and so
# axi_clk are unknown until R+2 there, and the AXI slave's memory test start
# strobe, which the gates do not resolve as the RTL's if does, is unknown
# when the test's start register samples it at R+3. These runs fail and are
# listed as a miss; the two-state runs above are the netlists' check.
POWERUP_FOUR_STATE_RUNS := powerup/1/3/4 powerup/1/3/6 powerup/1/3/8 powerup/1/3/14
POWERUP_NETLIST_RUNS    = $(call powerup_ups,3,$(POWERUP_OFFSETS)) \
    $(foreach name,$(POWERUP_SWEEPS),$(foreach rate,$(POWERUP_RATES),$(name)/$(rate)))

# Plusargs of a run: run, as a shell word
define powerup_plusargs
$$(echo $(1) | awk -F/ '{ printf "+case=%s +rate=%s", $$1, $$2; \
    if ($$1 == "powerup") printf " +core_edges=%s +settings_offset=%s", $$3, $$4; \
    if ($$1 == "core_reads") printf " $(POWERUP_FAULT)" }')
endef

# One run: files, state, plusargs, log. The simulator's own notes go to the log's .err file, so
# that the bench's verdict stays the log's last line.
define powerup_run
if [ $(2) = 4 ]; then \
    $(call check_sim_run,albertite_trg_powerup_tb,$(1),$(3)) > $(4) 2> $(4).err; \
else \
    $(call check_sim_random_run,albertite_trg_powerup_tb,$(1),$(3),$(2),$(TOP)) > $(4) 2> $(4).err; \
fi
endef

# Every run of a list on one view and in every state. A run passes when it exits 0 and its last
# line is BENCH PASS; the first FAIL line of each failing run is shown.
define powerup_level
for state in $(3); do for run in $(2); do \
    log=$(POWERUP)/$(1)/$$state/$$(echo $$run | tr / _).txt; mkdir -p $$(dirname $$log); \
    runs=$$((runs + 1)); \
    if ( $(call powerup_run,$(POWERUP_FILES_$(1)),$$state,$(call powerup_plusargs,$$run) $(4),$$log) ) \
        && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
        passed=$$((passed + 1)); echo "$(1) $$state $$run: pass"; \
    else \
        echo "$(1) $$state $$run: FAIL $$(cat $$log $$log.err | grep -m 1 -E '^FAIL|^BENCH FAIL|ERROR' || tail -n 1 $$log.err)"; \
    fi; \
done; done;
endef

define powerup_random_defined
$(if $(value check_sim_random_run),,echo "tools/tools.mk defines no check_sim_random_run"; exit 1;)
endef

.PHONY: powerup-cases check-powerup-cases check-powerup check-powerup-netlists check-powerup-bad \
    check-powerup-netlists-four-state check-powerup-netlists-divider powerup-extra-bench

# The cases come from the reference model; the committed ones must be what the generator writes
powerup-cases:
	python3 model/gen_powerup_cases.py

check-powerup-cases:
	rm -rf $(POWERUP)/cases && mkdir -p $(POWERUP)/cases
	python3 model/gen_powerup_cases.py --root $(POWERUP)/cases | tee $(POWERUP)/cases.txt
	diff -r -q $(POWERUP)/cases tests/cases/powerup

check-powerup: check-powerup-cases
	@$(call powerup_random_defined)
	@runs=0; passed=0; $(call powerup_level,rtl,$(POWERUP_RUNS),$(POWERUP_STATES)) \
	    echo "powerup, RTL: $$passed of $$runs runs pass"; test $$passed -eq $$runs

# The synthesized and the routed top, each with the tile's netlist of the same stage
check-powerup-netlists: $(CHECKS)/cells.v
	@$(call powerup_random_defined)
	@for file in $(BUILD)/$(TOP)/0_synth.v $(BUILD)/$(TOP)/final.v $(BUILD)/trg_channel/0_synth.v \
	    $(BUILD)/trg_channel/final.v; do test -f $$file || { echo "no netlist $$file"; exit 1; }; done
	@if [ $(BUILD)/$(TOP)/final.v -ot $(BUILD)/$(TOP)/0_synth.v ]; then \
	    echo "note: $(BUILD)/$(TOP)/final.v is older than $(BUILD)/$(TOP)/0_synth.v"; fi
	@runs=0; passed=0; \
	$(call powerup_level,synth,$(POWERUP_NETLIST_RUNS),$(POWERUP_NETLIST_STATES)) \
	$(call powerup_level,routed,$(POWERUP_NETLIST_RUNS),$(POWERUP_NETLIST_STATES)) \
	    echo "powerup, netlists: $$passed of $$runs runs pass"; test $$passed -eq $$runs

check-powerup-netlists-four-state: $(CHECKS)/cells.v
	@runs=0; passed=0; \
	$(call powerup_level,synth,$(POWERUP_FOUR_STATE_RUNS),4) \
	$(call powerup_level,routed,$(POWERUP_FOUR_STATE_RUNS),4) \
	    echo "powerup, netlists in four states: $$passed of $$runs runs pass"; test $$passed -eq $$runs

# The same runs with the divider register given 0 at time zero and every
# other register unknown: shows whether the divider is the only start value
# that the netlists need. The runs without it, above, are its failing input.
check-powerup-netlists-divider: $(CHECKS)/cells.v
	@runs=0; passed=0; \
	$(call powerup_level,synth_divider,$(POWERUP_FOUR_STATE_RUNS),4,--top powerup_divider_up) \
	$(call powerup_level,routed_divider,$(POWERUP_FOUR_STATE_RUNS),4,--top powerup_divider_up) \
	    echo "powerup, netlists in four states with the divider at 0: $$passed of $$runs runs pass"; \
	    test $$passed -eq $$runs

# Bad inputs, each a copy of the RTL that one run or more must fail: release 2.0's RTL from its
# freeze commit and this release's with the wait flag gone, which take pairs from R+2 (the resets
# runs power up with s_axi_aresetn released at R, so that they fail on the resets in traffic); the
# AXI slave serving core reads in the core reset, answering every commit OKAY, and keeping its
# latched high word through the AXI reset
POWERUP_BAD       := $(POWERUP)/bad
POWERUP_RELEASE20 := d7e45ae
POWERUP_NAMES      = $(notdir $(POWERUP_RTL))

# Copy of the RTL: folder, file, sed expression
define powerup_bad_copy
rm -rf $(POWERUP_BAD)/$(1) && mkdir -p $(POWERUP_BAD)/$(1)
cp $(POWERUP_RTL) $(POWERUP_BAD)/$(1)/
sed -i -e $(3) $(POWERUP_BAD)/$(1)/$(2)
@if cmp -s $(filter %/$(2),$(POWERUP_RTL)) $(POWERUP_BAD)/$(1)/$(2); then \
    echo "check-powerup-bad: $(1) found nothing to change"; exit 1; fi
endef

# Bad run: folder, state, run, pattern of the failure that it must show
define powerup_bad_run
! ( $(call powerup_run,$(addprefix $(POWERUP_BAD)/$(1)/,$(POWERUP_NAMES)) $(wildcard tb/models/*.v) $(POWERUP_SRAM) \
    $(POWERUP_BENCH),$(2),$(call powerup_plusargs,$(3)) $(4),$(POWERUP_BAD)/$(1)_$(subst /,_,$(3)).txt) )
grep -m 3 -E '$(5)' $(POWERUP_BAD)/$(1)_$(subst /,_,$(3)).txt
endef

check-powerup-bad:
	@$(call powerup_random_defined)
	rm -rf $(POWERUP_BAD)/release20 && mkdir -p $(POWERUP_BAD)/release20
	git archive $(POWERUP_RELEASE20) rtl | tar -x -C $(POWERUP_BAD)/release20
	mv $(POWERUP_BAD)/release20/rtl/* $(POWERUP_BAD)/release20/ && rmdir $(POWERUP_BAD)/release20/rtl
	$(call powerup_bad_run,release20,1,powerup/1/3/8,,^FAIL powerup .*: trigger 0: index [0-9]+ mask [01]+$(comma) expected index)
	$(call powerup_bad_run,release20,1,resets/3,+settings_offset=0,^FAIL resets .*: trigger [0-9]+: index [0-9]+ mask)
	$(call powerup_bad_copy,no_wait,trg_reset_release.sv,"s/assign settings_known = .*;/assign settings_known = 1'b1;/")
	$(call powerup_bad_run,no_wait,4,powerup/3/4/9,,^FAIL powerup .*trig)
	$(call powerup_bad_run,no_wait,2,powerup/3/4/9,,^FAIL powerup .*: trigger 0: index [0-9]+ mask [01]+$(comma) expected index)
	$(call powerup_bad_run,no_wait,1,resets/1,+settings_offset=0,^FAIL resets .*: trigger [0-9]+: index [0-9]+ mask)
	$(call powerup_bad_copy,slave_read,trg_axi_slave.sv,"s/if (core_access && blocked_q) begin/if (1'b0) begin/")
	$(call powerup_bad_run,slave_read,4,first_access/1,,^FAIL first_access .*at H=.*: OKAY$(comma) expected SLVERR)
	$(call powerup_bad_run,slave_read,4,core_reads/3,,^FAIL core_reads .*expected SLVERR 0x0+ .* seen OKAY)
	$(call powerup_bad_copy,slave_commit,trg_axi_slave.sv,"s/commit_ack ? RespOkay : RespSlverr/RespOkay/")
	$(call powerup_bad_run,slave_commit,4,commit/1,,^FAIL commit .*core reset at W.*OKAY at W\+[0-9]+$(comma) expected SLVERR)
	$(call powerup_bad_copy,slave_latch,trg_axi_slave.sv,"/high_word_q *<= '0;/d")
	$(call powerup_bad_run,slave_latch,4,axi_record/1,,^FAIL axi_record .*high word at RA\+3 OKAY 0x[0-9a-f]+$(comma) expected OKAY 0)

# The run list as sign-off's [[extra_bench]] entry takes it
POWERUP_EXTRA := powerup/1/3/6 powerup/3/4/9 powerup/1/9/13 resets/1 resets/3 first_access/1 first_access/3 \
    axi_record/1 axi_record/3 commit/1 commit/3 core_reads/3
powerup-extra-bench:
	@echo '[[extra_bench]]'
	@echo 'top = "albertite_trg_powerup_tb"'
	@echo 'files = ["$(POWERUP_BENCH)"]'
	@echo 'timescale = "1ns/1ps"'
	@echo 'plusargs = ['
	@$(foreach run,$(POWERUP_EXTRA),echo "    \"$(call powerup_plusargs,$(run))\",";)
	@echo ']'
