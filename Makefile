SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
# one OpenROAD session at a time, each pinned to 8 threads
.NOTPARALLEL:

include flow/synth.mk
include scripts/checks.mk
include scripts/bist_gates.mk
include scripts/own.mk
include scripts/handoff.mk
include scripts/monitors.mk

ENGINE ?= build/bpd_engine
TOP ?= build/longan_bpd
ENGINE_NETLIST ?= $(ENGINE)/synth.v
TOP_NETLIST ?= $(TOP)/synth.v
ENGINE_SDC ?= constraints/bpd_engine.sdc
TOP_SDC ?= constraints/longan_bpd.sdc
SCAN_SWAP ?= flow/scan/swap.tcl
SCAN_STITCH ?= flow/scan/stitch.tcl
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: floorplan pdn place cts grt route eco final abstract engine top bumps images check-floorplan \
	check-floorplan-top check-floorplan-bad ci ci-signoff ci-signoff-engine ci-signoff-top ci-layout ci-flow ci-early FORCE

floorplan: $(ENGINE)/2_floorplan.odb $(TOP)/2_floorplan.odb
pdn: $(ENGINE)/3_pdn.odb $(TOP)/3_pdn.odb
place: engine top
engine: $(ENGINE)/4_place.odb
cts: $(ENGINE)/5_cts.odb
grt: $(ENGINE)/6_grt.odb
route: $(ENGINE)/7_route.odb
eco: $(ENGINE)/8_eco.odb
final: $(ENGINE)/final.gds
top: $(TOP)/4_place.odb
abstract: $(ENGINE)/bpd_engine.lef
ENGINE_VIEWS := $(ENGINE)/bpd_engine.lef $(foreach corner,ss tt ff,$(ENGINE)/bpd_engine_$(corner).lib)

# stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a new date.
# Each make writes its own temporary file, since two makes can check one
# stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# one stage: level, script, output, extra environment
define openroad
	@mkdir -p $(dir $(3))logs $(dir $(3))reports
	LEVEL=$(1) OUTPUT=$(3) SIGNOFF_MODE=flow $(4) \
	  $(OPENROAD) -no_init -no_splash -exit $(2) 2>&1 | tee $(dir $(3))logs/$(patsubst %.odb,%,$(notdir $(3))).log
endef

COMMON := flow/platform.tcl flow/read_sdc.tcl

# engine
$(ENGINE)/stamps/floorplan: $(ENGINE_NETLIST) $(ENGINE_SDC) $(SCAN_SWAP) $(COMMON) \
		flow/engine/floorplan.tcl FORCE
	$(call stamp)
$(ENGINE)/2_floorplan.odb: $(ENGINE)/stamps/floorplan
	$(call openroad,bpd_engine,flow/engine/floorplan.tcl,$@,\
	  NETLIST=$(ENGINE_NETLIST) SDC=$(ENGINE_SDC) SCAN_SWAP=$(SCAN_SWAP))

$(ENGINE)/stamps/pdn: $(ENGINE)/2_floorplan.odb flow/engine/pdn.tcl flow/platform.tcl FORCE
	$(call stamp)
$(ENGINE)/3_pdn.odb: $(ENGINE)/stamps/pdn
	$(call openroad,bpd_engine,flow/engine/pdn.tcl,$@,INPUT=$(ENGINE)/2_floorplan.odb)

$(ENGINE)/stamps/place: $(ENGINE)/3_pdn.odb $(ENGINE_SDC) $(COMMON) flow/place.tcl $(SCAN_STITCH) \
		flow/engine/settings.tcl FORCE
	$(call stamp)
$(ENGINE)/4_place.odb: $(ENGINE)/stamps/place
	$(call openroad,bpd_engine,flow/place.tcl,$@,\
	  INPUT=$(ENGINE)/3_pdn.odb SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl SCAN_STITCH=$(SCAN_STITCH))

$(ENGINE)/stamps/cts: $(ENGINE)/4_place.odb $(ENGINE_SDC) $(COMMON) flow/cts.tcl \
		flow/engine/settings.tcl FORCE
	$(call stamp)
