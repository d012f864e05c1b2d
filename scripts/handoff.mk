SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# the final databases that the hand-off is gathered from, by default those of
# the hold ECO; build/bpd_engine and build/longan_bpd give release 1.0
HANDOFF_ENGINE ?= build/bpd_engine_eco
HANDOFF_TOP ?= build/longan_bpd_eco
HANDOFF ?= build/handoff
HANDOFF_CHECKS ?= build/handoff_checks
HANDOFF_ENGINE_CHAINS ?= $(HANDOFF_ENGINE)/scan_chains.txt
HANDOFF_TOP_CHAINS ?= $(HANDOFF_TOP)/scan_chains.txt
MACRO_LIB_DIR ?= build/lib
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_MODES := func shift bist

.PHONY: handoff-scan handoff-bist handoff-check handoff-check-views handoff-check-spef handoff-check-gds \
	handoff-check-scan handoff-check-bad handoff-views-bad handoff-spef-bad handoff-gds-bad handoff-scan-bad \
	handoff-bist-bad handoff-supplies-bad handoff-top-liberty-bad

# scan description
# The chain files come from the scan description stage and are not made
# here. A chain file that no longer matches the final netlist fails.
handoff-scan: $(HANDOFF)/bpd_engine_scan.json $(HANDOFF)/longan_bpd_scan.json

$(HANDOFF)/bpd_engine_scan.json: $(HANDOFF_ENGINE)/final.v $(HANDOFF_ENGINE_CHAINS) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/bpd_engine_$(mode).sdc) \
		$(HANDOFF_SCRIPTS)/scan_description.py $(HANDOFF_SCRIPTS)/netlist.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/scan_description.py --level bpd_engine --netlist $(HANDOFF_ENGINE)/final.v \
	  --chains $(HANDOFF_ENGINE_CHAINS) --constraints $(HANDOFF) --output $@

$(HANDOFF)/longan_bpd_scan.json: $(HANDOFF_TOP)/final.v $(HANDOFF_TOP_CHAINS) $(HANDOFF_ENGINE)/bpd_engine.lef \
		$(HANDOFF)/bpd_engine_scan.json $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/longan_bpd_$(mode).sdc) \
		$(HANDOFF_SCRIPTS)/scan_description.py $(HANDOFF_SCRIPTS)/netlist.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/scan_description.py --level longan_bpd --netlist $(HANDOFF_TOP)/final.v \
	  --chains $(HANDOFF_TOP_CHAINS) --constraints $(HANDOFF) --lef $(HANDOFF_ENGINE)/bpd_engine.lef \
	  --block-description $(HANDOFF)/bpd_engine_scan.json --output $@

# bist description
handoff-bist: $(HANDOFF)/longan_bpd_bist.json

