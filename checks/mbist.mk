# Memory test: the extra bench's runs on the RTL and on the top's synthesized
# and routed netlists, and the test-only SRAM model against the kit's
MBIST       := $(CHECKS)/mbist
MBIST_MODEL := tb/mbist/$(SRAM).v
MBIST_BENCH := tb/mbist/albertite_trg_mbist_tb.sv

# One run a case of tests/cases/mbist, with the faults that the SRAM model
# injects, one an SRAM at most (+mbist_fault<SRAM>=kind and the fault's
# fields with the same suffix); sign-off's extra bench takes the same
# plusargs. The writes case adds record window writes to the cf case and
# must end with its files' results and rings.
MBIST_CASES         := clean sa0 sa1 tf adf cf cfw multi last records resets writes
MBIST_FAULT_clean   :=
MBIST_FAULT_sa0     := +mbist_fault0=sa0 +mbist_addr0=37 +mbist_bit0=5
MBIST_FAULT_sa1     := +mbist_fault1=sa1 +mbist_addr1=200 +mbist_bit1=63
MBIST_FAULT_tf      := +mbist_fault2=tf_rise +mbist_addr2=99 +mbist_bit2=17
MBIST_FAULT_adf     := +mbist_fault3=adf +mbist_addr3=200 +mbist_word3=77
MBIST_FAULT_cf      := +mbist_fault1=cf +mbist_addr1=150 +mbist_bit1=40 +mbist_edge1=rise +mbist_effect1=invert
MBIST_FAULT_cfw     := +mbist_fault2=cfw +mbist_addr2=9 +mbist_bit2=20 +mbist_edge2=rise +mbist_effect2=1
MBIST_FAULT_multi   := +mbist_fault0=tf_fall +mbist_addr0=0 +mbist_bit0=0 \
    +mbist_fault1=sa1 +mbist_addr1=5 +mbist_bit1=3 +mbist_width1=37 \
    +mbist_fault2=sa1 +mbist_addr2=5 +mbist_bit2=20 +mbist_width2=26 \
    +mbist_fault3=cf +mbist_addr3=254 +mbist_bit3=0 +mbist_edge3=rise +mbist_effect3=0
MBIST_FAULT_last    := +mbist_fault1=cf +mbist_addr1=254 +mbist_bit1=0 +mbist_edge1=fall +mbist_effect1=1 \
    +mbist_fault3=upset +mbist_addr3=255 +mbist_bit3=7 +mbist_count3=10
MBIST_FAULT_records :=
MBIST_FAULT_resets  := +mbist_fault3=sa1 +mbist_addr3=0 +mbist_bit3=0
MBIST_FAULT_writes  := $(MBIST_FAULT_cf)