$(ENGINE)/5_cts.odb: $(ENGINE)/stamps/cts
	$(call openroad,bpd_engine,flow/cts.tcl,$@,\
	  INPUT=$(ENGINE)/4_place.odb SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl CORNERS="ss ff")

$(ENGINE)/stamps/grt: $(ENGINE)/5_cts.odb $(ENGINE_SDC) $(COMMON) flow/global_route.tcl \
		flow/engine/settings.tcl FORCE
	$(call stamp)
$(ENGINE)/6_grt.odb: $(ENGINE)/stamps/grt
	$(call openroad,bpd_engine,flow/global_route.tcl,$@,\
	  INPUT=$(ENGINE)/5_cts.odb SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl CORNERS="ss ff")

$(ENGINE)/stamps/route: $(ENGINE)/6_grt.odb flow/route.tcl flow/platform.tcl flow/engine/settings.tcl FORCE
	$(call stamp)
$(ENGINE)/7_route.odb: $(ENGINE)/stamps/route
	$(call openroad,bpd_engine,flow/route.tcl,$@,INPUT=$(ENGINE)/6_grt.odb SETTINGS=flow/engine/settings.tcl)

# Timing is repaired once more on extracted parasitics by threshold-voltage
# swaps, which need no new wires: two functional rounds for setup and hold,
# then a round for hold on the scan paths.
$(ENGINE)/stamps/extract: $(ENGINE)/7_route.odb flow/extract.tcl flow/platform.tcl FORCE
	$(call stamp)
$(ENGINE)/7_route.spef: $(ENGINE)/stamps/extract
	$(call openroad,bpd_engine,flow/extract.tcl,$@,INPUT=$(ENGINE)/7_route.odb)

ECO_INPUTS := $(ENGINE)/7_route.spef $(ENGINE_SDC) $(COMMON) flow/eco.tcl flow/engine/settings.tcl
$(ENGINE)/stamps/eco1: $(ENGINE)/7_route.odb $(ECO_INPUTS) FORCE
	$(call stamp)
$(ENGINE)/8_eco1.odb: $(ENGINE)/stamps/eco1
	$(call openroad,bpd_engine,flow/eco.tcl,$@,\
	  INPUT=$(ENGINE)/7_route.odb SPEF=$(ENGINE)/7_route.spef SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  CORNERS="ss ff" ECO_MODE=func)

$(ENGINE)/stamps/eco2: $(ENGINE)/8_eco1.odb $(ECO_INPUTS) FORCE
	$(call stamp)
$(ENGINE)/8_eco2.odb: $(ENGINE)/stamps/eco2
	$(call openroad,bpd_engine,flow/eco.tcl,$@,\
	  INPUT=$(ENGINE)/8_eco1.odb SPEF=$(ENGINE)/7_route.spef SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  CORNERS="ss ff" ECO_MODE=func)

$(ENGINE)/stamps/eco: $(ENGINE)/8_eco2.odb $(ECO_INPUTS) FORCE
	$(call stamp)
$(ENGINE)/8_eco.odb: $(ENGINE)/stamps/eco
	$(call openroad,bpd_engine,flow/eco.tcl,$@,\
	  INPUT=$(ENGINE)/8_eco2.odb SPEF=$(ENGINE)/7_route.spef SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  CORNERS="ss ff" ECO_MODE=flow)

$(ENGINE)/stamps/final: $(ENGINE)/8_eco.odb $(ENGINE_SDC) $(COMMON) flow/final.tcl FORCE
	$(call stamp)
$(ENGINE)/final.odb $(ENGINE)/final.def $(ENGINE)/final.v $(ENGINE)/final.spef &: $(ENGINE)/stamps/final
	$(call openroad,bpd_engine,flow/final.tcl,$(ENGINE)/final.odb,\
	  INPUT=$(ENGINE)/8_eco.odb SDC=$(ENGINE_SDC) CORNERS="ss ff")

