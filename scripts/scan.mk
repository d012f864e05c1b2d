SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ENGINE ?= build/bpd_engine
TOP ?= build/longan_bpd
OPENROAD ?= openroad
PYTHON ?= python3
SCAN_CHECKS := build/scan_shift
# the stitched database that the description and the netlists are read from
SCAN_DB ?= 4_stitched

.PHONY: stitch-engine stitch-top scan-describe scan-shift scan-shift-engine scan-shift-top scan-shift-bad \
	scan-shift-monitors-bad

stitch-engine: $(ENGINE)/4_stitched.odb $(ENGINE)/scan_chains.txt
stitch-top: $(TOP)/4_stitched.odb $(TOP)/scan_chains.txt
scan-describe: $(ENGINE)/scan_chains.txt $(TOP)/scan_chains.txt

# stitching, description and netlist
%/4_stitched.odb: %/4_place.odb flow/scan/stitch.tcl
	@mkdir -p $(@D)/logs
	$(OPENROAD) -no_init -no_splash -exit \
	  <(printf 'read_db %s\nsource flow/scan/stitch.tcl\nwrite_db %s\n' $< $@) 2>&1 | tee $(@D)/logs/4_stitch.log

$(ENGINE)/scan_chains.txt: $(ENGINE)/$(SCAN_DB).odb flow/scan/describe.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/scan/describe.tcl 2>&1 | tee $(@D)/logs/scan_describe.log

$(TOP)/scan_chains.txt: $(TOP)/$(SCAN_DB).odb $(ENGINE)/scan_chains.txt flow/scan/describe.tcl
	INPUT=$< OUTPUT=$@ ENGINE_CHAINS=$(ENGINE)/scan_chains.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/scan/describe.tcl 2>&1 | tee $(@D)/logs/scan_describe.log

%/$(SCAN_DB).v: %/$(SCAN_DB).odb
	$(OPENROAD) -no_init -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' $< $@)

# shift simulation
# The top runs flat, with the engine netlist under all four instances.
scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(ENGINE)/$(SCAN_DB).v $(ENGINE)/scan_chains.txt
	@mkdir -p $(SCAN_CHECKS)
	$(PYTHON) scripts/scan_shift/run.py --top bpd_engine --chains $(ENGINE)/scan_chains.txt \
	  --netlists $(ENGINE)/$(SCAN_DB).v --output $(SCAN_CHECKS)/bpd_engine | tee $(SCAN_CHECKS)/bpd_engine.log

scan-shift-top: $(TOP)/$(SCAN_DB).v $(ENGINE)/$(SCAN_DB).v $(TOP)/scan_chains.txt
	@mkdir -p $(SCAN_CHECKS)
	$(PYTHON) scripts/scan_shift/run.py --top longan_bpd --chains $(TOP)/scan_chains.txt \
	  --netlists $(TOP)/$(SCAN_DB).v $(ENGINE)/$(SCAN_DB).v --output $(SCAN_CHECKS)/longan_bpd \
	  | tee $(SCAN_CHECKS)/longan_bpd.log

# The copy with one hop cut must fail on engine chain 3 alone.
CUT_CHAIN := 3
CUT_POSITION := 321
scan-shift-bad: $(ENGINE)/$(SCAN_DB).v $(ENGINE)/scan_chains.txt
	@mkdir -p $(SCAN_CHECKS)/bad
	flop=$$(awk '/^Chain $(CUT_CHAIN),/ {found = 1} found && $$1 == "$(CUT_POSITION)" {print $$2; exit}' \
	  $(ENGINE)/scan_chains.txt); \
	test -n "$$flop"; \
	! $(PYTHON) scripts/scan_shift/run.py --top bpd_engine --chains $(ENGINE)/scan_chains.txt \
	  --netlists $(ENGINE)/$(SCAN_DB).v --output $(SCAN_CHECKS)/bad --cut "$$flop" > $(SCAN_CHECKS)/bad.log
	cat $(SCAN_CHECKS)/bad.log
	grep -qE '^chain $(CUT_CHAIN) .*: [1-9][0-9]* of [0-9]+ bits wrong' $(SCAN_CHECKS)/bad.log
	test $$(grep -cE '^chain [0-9]+ .*: 0 of [0-9]+ bits wrong' $(SCAN_CHECKS)/bad.log) -eq 7
	grep -qxF 'SCAN SHIFT FAIL' $(SCAN_CHECKS)/bad.log
	@echo "the scan shift rejected the cut chain as expected"

# The copy with the wrapper's clock gates held open by SE must fail on a clock
# gate monitor, with the chains still shifting.
SCAN_MONITORS_EXPECT := tests/cases/scan_monitors_bad/expect.txt
scan-shift-monitors-bad: $(ENGINE)/$(SCAN_DB).v $(ENGINE)/scan_chains.txt $(SCAN_MONITORS_EXPECT)
	@mkdir -p $(SCAN_CHECKS)/monitors_bad
	! $(PYTHON) scripts/scan_shift/run.py --top bpd_engine --chains $(ENGINE)/scan_chains.txt \
	  --netlists $(ENGINE)/$(SCAN_DB).v --output $(SCAN_CHECKS)/monitors_bad --open-wrapper-gates \
	  > $(SCAN_CHECKS)/monitors_bad.log
	cat $(SCAN_CHECKS)/monitors_bad.log
	grep -qxF -f $(SCAN_MONITORS_EXPECT) $(SCAN_CHECKS)/monitors_bad.log
	test $$(grep -cE '^chain [0-9]+ .*: 0 of [0-9]+ bits wrong' $(SCAN_CHECKS)/monitors_bad.log) -eq \
	  $$(grep -cE '^[0-9]+ +scan_in\[' $(ENGINE)/scan_chains.txt)
	@echo "the clock gate monitors rejected the open wrapper gates as expected"