# Netlists run with cell models from the Liberty and the routed tile, as the
# scan check does; MBIST_RTL names another RTL file list for the first level
MBIST_TILE          = $(CHECKS)/trg_channel/$(call check_layout,trg_channel).v
MBIST_RTL          ?= $(X_DESIGN)
MBIST_FILES_rtl     = $(MBIST_RTL) $(wildcard tb/models/*.v) $(MBIST_MODEL) $(MBIST_BENCH)
MBIST_FILES_synth   = $(CHECKS)/cells.v tb/models/sg13g2_slgcp_1.v $(MBIST_MODEL) $(MBIST_TILE) \
    $(BUILD)/$(TOP)/0_synth.v $(MBIST_BENCH) checks/mbist_power_up.sv
MBIST_FILES_routed  = $(CHECKS)/cells.v tb/models/sg13g2_slgcp_1.v $(MBIST_MODEL) $(MBIST_TILE) \
    $(CHECKS)/$(TOP)/$(call check_layout,$(TOP)).v $(MBIST_BENCH) checks/mbist_power_up.sv
MBIST_TOPS_rtl      :=
MBIST_TOPS_synth    := --top mbist_power_up
MBIST_TOPS_routed   := --top mbist_power_up

# Level, case, log, further plusargs
define mbist_run
$(call check_sim_run,albertite_trg_mbist_tb,$(MBIST_FILES_$(1)),$(MBIST_TOPS_$(1)) +case=$(2) $(MBIST_FAULT_$(2)) $(4) +period_ns=7.111) \
    > $(3) 2>&1
endef

# Every case of a level; a run passes when its last line is BENCH PASS
define mbist_level
$(foreach name,$(MBIST_CASES),$(call mbist_run,$(1),$(name),$(MBIST)/$(1)_$(name).txt); \
    verdict="$$(tail -n 1 $(MBIST)/$(1)_$(name).txt)"; echo "$(1) $(name): $$verdict"; \
    runs=$$((runs + 1)); if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); fi;)
endef

.PHONY: check-mbist check-mbist-rtl check-mbist-bad check-mbist-cases-bad check-sram-model check-sram-model-bad \
    mbist-extra-bench

check-mbist: check-level-files $(CHECKS)/cells.v
	@mkdir -p $(MBIST)
	@runs=0; passed=0; $(call mbist_level,rtl) $(call mbist_level,synth) $(call mbist_level,routed) \
	    echo "MBIST: $$passed of $$runs runs pass"; test $$passed -eq $$runs

check-mbist-rtl:
	@mkdir -p $(MBIST)
	@runs=0; passed=0; $(call mbist_level,rtl) echo "MBIST: $$passed of $$runs runs pass"; test $$passed -eq $$runs

# The run list as sign-off's [[extra_bench]] entry takes it
mbist-extra-bench:
	@echo '[[extra_bench]]'
	@echo 'top = "albertite_trg_mbist_tb"'
	@echo 'files = ["$(MBIST_BENCH)"]'
	@echo 'timescale = "1ns/1ps"'
	@echo 'plusargs = ['
	@$(foreach name,$(MBIST_CASES),echo '    "$(strip +case=$(name) $(MBIST_FAULT_$(name)))",';)
	@echo ']'

# The stuck-at-0 case with its expected first failing address moved by one
# must fail on the result register, and nowhere earlier
MBIST_BAD := $(MBIST)/bad
check-mbist-bad:
	rm -rf $(MBIST_BAD)
	mkdir -p $(MBIST_BAD)
	cp -r tests/cases/mbist $(MBIST_BAD)/cases
	sed -i 's/^80020125$$/80020126/' $(MBIST_BAD)/cases/sa0/tests.hex
	! cmp -s tests/cases/mbist/sa0/tests.hex $(MBIST_BAD)/cases/sa0/tests.hex
	$(call mbist_run,rtl,sa0,$(MBIST_BAD)/sa0.txt,+case_dir=$(MBIST_BAD)/cases)
	grep -E '^BENCH FAIL MBIST_RESULT\[0\] 0x80020125 response 0 registered at W\+[0-9]+, expected 0x80020126' $(MBIST_BAD)/sa0.txt
	tail -n 1 $(MBIST_BAD)/sa0.txt | grep -E '^BENCH FAIL 1 errors, the first: MBIST_RESULT\[0\]'

# The top's own bench on a copy of its fault case in which the first test's
# MBIST_RESULT[2] expects element 1 in place of 3 (bit 17): the run must fail
# on that read and nowhere else. The bench takes its cases from tests/cases/,
# so the copy is named by a path from there.
MBIST_CASES_BAD := $(MBIST)/cases_bad
MBIST_FAULTS_RUN = $(shell python3 -c "import json; print(next(p for p in json.load(open('designs/albertite_trg.json'))['bench']['plusargs'] \
    if p.startswith('+case=mbist_faults ')))")
# The run names the revision of its cases, whose folder the copy comes from
MBIST_FAULTS_REVISION = $(patsubst +revision=%,%,$(filter +revision=%,$(MBIST_FAULTS_RUN)))
MBIST_FAULTS_CASES = tests/cases$(if $(filter-out 0,$(MBIST_FAULTS_REVISION)),/revision$(MBIST_FAULTS_REVISION))
check-mbist-cases-bad:
	rm -rf $(MBIST_CASES_BAD)
	mkdir -p $(MBIST_CASES_BAD)
	cp -r $(MBIST_FAULTS_CASES)/mbist_faults $(MBIST_CASES_BAD)/mbist_faults
	sed -i 's/^\(02[0-9a-f]\{6\}01000028\)8003015c$$/\18001015c/' $(MBIST_CASES_BAD)/mbist_faults/ops.hex
	test "$$(cmp -l $(MBIST_FAULTS_CASES)/mbist_faults/ops.hex $(MBIST_CASES_BAD)/mbist_faults/ops.hex | wc -l)" -eq 1
	$(call check_sim_run,albertite_trg_tb,$(BENCH_FILES),$(subst +case=mbist_faults,+case=$(shell realpath -ms --relative-to=$(MBIST_FAULTS_CASES) $(MBIST_CASES_BAD)/mbist_faults),$(MBIST_FAULTS_RUN)) +period_ns=7.111) \
	    > $(MBIST_CASES_BAD)/run.txt 2>&1
	grep -E '^BENCH FAIL read of 0x0028: 0x8003015c, expected 0x8001015c' $(MBIST_CASES_BAD)/run.txt
	test "$$(grep -c '^BENCH FAIL' $(MBIST_CASES_BAD)/run.txt)" -eq 1
	! grep -q '^BENCH PASS' $(MBIST_CASES_BAD)/run.txt

# The test-only SRAM model and a renamed copy of the kit's, side by side on
# random stimulus, in the project's simulator and, with the kit's behavioural
# core alone as sign-off's bench compiles it, in Verilator
SRAM_CHECK       := $(CHECKS)/sram_model
SRAM_CHECK_SEEDS := 1 2 3
SRAM_CHECK_FILES  = $(SRAM_CHECK)/kit_sram.v $(MBIST_MODEL) checks/sram_model_tb.sv

$(SRAM_CHECK)/kit_sram.v: $(SRAM_MODELS)
	@mkdir -p $(@D)
	sed -E 's/\b($(SRAM)|SRAM_1P_behavioral_bm_bist)\b/kit_\1/g' $(SRAM_MODELS) > $@

check-sram-model: $(SRAM_CHECK)/kit_sram.v
	@status=0; for seed in $(SRAM_CHECK_SEEDS); do \
	    $(call check_sim_run,sram_model_tb,$(SRAM_CHECK_FILES),+seed=$$seed) > $(SRAM_CHECK)/seed_$$seed.txt 2>&1; \
	    grep -E '^(compared|SRAM-MODEL)' $(SRAM_CHECK)/seed_$$seed.txt || { tail -n 3 $(SRAM_CHECK)/seed_$$seed.txt; status=1; }; \
	    grep -q '^SRAM-MODEL PASS' $(SRAM_CHECK)/seed_$$seed.txt || status=1; \
	done; exit $$status
	rm -rf $(SRAM_CHECK)/verilator
	$(CHECK_PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique -j $(CHECK_THREADS) --Mdir $(SRAM_CHECK)/verilator \
	    --top-module sram_model_tb -o sram_model $(SRAM_CHECK_FILES) > $(SRAM_CHECK)/verilator_build.txt 2>&1 \
	    || { tail -n 20 $(SRAM_CHECK)/verilator_build.txt; exit 1; }
	$(CHECK_PIN) $(SRAM_CHECK)/verilator/sram_model +verilator+rand+reset+2 +seed=4 > $(SRAM_CHECK)/verilator.txt 2>&1; \
	    grep -E '^(compared|SRAM-MODEL)' $(SRAM_CHECK)/verilator.txt || tail -n 3 $(SRAM_CHECK)/verilator.txt
	grep -q '^SRAM-MODEL PASS' $(SRAM_CHECK)/verilator.txt

# A copy of the test model without write-through must differ from the kit's
check-sram-model-bad: $(SRAM_CHECK)/kit_sram.v
	sed "/if (read == 1'b1) read_q <= new_word;/d" $(MBIST_MODEL) > $(SRAM_CHECK)/no_write_through.v
	! cmp -s $(MBIST_MODEL) $(SRAM_CHECK)/no_write_through.v
	! $(call check_sim_run,sram_model_tb,$(SRAM_CHECK)/kit_sram.v $(SRAM_CHECK)/no_write_through.v checks/sram_model_tb.sv,+seed=1) \
	    > $(SRAM_CHECK)/bad.txt 2>&1
	grep -E '^SRAM-MODEL FAIL: A_DOUT differs' $(SRAM_CHECK)/bad.txt

# Copies of the RTL with one change each, on one case. The memory test
# raising A_REN on its writes must fail the write checker on its first
# write, with no record write blamed. Record window writes that reach SRAM 1
# while the test runs must fail the writes case on the test's result, with
# every write answered OKAY.
mbist_copy_files = $(addprefix $(1)/rtl/,$(notdir $(MBIST_RTL))) $(wildcard tb/models/*.v) $(MBIST_MODEL) $(MBIST_BENCH)
MBIST_FILES_read_enable_bad = $(call mbist_copy_files,$(MBIST)/read_enable_bad)
MBIST_FILES_writes_bad      = $(call mbist_copy_files,$(MBIST)/writes_bad)

define mbist_copy
rm -rf $(1)
mkdir -p $(1)/rtl
cp $(MBIST_RTL) $(1)/rtl/
endef

.PHONY: check-mbist-read-enable-bad check-mbist-writes-bad

check-mbist-read-enable-bad:
	$(call mbist_copy,$(MBIST)/read_enable_bad)
	sed -i 's/(sram_enable && !sram_write)/(sram_enable \&\& !(sram_write \&\& !bist_active))/' \
	    $(MBIST)/read_enable_bad/rtl/trg_record_ram.sv
	! cmp -s $(filter %/trg_record_ram.sv,$(MBIST_RTL)) $(MBIST)/read_enable_bad/rtl/trg_record_ram.sv
	$(call mbist_run,read_enable_bad,clean,$(MBIST)/read_enable_bad/clean.txt)
	grep -E '^BENCH FAIL SRAM [0-3]: memory-test write to address [0-9]+ with A_REN 1' $(MBIST)/read_enable_bad/clean.txt
	tail -n 1 $(MBIST)/read_enable_bad/clean.txt | grep -E '^BENCH FAIL [0-9]+ errors, the first: SRAM 0: memory-test write to address 0 with A_REN 1'
	! grep -E '^BENCH FAIL SRAM [0-3]: record write' $(MBIST)/read_enable_bad/clean.txt

check-mbist-writes-bad:
	$(call mbist_copy,$(MBIST)/writes_bad)
	patch -s -p1 -d $(MBIST)/writes_bad < tests/cases/mbist_writes_bad/rtl.patch
	$(call mbist_run,writes_bad,writes,$(MBIST)/writes_bad/writes.txt)
	grep -E '^BENCH FAIL' $(MBIST)/writes_bad/writes.txt
	tail -n 1 $(MBIST)/writes_bad/writes.txt | grep -E '^BENCH FAIL [0-9]+ errors, the first: MBIST_(STATUS|RESULT)'
	! grep -E '^BENCH FAIL record write' $(MBIST)/writes_bad/writes.txt

# The scan shift check on a copy of the top's netlist in which SRAM 2's
# A_MEN is tied to chain 16's scan output, a net that shifts: the check must
# fail on that SRAM alone, while every chain still shifts
SCAN_SRAM_BAD    := $(CHECKS)/scan_sram_bad
SCAN_TOP_NETLIST  = $(CHECKS)/$(TOP)/$(call check_layout,$(TOP)).v

.PHONY: check-scan-sram-bad
check-scan-sram-bad: check-level-files $(CHECKS)/cells.v
	@mkdir -p $(SCAN_SRAM_BAD)
	$(call scan_lengths,$(SCAN_SRAM_BAD)/scan_lengths.txt)
	awk '/^ *RM_IHPSG13_1P_256x64_c2_bm_bist .*u_record_ram2/ { sram = 1 } \
	    sram && /\.A_MEN\(/ { sub(/\.A_MEN\([^)]*\)/, ".A_MEN(scan_out[16])"); sram = 0 } 1' \
	    $(SCAN_TOP_NETLIST) > $(SCAN_SRAM_BAD)/top.v
	test "$$(grep -c 'A_MEN(scan_out\[16\])' $(SCAN_SRAM_BAD)/top.v)" -eq 1
	! $(call check_sim_run,scan_shift_tb,$(subst $(SCAN_TOP_NETLIST),$(SCAN_SRAM_BAD)/top.v,$(SCAN_FILES)),+lengths=$(SCAN_SRAM_BAD)/scan_lengths.txt) \
	    > $(SCAN_SRAM_BAD)/scan_shift.txt 2>&1
	grep -E '^sram 2: A_MEN 1 at [1-9]' $(SCAN_SRAM_BAD)/scan_shift.txt
	grep -E '^SCAN-SHIFT FAIL: A_MEN not 0 at every edge on 1 of 4 SRAMs, 4 checkers bound' $(SCAN_SRAM_BAD)/scan_shift.txt
	! grep -E '^SCAN-SHIFT FAIL: [0-9]+ of 24 chains' $(SCAN_SRAM_BAD)/scan_shift.txt