# The register files ship no layout and stay empty cells in the GDS.
MACRO_LEFS := $(foreach macro,fakeregfile_64x64 fakeregfile_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
$(ENGINE)/final.gds: $(ENGINE)/final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@ --top bpd_engine $(MACRO_LEFS) --allow-empty 'fakeregfile_.*' \
	  2>&1 | tee $(ENGINE)/logs/gds.log

# engine views for the top
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
$(ENGINE)/stamps/abstract: $(ENGINE)/final.odb $(ENGINE)/final.spef $(ENGINE_SDC) $(COMMON) \
		flow/abstract.tcl FORCE
	$(call stamp)
$(ENGINE_VIEWS) &: $(ENGINE)/stamps/abstract
	$(call openroad,bpd_engine,flow/abstract.tcl,$(ENGINE)/bpd_engine_ss.lib,\
	  INPUT=$(ENGINE)/final.odb SPEF=$(ENGINE)/final.spef SDC=$(ENGINE_SDC) CORNERS=ss LEF=$(ENGINE)/bpd_engine.lef)
	$(call openroad,bpd_engine,flow/abstract.tcl,$(ENGINE)/bpd_engine_tt.lib,\
	  INPUT=$(ENGINE)/final.odb SPEF=$(ENGINE)/final.spef SDC=$(ENGINE_SDC) CORNERS=tt)
	$(call openroad,bpd_engine,flow/abstract.tcl,$(ENGINE)/bpd_engine_ff.lib,\
	  INPUT=$(ENGINE)/final.odb SPEF=$(ENGINE)/final.spef SDC=$(ENGINE_SDC) CORNERS=ff)

# top
$(TOP)/stamps/floorplan: $(TOP_NETLIST) $(TOP_SDC) $(SCAN_SWAP) $(COMMON) \
		$(ENGINE_VIEWS) flow/top/floorplan.tcl FORCE
	$(call stamp)
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad,longan_bpd,flow/top/floorplan.tcl,$@,\
	  NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SCAN_SWAP=$(SCAN_SWAP) ENGINE_VIEWS=$(ENGINE))

$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb flow/top/pdn.tcl flow/bumps/longan_bpd.csv \
		flow/platform.tcl FORCE
	$(call stamp)
$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn
	$(call openroad,longan_bpd,flow/top/pdn.tcl,$@,INPUT=$(TOP)/2_floorplan.odb BUMPS=flow/bumps/longan_bpd.csv)

$(TOP)/stamps/place: $(TOP)/3_pdn.odb $(TOP_SDC) $(COMMON) $(ENGINE_VIEWS) flow/place.tcl $(SCAN_STITCH) \
		flow/top/settings.tcl FORCE
	$(call stamp)
$(TOP)/4_place.odb: $(TOP)/stamps/place
	$(call openroad,longan_bpd,flow/place.tcl,$@,\
	  INPUT=$(TOP)/3_pdn.odb SDC=$(TOP_SDC) SETTINGS=flow/top/settings.tcl ENGINE_VIEWS=$(ENGINE) \
	  SCAN_STITCH=$(SCAN_STITCH))

include flow/top/stages.mk

# bump map
# The map is committed. It is written again only on request, and the top's
# grid stage stops if it no longer fits the die.
TOP_DIE := 367.2 183.6
bumps:
	$(PYTHON) flow/bumps/bump_map.py --width $(word 1,$(TOP_DIE)) --height $(word 2,$(TOP_DIE)) \
	  --output flow/bumps/longan_bpd.csv

# floorplan and scan targets
check-floorplan: $(ENGINE)/4_place.odb
	LEVEL=bpd_engine DATABASE=$< SETTINGS=flow/engine/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The bad case must fail with the findings listed in its expect file.
check-floorplan-bad: $(ENGINE)/4_place.odb
	@mkdir -p $(ENGINE)/bad
	DATABASE=$< OUTPUT=$(ENGINE)/bad/4_place.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_bad/edit.tcl
	! LEVEL=bpd_engine DATABASE=$(ENGINE)/bad/4_place.odb SETTINGS=flow/engine/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(ENGINE)/bad/check.log 2>&1
	@while read -r finding; do \
	  grep -qF "$$finding" $(ENGINE)/bad/check.log || { echo "missing finding: $$finding"; exit 1; }; \
	done < tests/cases/floorplan_bad/expect.txt
	@echo "check_floorplan rejected the bad case as expected"

