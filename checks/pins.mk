# The top's pins against release 1.2's, whose top is rebuilt from its last
# commit up to its pin placement, which release 1.2's ECO kept
RELEASE_1_2      := e772c17
PINS_1_2         := $(CHECKS)/pins_1_2
.PHONY: check-pins-1.2 check-pins-1.2-bad check-pins-script
$(PINS_1_2)/3_pins.def:
	rm -rf $(PINS_1_2) && mkdir -p $(PINS_1_2)/source
	git archive $(RELEASE_1_2) | tar -x -C $(PINS_1_2)/source
	$(MAKE) -C $(PINS_1_2)/source build/albertite_trg/3_pins.odb > $(PINS_1_2)/build.log 2>&1 \
	    || { tail -n 20 $(PINS_1_2)/build.log; exit 1; }
	cp $(PINS_1_2)/source/build/albertite_trg/3_pins.def $@
check-pins-1.2: $(PINS_1_2)/3_pins.def
	python3 checks/pins_compare.py $< $(BUILD)/$(TOP)/final.def

# The released layout keeps release 2.1's pins, so the present pin script
# is run on its own as well, in this build's floorplan of the top, and must
# place every pin where release 1.2 has it
check-pins-script: $(PINS_1_2)/3_pins.def $(BUILD)/$(TOP)/3_pins.odb
	python3 checks/pins_compare.py $< $(BUILD)/$(TOP)/3_pins.def

# One pin moved by a site must fail
check-pins-1.2-bad: $(PINS_1_2)/3_pins.def
	awk '/^    - s_axi_arvalid / { moved = 1 } moved && /FIXED \(/ { match($$0, /FIXED \( [0-9-]+/); \
	    x = substr($$0, RSTART + 8, RLENGTH - 8); sub("FIXED \\( " x, "FIXED ( " x + 480); moved = 0 } 1' \
	    $(BUILD)/$(TOP)/final.def > $(PINS_1_2)/moved.def
	! cmp -s $(BUILD)/$(TOP)/final.def $(PINS_1_2)/moved.def
	! python3 checks/pins_compare.py $< $(PINS_1_2)/moved.def
