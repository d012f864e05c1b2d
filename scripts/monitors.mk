MONITORS := build/monitors
MONITOR_MUTANTS := $(basename $(notdir $(wildcard tests/monitors/mutants/*.patch)))
PYTHON ?= python3

.PHONY: monitors monitors-bad

# white-box monitors bound into the RTL, every run of the benches
monitors:
	$(PYTHON) scripts/monitors/run.py --output $(MONITORS)/rtl

# Each patched copy of rtl/ must fail with the message in its expect file. A build
# failure or an unexpected message prints no matching line, so it fails here too.
monitors-bad:
	@mkdir -p $(MONITORS)
	@test -n "$(MONITOR_MUTANTS)" || { echo "no patches in tests/monitors/mutants"; exit 1; }
	@for mutant in $(MONITOR_MUTANTS); do \
	  test -f tests/monitors/mutants/$$mutant.expect || { echo "$$mutant has no expect file"; exit 1; }; \
	  if $(PYTHON) scripts/monitors/run.py --patch tests/monitors/mutants/$$mutant.patch \
	      --output $(MONITORS)/$$mutant > $(MONITORS)/$$mutant.log 2>&1; then \
	    cat $(MONITORS)/$$mutant.log; echo "mutant $$mutant passed every run"; exit 1; \
	  fi; \
	  cat $(MONITORS)/$$mutant.log; \
	  grep -qxF -f tests/monitors/mutants/$$mutant.expect $(MONITORS)/$$mutant.log || \
	    { echo "mutant $$mutant failed without its expected monitor message"; exit 1; }; \
	  echo "mutant $$mutant caught"; \
	done
	@echo "the monitors caught every mutant as expected"