check-floorplan-top: $(TOP)/4_place.odb
	LEVEL=longan_bpd DATABASE=$< SETTINGS=flow/top/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# continuous integration
# The engine runs through placement, whose stages stop on an unconstrained
# endpoint, a constraint that matches nothing or an unconnected supply. The
# top is judged early on its netlist, since CI does not place it.
# Three parts run side by side, each with its own output folders: the top's
# bench, coverage and mutants (6 jobs), the engine's (4 jobs), and the
# layout part, which builds the engine through placement and then runs the
# early sign-off and the own checks in order (4 threads, 4 jobs). Run one
# after the other at 12 jobs, they took 1,242 s in the landing CI of
# commit 45966b7, over the 20 minutes that CI may take. The three parts
# share no output, and their threads add up to 14 of the machine's 15 cores.
# They run as three make processes through scripts/run_parallel, not as
# make -j3 targets: .NOTPARALLEL above makes every make that reads this file
# serial, and a -j3 sub-make ran the three parts one after the other (1,198 s
# at commit c41508b, beside a build).
SIGNOFF_JOBS ?= 12
CI_TOP_JOBS ?= 6
CI_ENGINE_JOBS ?= 4
CI_LAYOUT_THREADS ?= 4

ci:
	scripts/run_parallel build/logs/ci \
	  "signoff-top=$(MAKE) ci-signoff-top" \
	  "signoff-engine=$(MAKE) ci-signoff-engine" \
	  "layout=$(MAKE) ci-layout"

ci-layout:
	$(MAKE) ci-flow ci-early ci-checks THREADS=$(CI_LAYOUT_THREADS) SIGNOFF_JOBS=$(CI_ENGINE_JOBS)

# The ECO's configurations name layouts that CI does not build, so CI only
# reads them.
ci-signoff: ci-signoff-engine ci-signoff-top

ci-signoff-engine:
	signoff validate signoff/bpd_engine_eco.toml
	signoff run signoff/bpd_engine.toml -j $(CI_ENGINE_JOBS) --only lock,design,bench,mutants,coverage --out build/ci/bpd_engine

ci-signoff-top:
	signoff validate signoff/longan_bpd_eco.toml
	signoff run signoff/longan_bpd.toml -j $(CI_TOP_JOBS) --only lock,design,bench,mutants,coverage --out build/ci/longan_bpd

ci-checks: fourstate fourstate-bad slvt slvt-bad handoff-bist-bad compare-releases-bad flat-timing-bad

ci-flow: check-floorplan check-floorplan-bad

ci-early: $(ENGINE)/4_place.odb $(TOP_NETLIST)
	signoff run signoff/bpd_engine.toml -j $(SIGNOFF_JOBS) --early $(ENGINE)/4_place.odb --out build/ci/bpd_engine.early
	signoff run signoff/longan_bpd.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out build/ci/longan_bpd.early

images: $(ENGINE)/4_place.odb $(TOP)/4_place.odb
	scripts/layout_image $(ENGINE)/4_place.odb $(ENGINE)/reports/place.png
	scripts/layout_image $(TOP)/4_place.odb $(TOP)/reports/place.png --lef $(ENGINE)/bpd_engine.lef

FORCE:

# full sign-off
# Release 1.0 is built to GDS at both levels, and the hold ECO runs on its
# routed engine beside the top's build, which reads only release 1.0's views.
# The sign-off runs of both releases overlap the top's build, and each top
# run follows its engine's, since its levels check reads the engine's
# verdict. Release 1.1 is the ECO. Its runs write their figures to
# runs/signoff.csv, and a second run of each level then applies the release
# bars, whose record check compares with those figures; signoff refuses
# --release and --record in one run. The project's own checks run side by
# side on the ECO's final netlists beside the top's release run, each into a
# log of its own. Every step runs after a failure too, and the target fails
# at the end if any did.
# Threads: the top build 8, the ECO 4 and then its two engine runs 4, release
# 1.0's engine run 2; the two top runs 6 each, then the top's release run 6
# beside the own checks: 4 (flat timing), 4 (idle power), two for the
# monitors and one each for the rest.
SIGNOFF_ENGINE_JOBS ?= 4
SIGNOFF_RUN_JOBS ?= 6
SIGNOFF_LOGS := build/logs
OWN_CHECKS := flat-timing ir-placement idle-power bist-gates fourstate-gates
ECO_SIGNOFF := ENGINE_SIGNOFF=build/signoff/bpd_engine_eco TOP_SIGNOFF=build/signoff/longan_bpd_eco