$(HANDOFF)/longan_bpd_bist.json: $(wildcard rtl/top/*.sv rtl/engine/bpd_engine.sv rtl/lib/*.sv) doc/interface.rst \
		$(HANDOFF_ENGINE)/final.v $(HANDOFF_TOP)/final.v $(HANDOFF_SCRIPTS)/bist_description.py $(HANDOFF_SCRIPTS)/bist_probe.sv
	@mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON) $(HANDOFF_SCRIPTS)/bist_description.py --engine-netlist $(HANDOFF_ENGINE)/final.v --top-netlist $(HANDOFF_TOP)/final.v \
	  --work $(HANDOFF_CHECKS)/bist --output $@

# read-back checks
handoff-check: handoff-check-views handoff-check-spef handoff-check-gds handoff-check-scan

VIEW_INPUTS = ENGINE_LEF=$(1)/bpd_engine.lef TOP_LEF=$(1)/longan_bpd.lef ENGINE_VIEWS=$(2) TOP_VIEWS=$(3) \
	MACRO_LIBS=$(MACRO_LIB_DIR) NETLIST=$(1)/longan_bpd.v SDC=$(1)/longan_bpd_func.sdc

handoff-check-views:
	@mkdir -p $(HANDOFF_CHECKS)
	$(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF),$(HANDOFF)) $(OPENROAD) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_CHECKS)/views_openroad.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECKS)/views_openroad.log; exit 1; }
	grep -v -e 'STA-1111' -e 'STA-1140' -e 'ODB-' $(HANDOFF_CHECKS)/views_openroad.log
	$(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF),$(HANDOFF)) $(STA) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_CHECKS)/views_sta.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECKS)/views_sta.log; exit 1; }
	grep -v -e '^Warning 1111' -e '^Warning 1140' $(HANDOFF_CHECKS)/views_sta.log

SPEF_INPUTS = LEVEL=$(1) NETLIST=$(2)/$(1).v SPEF=$(3) MACRO_LIBS=$(MACRO_LIB_DIR) ENGINE_VIEWS=$(2)

handoff-check-spef:
	@mkdir -p $(HANDOFF_CHECKS)
	for level in bpd_engine longan_bpd; do \
	  $(call SPEF_INPUTS,$$level,$(HANDOFF),$(HANDOFF)/$$level.spef) \
	    $(STA) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/check_spef.tcl > $(HANDOFF_CHECKS)/spef_$$level.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECKS)/spef_$$level.log; exit 1; }; \
	  cat $(HANDOFF_CHECKS)/spef_$$level.log; \
	done

handoff-check-gds:
	$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF)/bpd_engine.gds --level bpd_engine \
	  --lef $(HANDOFF)/bpd_engine.lef --netlist $(HANDOFF)/bpd_engine.v
	$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF)/longan_bpd.gds --level longan_bpd \
	  --lef $(HANDOFF)/longan_bpd.lef --netlist $(HANDOFF)/longan_bpd.v --block-lef $(HANDOFF)/bpd_engine.lef

# The handed-off netlists must hold the chains that the descriptions give.
handoff-check-scan: $(HANDOFF)/bpd_engine_scan.json $(HANDOFF)/longan_bpd_scan.json
	$(PYTHON) $(HANDOFF_SCRIPTS)/scan_description.py --level bpd_engine --netlist $(HANDOFF)/bpd_engine.v \
	  --chains $(HANDOFF_ENGINE_CHAINS) --constraints $(HANDOFF) --check $(HANDOFF)/bpd_engine_scan.json
	$(PYTHON) $(HANDOFF_SCRIPTS)/scan_description.py --level longan_bpd --netlist $(HANDOFF)/longan_bpd.v \
	  --chains $(HANDOFF_TOP_CHAINS) --constraints $(HANDOFF) --lef $(HANDOFF)/bpd_engine.lef \
	  --block-description $(HANDOFF)/bpd_engine_scan.json --check $(HANDOFF)/longan_bpd_scan.json

# bad cases
# Each bad input is made from the hand-off views, and each target passes
# only if its check fails with every line of the case's expect file.
HANDOFF_BAD_OUT := $(HANDOFF_CHECKS)/bad

define expect_findings
	@while read -r finding; do \
	  grep -qF -- "$$finding" $(2) || { echo "missing finding in $(2): $$finding"; exit 1; }; \
	done < $(HANDOFF_BAD)/$(1)
endef

handoff-check-bad: handoff-views-bad handoff-supplies-bad handoff-top-liberty-bad handoff-spef-bad handoff-gds-bad \
		handoff-scan-bad handoff-bist-bad
	@echo "every hand-off check rejected its bad case as expected"

handoff-views-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/views
	cp $(HANDOFF)/bpd_engine_ss.lib $(HANDOFF)/bpd_engine_ff.lib $(HANDOFF_BAD_OUT)/views/
	sed 's/pin("cmt_valid")/pin("cmt_valid_renamed")/' $(HANDOFF)/bpd_engine_tt.lib \
	  > $(HANDOFF_BAD_OUT)/views/bpd_engine_tt.lib
	! $(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF_BAD_OUT)/views,$(HANDOFF)) $(OPENROAD) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_BAD_OUT)/views/openroad.log 2>&1
	! $(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF_BAD_OUT)/views,$(HANDOFF)) $(STA) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_BAD_OUT)/views/sta.log 2>&1
	grep -e '^error' -e 'HANDOFF VIEWS' $(HANDOFF_BAD_OUT)/views/openroad.log $(HANDOFF_BAD_OUT)/views/sta.log
	$(call expect_findings,expect_views.txt,$(HANDOFF_BAD_OUT)/views/openroad.log)
	$(call expect_findings,expect_views.txt,$(HANDOFF_BAD_OUT)/views/sta.log)
	@echo "the views check rejected the renamed Liberty pin in openroad and sta as expected"

# The TT view's ground pg_pin takes the power voltage, and the FF view is
# the flow's own, whose supplies are plain input pins.
handoff-supplies-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/supplies
	cp $(HANDOFF)/bpd_engine_ss.lib $(HANDOFF_BAD_OUT)/supplies/
	cp $(HANDOFF_ENGINE)/bpd_engine_ff.lib $(HANDOFF_BAD_OUT)/supplies/
	sed '/pg_pin("VSS")/,/}/s/voltage_name : "VSS"/voltage_name : "VDD"/' $(HANDOFF)/bpd_engine_tt.lib \
	  > $(HANDOFF_BAD_OUT)/supplies/bpd_engine_tt.lib
	! $(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF_BAD_OUT)/supplies,$(HANDOFF)) $(OPENROAD) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_BAD_OUT)/supplies/openroad.log 2>&1
	! $(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF_BAD_OUT)/supplies,$(HANDOFF)) $(STA) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_BAD_OUT)/supplies/sta.log 2>&1
	grep -e '^error' -e 'HANDOFF VIEWS' $(HANDOFF_BAD_OUT)/supplies/openroad.log $(HANDOFF_BAD_OUT)/supplies/sta.log
	$(call expect_findings,expect_supplies.txt,$(HANDOFF_BAD_OUT)/supplies/openroad.log)
	$(call expect_findings,expect_supplies.txt,$(HANDOFF_BAD_OUT)/supplies/sta.log)
	@echo "the views check rejected the wrong voltage_name and the missing pg_pins in openroad and sta as expected"

# One fault in each of the top's views: a pin renamed at SS, the ground
# pg_pin given the power voltage at TT and the power pg_pin removed at FF.
handoff-top-liberty-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/top_liberty
	sed 's/pin("tdo")/pin("tdo_renamed")/' $(HANDOFF)/longan_bpd_ss.lib > $(HANDOFF_BAD_OUT)/top_liberty/longan_bpd_ss.lib
	sed '/pg_pin("VSS")/,/}/s/voltage_name : "VSS"/voltage_name : "VDD"/' $(HANDOFF)/longan_bpd_tt.lib \
	  > $(HANDOFF_BAD_OUT)/top_liberty/longan_bpd_tt.lib
	sed '/pg_pin("VDD")/,/}/d' $(HANDOFF)/longan_bpd_ff.lib > $(HANDOFF_BAD_OUT)/top_liberty/longan_bpd_ff.lib
	! $(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF),$(HANDOFF_BAD_OUT)/top_liberty) $(OPENROAD) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_BAD_OUT)/top_liberty/openroad.log 2>&1
	! $(call VIEW_INPUTS,$(HANDOFF),$(HANDOFF),$(HANDOFF_BAD_OUT)/top_liberty) $(STA) -no_init -no_splash -exit \
	  $(HANDOFF_SCRIPTS)/check_views.tcl > $(HANDOFF_BAD_OUT)/top_liberty/sta.log 2>&1
	grep -e '^error' -e 'HANDOFF VIEWS' $(HANDOFF_BAD_OUT)/top_liberty/openroad.log $(HANDOFF_BAD_OUT)/top_liberty/sta.log
	$(call expect_findings,expect_top_liberty.txt,$(HANDOFF_BAD_OUT)/top_liberty/openroad.log)
	$(call expect_findings,expect_top_liberty.txt,$(HANDOFF_BAD_OUT)/top_liberty/sta.log)
	@echo "the views check rejected the top's renamed pin, wrong voltage_name and missing pg_pin in openroad and sta as expected"

handoff-spef-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/spef
	awk '!done && /^\*[0-9]+ / {$$2 = $$2 "_renamed"; done = 1} {print}' $(HANDOFF)/longan_bpd.spef \
	  > $(HANDOFF_BAD_OUT)/spef/longan_bpd.spef
	! $(call SPEF_INPUTS,longan_bpd,$(HANDOFF),$(HANDOFF_BAD_OUT)/spef/longan_bpd.spef) \
	  $(STA) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/check_spef.tcl > $(HANDOFF_BAD_OUT)/spef/check.log 2>&1
	grep -e '^error' -e 'HANDOFF SPEF' $(HANDOFF_BAD_OUT)/spef/check.log | tail -4
	$(call expect_findings,expect_spef.txt,$(HANDOFF_BAD_OUT)/spef/check.log)
	@echo "the SPEF check rejected the renamed net as expected"

handoff-gds-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/gds
	$(KLAYOUT_PYTHON) $(HANDOFF_BAD)/rename_cell.py $(HANDOFF)/bpd_engine.gds $(HANDOFF_BAD_OUT)/gds/bpd_engine.gds \
	  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_Q
	! $(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF_BAD_OUT)/gds/bpd_engine.gds --level bpd_engine \
	  --lef $(HANDOFF)/bpd_engine.lef --netlist $(HANDOFF)/bpd_engine.v > $(HANDOFF_BAD_OUT)/gds/check.log 2>&1
	cat $(HANDOFF_BAD_OUT)/gds/check.log
	$(call expect_findings,expect_gds.txt,$(HANDOFF_BAD_OUT)/gds/check.log)
	@echo "the GDS check rejected the renamed cell as expected"

# Positions 5 and 6 of engine chain 2 change places in a copy of the chain file.
handoff-scan-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/scan
	awk '/^Chain 2,/ {chain = 1} /^Chain 3,/ {chain = 0} \
	  chain && $$1 == "5" {held = $$0; next} {print} chain && $$1 == "6" {print held}' \
	  $(HANDOFF_ENGINE_CHAINS) > $(HANDOFF_BAD_OUT)/scan/scan_chains.txt
	! $(PYTHON) $(HANDOFF_SCRIPTS)/scan_description.py --level bpd_engine --netlist $(HANDOFF_ENGINE)/final.v \
	  --chains $(HANDOFF_BAD_OUT)/scan/scan_chains.txt --constraints $(HANDOFF) \
	  --output $(HANDOFF_BAD_OUT)/scan/bpd_engine_scan.json > $(HANDOFF_BAD_OUT)/scan/check.log 2>&1
	cat $(HANDOFF_BAD_OUT)/scan/check.log
	$(call expect_findings,expect_scan.txt,$(HANDOFF_BAD_OUT)/scan/check.log)
	@echo "the scan description rejected the reordered chain file as expected"

handoff-bist-bad:
	@mkdir -p $(HANDOFF_BAD_OUT)/bist
	sed "s/4'h9/4'hA/" doc/interface.rst > $(HANDOFF_BAD_OUT)/bist/interface.rst
	! $(PYTHON) $(HANDOFF_SCRIPTS)/bist_description.py --interface $(HANDOFF_BAD_OUT)/bist/interface.rst \
	  --work $(HANDOFF_BAD_OUT)/bist/work --output $(HANDOFF_BAD_OUT)/bist/longan_bpd_bist.json \
	  > $(HANDOFF_BAD_OUT)/bist/check.log 2>&1
	cat $(HANDOFF_BAD_OUT)/bist/check.log
	$(call expect_findings,expect_bist.txt,$(HANDOFF_BAD_OUT)/bist/check.log)
	@echo "the BIST description rejected the interface with a wrong code as expected"
