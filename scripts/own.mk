OWN := build/own
ENGINE_SIGNOFF ?= build/signoff/bpd_engine
TOP_SIGNOFF ?= build/signoff/longan_bpd
FINAL_ENGINE_NETLIST ?= $(ENGINE_SIGNOFF)/layout/final.v
FINAL_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
# none is for trials on netlists without layout, and is printed in every verdict
PARASITICS ?= extracted
PYTHON ?= python3

LEVELS = --top $(TOP_SIGNOFF) --engine $(ENGINE_SIGNOFF)
NETLISTS = --top-netlist $(FINAL_TOP_NETLIST) --engine-netlist $(FINAL_ENGINE_NETLIST) --parasitics $(PARASITICS)

.PHONY: flat-timing flat-timing-bad ir-placement ir-placement-bad idle-power idle-power-bad compare-releases \
	compare-releases-bad

# flat timing of both levels
# Release 1.1 asks for hold of at least 15 ps at every endpoint inside the
# engines in flat timing too, as in the engine's own sign-off run.
FLAT_ENGINE_HOLD_FLOOR ?= 0.015
flat-timing:
	$(PYTHON) scripts/flat_timing/run.py $(LEVELS) $(NETLISTS) --jobs 2 --threads 2 \
	  --engine-hold-floor $(FLAT_ENGINE_HOLD_FLOOR) --output $(OWN)/flat_timing

# In the first bad case the engine's parasitics give one path a load that fails at 1 GHz in all four
# instances. In the second the engine holds a register file, and its constraints lose their macro derates.
flat-timing-bad:
	@mkdir -p $(OWN)
	! $(PYTHON) scripts/flat_timing/run.py --top tests/cases/flat_timing_bad/top \
	  --engine tests/cases/flat_timing_bad/engine --output $(OWN)/flat_timing_bad > $(OWN)/flat_timing_bad.log 2>&1
	cat $(OWN)/flat_timing_bad.log
	grep -qxF -f tests/cases/flat_timing_bad/expect.txt $(OWN)/flat_timing_bad.log
	grep -v -e '-cell_delay' constraints/bpd_engine.sdc > $(OWN)/flat_timing_underated.sdc
	! $(PYTHON) scripts/flat_timing/run.py --top tests/cases/flat_timing_bad/top --engine tests/cases/flat_timing_underated \
	  --engine-netlist tests/cases/flat_timing_underated/bpd_engine.v --parasitics none \
	  --engine-sdc $(OWN)/flat_timing_underated.sdc --output $(OWN)/flat_timing_underated \
	  > $(OWN)/flat_timing_underated.log 2>&1
	cat $(OWN)/flat_timing_underated.log
	grep -qxF -f tests/cases/flat_timing_underated/expect.txt $(OWN)/flat_timing_underated.log
	@echo "the flat timing check rejected both bad cases as expected"

# IR drop at each engine placement
ir-placement:
	$(PYTHON) scripts/ir_placement/ir_placement.py $(LEVELS) --output $(OWN)/ir_placement

ir-placement-bad:
	@mkdir -p $(OWN)
	! $(PYTHON) scripts/ir_placement/ir_placement.py --top tests/cases/ir_placement_bad/top \
	  --engine tests/cases/ir_placement_bad/engine --output $(OWN)/ir_placement_bad > $(OWN)/ir_placement_bad.log 2>&1
	cat $(OWN)/ir_placement_bad.log
	grep -qxF -f tests/cases/ir_placement_bad/expect.txt $(OWN)/ir_placement_bad.log
	@echo "the IR placement check rejected the bad case as expected"

# standard-cell power with no window in flight
idle-power:
	$(PYTHON) scripts/idle_power/run.py $(LEVELS) $(NETLISTS) --threads 4 --output $(OWN)/idle_power

# The bad case keeps its clocks running in the idle window.
idle-power-bad:
	@mkdir -p $(OWN)
	! $(PYTHON) scripts/idle_power/run.py --top tests/cases/idle_power_bad/top --engine tests/cases/idle_power_bad/engine \
	  --activity tests/cases/idle_power_bad/activity --output $(OWN)/idle_power_bad > $(OWN)/idle_power_bad.log 2>&1
	cat $(OWN)/idle_power_bad.log
	grep -qxF -f tests/cases/idle_power_bad/expect.txt $(OWN)/idle_power_bad.log
	@echo "the idle power check rejected the bad case as expected"

# before-and-after tables of release 1.0's and release 1.1's sign-off reports
compare-releases:
	@mkdir -p $(OWN)
	for level in bpd_engine longan_bpd; do \
	  $(PYTHON) scripts/compare/releases.py build/signoff/$$level/report.json build/signoff/$${level}_eco/report.json \
	    --labels "Release 1.0" "Release 1.1" > $(OWN)/compare_$$level.rst; \
	  cat $(OWN)/compare_$$level.rst; \
	done

# A report without the hold of func mode at FF must stop the table.
compare-releases-bad:
	@mkdir -p $(OWN)
	! $(PYTHON) scripts/compare/releases.py tests/cases/compare_bad/before.json tests/cases/compare_bad/after.json \
	  > $(OWN)/compare_bad.log 2>&1
	cat $(OWN)/compare_bad.log
	grep -qxF -f tests/cases/compare_bad/expect.txt $(OWN)/compare_bad.log
	@echo "the release comparison rejected the bad case as expected"