.PHONY: signoff
signoff:
	$(MAKE) final abstract
	@mkdir -p $(SIGNOFF_LOGS)
	failed=0; \
	{ $(MAKE) eco-engine eco-thin > $(SIGNOFF_LOGS)/eco_engine.log 2>&1 && \
	  signoff run signoff/bpd_engine_eco.toml -j $(SIGNOFF_ENGINE_JOBS) --record \
	    > $(SIGNOFF_LOGS)/signoff_bpd_engine_eco.log 2>&1 && \
	  signoff run signoff/bpd_engine_eco.toml -j $(SIGNOFF_ENGINE_JOBS) --release \
	    --out build/signoff/bpd_engine_eco_release > $(SIGNOFF_LOGS)/signoff_bpd_engine_eco_release.log 2>&1; } & \
	engine_eco=$$!; \
	signoff run signoff/bpd_engine.toml -j 2 > $(SIGNOFF_LOGS)/signoff_bpd_engine.log 2>&1 & \
	engine=$$!; \
	$(MAKE) top-final || failed=1; \
	wait $$engine_eco || failed=1; \
	$(MAKE) eco-top eco-images handoff || failed=1; \
	wait $$engine || failed=1; \
	cat $(SIGNOFF_LOGS)/eco_engine.log $(SIGNOFF_LOGS)/signoff_bpd_engine_eco.log \
	  $(SIGNOFF_LOGS)/signoff_bpd_engine_eco_release.log $(SIGNOFF_LOGS)/signoff_bpd_engine.log; \
	signoff run signoff/longan_bpd.toml -j $(SIGNOFF_RUN_JOBS) > $(SIGNOFF_LOGS)/signoff_longan_bpd.log 2>&1 & \
	top=$$!; \
	signoff run signoff/longan_bpd_eco.toml -j $(SIGNOFF_RUN_JOBS) --record || failed=1; \
	wait $$top || failed=1; \
	cat $(SIGNOFF_LOGS)/signoff_longan_bpd.log; \
	signoff run signoff/longan_bpd_eco.toml -j $(SIGNOFF_RUN_JOBS) --release --out build/signoff/longan_bpd_eco_release \
	  > $(SIGNOFF_LOGS)/signoff_longan_bpd_eco_release.log 2>&1 & \
	top_release=$$!; \
	scripts/run_parallel $(SIGNOFF_LOGS) \
	  $(foreach check,$(OWN_CHECKS),"$(check)=$(MAKE) $(check) $(ECO_SIGNOFF)") \
	  "slvt=$(MAKE) slvt CHECK_NETLISTS='build/signoff/longan_bpd_eco/layout/final.v build/signoff/bpd_engine_eco/layout/final.v'" \
	  "scan-shift=$(MAKE) -f scripts/scan.mk scan-shift scan-shift-monitors-bad SCAN_DB=final ENGINE=$(ENGINE_ECO) TOP=$(TOP_ECO)" \
	  "handoff-check=$(MAKE) handoff-check handoff-check-bad" \
	  "monitors=$(MAKE) monitors monitors-bad" \
	  "compare=$(MAKE) compare-releases" || failed=1; \
	wait $$top_release || failed=1; \
	cat $(SIGNOFF_LOGS)/signoff_longan_bpd_eco_release.log; \
	exit $$failed

# hand-off views
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC a mode for
# each level, gathered from the final databases of the ECO. write_timing_model
# gives VDD and VSS as plain inputs, so the Liberty copies get them as pg_pin
# groups. HANDOFF_ENGINE and HANDOFF_TOP (scripts/handoff.mk) name the
# final databases.
HANDOFF := build/handoff
MODES := func shift bist
TOP_VIEWS := $(TOP)/longan_bpd.lef $(foreach corner,ss tt ff,$(TOP)/longan_bpd_$(corner).lib)

