# Host transfers across the core and the AXI reset: the reset bench's runs on
# the RTL, each at full rate and one cycle in three
RESETS       := $(CHECKS)/resets
RESETS_BENCH := tb/resets/albertite_trg_reset_tb.sv
RESETS_CASES := core_reset_record core_reset_status axi_reset_settings
RESETS_RATES := 1 3
RESETS_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/albertite_trg.json'))['files']))")

# RTL files, case, rate, log
define resets_run
$(call check_sim_run,albertite_trg_reset_tb,$(1) $(wildcard tb/models/*.v) $(MBIST_MODEL) $(RESETS_BENCH),+case=$(2) +rate=$(3) +period_ns=7.111) \
    > $(4) 2>&1
endef

.PHONY: check-resets check-resets-bad resets-extra-bench

# A run passes when it exits 0 and its last line is BENCH PASS
check-resets:
	@mkdir -p $(RESETS)
	@runs=0; passed=0; for name in $(RESETS_CASES); do for rate in $(RESETS_RATES); do \
	    log=$(RESETS)/$${name}_$$rate.txt; runs=$$((runs + 1)); \
	    if $(call resets_run,$(RESETS_RTL),$$name,$$rate,$$log) && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        passed=$$((passed + 1)); fi; \
	    grep -E '^(PASS|FAIL) ' $$log | head -n 20 || tail -n 3 $$log; \
	done; done; \
	echo "resets: $$passed of $$runs runs pass"; test $$passed -eq $$runs

# The AXI slave with its record wait state blind to the core reset: a record
# read that loses its done to the reset then waits for the core to come back
# and is answered OKAY, where the interface asks for SLVERR, and the run must
# fail on that
RESETS_BAD   := $(RESETS)/bad
RESETS_SLAVE := $(filter %/trg_axi_slave.sv,$(RESETS_RTL))
check-resets-bad:
	rm -rf $(RESETS_BAD) && mkdir -p $(RESETS_BAD)
	cp $(RESETS_RTL) $(RESETS_BAD)/
	sed -i "/RecordWait: begin/,/record_done\[record_channel\]/ s/if (core_in_reset || record_reset_q) begin/if (1'b0) begin/" \
	    $(RESETS_BAD)/trg_axi_slave.sv
	@if cmp -s $(RESETS_SLAVE) $(RESETS_BAD)/trg_axi_slave.sv; then \
	    echo "check-resets-bad: the change found nothing to change"; exit 1; fi
	! $(call resets_run,$(addprefix $(RESETS_BAD)/,$(notdir $(RESETS_RTL))),core_reset_record,1,$(RESETS)/bad.txt)
	grep -m 3 -E '^FAIL core_reset_record rate=1: offset -?[0-9]+ \(H=.*expected SLVERR .* seen OKAY ' $(RESETS)/bad.txt

# The run list as sign-off's [[extra_bench]] entry takes it
resets-extra-bench:
	@echo '[[extra_bench]]'
	@echo 'top = "albertite_trg_reset_tb"'
	@echo 'files = ["$(RESETS_BENCH)"]'
	@echo 'timescale = "1ns/1ps"'
	@echo 'plusargs = ['
	@$(foreach name,$(RESETS_CASES),$(foreach rate,$(RESETS_RATES),echo '    "+case=$(name) +rate=$(rate)",';))
	@echo ']'