$(TOP)/stamps/abstract: $(TOP)/final.odb $(TOP)/final.spef $(TOP_SDC) $(ENGINE_VIEWS) $(COMMON) \
		flow/abstract.tcl FORCE
	$(call stamp)
$(TOP_VIEWS) &: $(TOP)/stamps/abstract
	$(call openroad,longan_bpd,flow/abstract.tcl,$(TOP)/longan_bpd_ss.lib,\
	  INPUT=$(TOP)/final.odb SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE) CORNERS=ss \
	  LEF=$(TOP)/longan_bpd.lef)
	$(call openroad,longan_bpd,flow/abstract.tcl,$(TOP)/longan_bpd_tt.lib,\
	  INPUT=$(TOP)/final.odb SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE) CORNERS=tt)
	$(call openroad,longan_bpd,flow/abstract.tcl,$(TOP)/longan_bpd_ff.lib,\
	  INPUT=$(TOP)/final.odb SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE) CORNERS=ff)

$(HANDOFF)/bpd_engine_%.sdc: $(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.spef $(ENGINE_SDC) $(COMMON) \
		flow/constraints.tcl
	@mkdir -p $(@D)
	SIGNOFF_MODE=$* INPUT=$(HANDOFF_ENGINE)/final.odb SPEF=$(HANDOFF_ENGINE)/final.spef SDC=$(ENGINE_SDC) OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/constraints.tcl > $(HANDOFF)/bpd_engine_$*.log 2>&1

$(HANDOFF)/longan_bpd_%.sdc: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(TOP_SDC) \
		$(HANDOFF_ENGINE)/bpd_engine_ss.lib $(COMMON) flow/constraints.tcl
	@mkdir -p $(@D)
	SIGNOFF_MODE=$* INPUT=$(HANDOFF_TOP)/final.odb SPEF=$(HANDOFF_TOP)/final.spef SDC=$(TOP_SDC) \
	  ENGINE_VIEWS=$(HANDOFF_ENGINE) OUTPUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/constraints.tcl > $(HANDOFF)/longan_bpd_$*.log 2>&1

.PHONY: handoff
HANDOFF_VIEWS := $(foreach file,bpd_engine.lef bpd_engine_ss.lib bpd_engine_tt.lib bpd_engine_ff.lib final.gds,\
	$(HANDOFF_ENGINE)/$(file)) $(foreach file,longan_bpd.lef longan_bpd_ss.lib longan_bpd_tt.lib longan_bpd_ff.lib final.gds,\
	$(HANDOFF_TOP)/$(file))
handoff: $(HANDOFF_VIEWS) $(foreach level,bpd_engine longan_bpd,$(foreach mode,$(MODES),$(HANDOFF)/$(level)_$(mode).sdc))
	@mkdir -p $(HANDOFF)
	for pair in bpd_engine:$(HANDOFF_ENGINE) longan_bpd:$(HANDOFF_TOP); do \
	  level=$${pair%%:*}; folder=$${pair#*:}; \
	  cp $$folder/final.gds $(HANDOFF)/$$level.gds; \
	  cp $$folder/final.v $(HANDOFF)/$$level.v; \
	  cp $$folder/final.spef $(HANDOFF)/$$level.spef; \
	  cp $$folder/$$level.lef $(HANDOFF)/; \
	  for corner in ss tt ff; do \
	    $(PYTHON) scripts/handoff/liberty_supplies.py --lef $$folder/$$level.lef \
	      --output $(HANDOFF)/$${level}_$$corner.lib $$folder/$${level}_$$corner.lib; \
	  done; \
	done
	$(MAKE) -f scripts/scan.mk scan-describe SCAN_DB=final ENGINE=$(HANDOFF_ENGINE) TOP=$(HANDOFF_TOP)
	$(MAKE) handoff-scan handoff-bist
	ls -l $(HANDOFF)

# hold ECO, after every variable that its rules name
include eco/eco.mk
