# hold ECO on the released engine
# The stages read release 1.0's routed engine and top and write into folders
# of their own, so that the release's databases stay as make builds them.
ENGINE_ECO := build/bpd_engine_eco
TOP_ECO := build/longan_bpd_eco
ENGINE_ECO_VIEWS := $(ENGINE_ECO)/bpd_engine.lef $(foreach corner,ss tt ff,$(ENGINE_ECO)/bpd_engine_$(corner).lib)
TOP_ECO_VIEWS := $(TOP_ECO)/longan_bpd.lef $(foreach corner,ss tt ff,$(TOP_ECO)/longan_bpd_$(corner).lib)

# Hold is repaired to 20 ps in the ECO's own reading, against the 15 ps that
# the ECO's sign-off configuration asks. The 5 ps cover the wires of the new
# buffers, which the routed engine's extraction does not hold. Setup stays
# above 15 ps, 5 ps over the ECO's floor.
# The ECO runs beside the top's build, on threads of its own.
ECO_THREADS := 4
ECO_TARGETS := HOLD_TARGET=20 SETUP_FLOOR=15 SLEW_CEILING=290 THREADS=$(ECO_THREADS)
ECO_COMMON := $(ENGINE)/7_route.spef $(ENGINE_SDC) $(COMMON) eco/common.tcl flow/engine/settings.tcl

.PHONY: eco-engine eco-top eco-images

eco-engine: $(ENGINE_ECO)/final.gds $(ENGINE_ECO_VIEWS)
eco-top: $(TOP_ECO)/final.gds $(TOP_ECO_VIEWS)
eco-images: $(TOP_ECO)/reports/final.png $(TOP_ECO)/reports/final_design.png $(ENGINE_ECO)/reports/final.png

# Swaps keep every wire, so the routed engine's extraction serves both steps.
$(ENGINE_ECO)/stamps/swap: $(ENGINE)/8_eco.odb $(ECO_COMMON) eco/swap.tcl FORCE
	$(call stamp)
$(ENGINE_ECO)/9_swap.odb: $(ENGINE_ECO)/stamps/swap
	$(call openroad,bpd_engine,eco/swap.tcl,$@,\
	  INPUT=$(ENGINE)/8_eco.odb SPEF=$(ENGINE)/7_route.spef SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  CORNERS="ss ff" $(ECO_TARGETS))

$(ENGINE_ECO)/stamps/buffer: $(ENGINE_ECO)/9_swap.odb $(ECO_COMMON) eco/buffer.tcl FORCE
	$(call stamp)
$(ENGINE_ECO)/9_buffer.odb: $(ENGINE_ECO)/stamps/buffer
	$(call openroad,bpd_engine,eco/buffer.tcl,$@,\
	  INPUT=$(ENGINE_ECO)/9_swap.odb SPEF=$(ENGINE)/7_route.spef SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  CORNERS="ss ff" $(ECO_TARGETS))

$(ENGINE_ECO)/stamps/route: $(ENGINE_ECO)/9_buffer.odb eco/route.tcl flow/platform.tcl flow/engine/settings.tcl FORCE
	$(call stamp)
$(ENGINE_ECO)/9_route.odb: $(ENGINE_ECO)/stamps/route
	$(call openroad,bpd_engine,eco/route.tcl,$@,\
	  INPUT=$(ENGINE_ECO)/9_buffer.odb SETTINGS=flow/engine/settings.tcl THREADS=$(ECO_THREADS))

# fill, extraction, GDS and views, as for the released engine
$(ENGINE_ECO)/stamps/final: $(ENGINE_ECO)/9_route.odb $(ENGINE_SDC) $(COMMON) flow/final.tcl FORCE
	$(call stamp)
$(ENGINE_ECO)/final.odb $(ENGINE_ECO)/final.def $(ENGINE_ECO)/final.v $(ENGINE_ECO)/final.spef &: $(ENGINE_ECO)/stamps/final
	$(call openroad,bpd_engine,flow/final.tcl,$(ENGINE_ECO)/final.odb,\
	  INPUT=$(ENGINE_ECO)/9_route.odb SDC=$(ENGINE_SDC) CORNERS="ss ff" THREADS=$(ECO_THREADS))

$(ENGINE_ECO)/final.gds: $(ENGINE_ECO)/final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@ --top bpd_engine $(MACRO_LEFS) --allow-empty 'fakeregfile_.*' \
	  2>&1 | tee $(ENGINE_ECO)/logs/gds.log

# The top keeps the engine's LEF from its floorplan, so the ECO must leave the
# abstract exactly as released.
$(ENGINE_ECO)/stamps/abstract: $(ENGINE_ECO)/final.odb $(ENGINE_ECO)/final.spef $(ENGINE_SDC) $(COMMON) \
		flow/abstract.tcl FORCE
	$(call stamp)
$(ENGINE_ECO_VIEWS) &: $(ENGINE_ECO)/stamps/abstract $(ENGINE)/bpd_engine.lef
	$(call openroad,bpd_engine,flow/abstract.tcl,$(ENGINE_ECO)/bpd_engine_ss.lib,\
	  INPUT=$(ENGINE_ECO)/final.odb SPEF=$(ENGINE_ECO)/final.spef SDC=$(ENGINE_SDC) CORNERS=ss \
	  LEF=$(ENGINE_ECO)/bpd_engine.lef THREADS=$(ECO_THREADS))
	$(call openroad,bpd_engine,flow/abstract.tcl,$(ENGINE_ECO)/bpd_engine_tt.lib,\
	  INPUT=$(ENGINE_ECO)/final.odb SPEF=$(ENGINE_ECO)/final.spef SDC=$(ENGINE_SDC) CORNERS=tt THREADS=$(ECO_THREADS))
	$(call openroad,bpd_engine,flow/abstract.tcl,$(ENGINE_ECO)/bpd_engine_ff.lib,\
	  INPUT=$(ENGINE_ECO)/final.odb SPEF=$(ENGINE_ECO)/final.spef SDC=$(ENGINE_SDC) CORNERS=ff THREADS=$(ECO_THREADS))
	cmp $(ENGINE)/bpd_engine.lef $(ENGINE_ECO)/bpd_engine.lef

$(ENGINE_ECO)/reports/final.png: $(ENGINE_ECO)/final.odb scripts/layout_image
	scripts/layout_image $< $@

# top with the ECO engine
# The released top's routed database is reused. Its final stage runs again
# with the new engine views, so that its report times the top against them.
$(TOP_ECO)/stamps/final: $(TOP)/7_route.odb $(TOP_SDC) $(COMMON) $(ENGINE_ECO_VIEWS) flow/final.tcl FORCE
	$(call stamp)
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef &: $(TOP_ECO)/stamps/final
	$(call openroad,longan_bpd,flow/final.tcl,$(TOP_ECO)/final.odb,\
	  INPUT=$(TOP)/7_route.odb SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_ECO) CORNERS="ss ff")

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(ENGINE_ECO)/final.gds $(ENGINE_ECO)/bpd_engine.lef flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@ --top longan_bpd \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(ENGINE_ECO)/bpd_engine.lef \
	  --gds $(ENGINE_ECO)/final.gds --allow-empty 'fakeregfile_.*|fakeram_256x64' \
	  2>&1 | tee $(TOP_ECO)/logs/gds.log

$(TOP_ECO)/stamps/abstract: $(TOP_ECO)/final.odb $(TOP_ECO)/final.spef $(TOP_SDC) $(ENGINE_ECO_VIEWS) $(COMMON) \
		flow/abstract.tcl FORCE
	$(call stamp)
$(TOP_ECO_VIEWS) &: $(TOP_ECO)/stamps/abstract
	$(call openroad,longan_bpd,flow/abstract.tcl,$(TOP_ECO)/longan_bpd_ss.lib,\
	  INPUT=$(TOP_ECO)/final.odb SPEF=$(TOP_ECO)/final.spef SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_ECO) CORNERS=ss \
	  LEF=$(TOP_ECO)/longan_bpd.lef)
	$(call openroad,longan_bpd,flow/abstract.tcl,$(TOP_ECO)/longan_bpd_tt.lib,\
	  INPUT=$(TOP_ECO)/final.odb SPEF=$(TOP_ECO)/final.spef SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_ECO) CORNERS=tt)
	$(call openroad,longan_bpd,flow/abstract.tcl,$(TOP_ECO)/longan_bpd_ff.lib,\
	  INPUT=$(TOP_ECO)/final.odb SPEF=$(TOP_ECO)/final.spef SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_ECO) CORNERS=ff)

$(TOP_ECO)/reports/final.png: $(TOP_ECO)/final.odb $(ENGINE_ECO)/bpd_engine.lef
	scripts/layout_image $< $@ --lef $(ENGINE_ECO)/bpd_engine.lef

$(TOP_ECO)/reports/final_design.png: $(TOP_ECO)/final.odb $(ENGINE_ECO)/bpd_engine.lef scripts/layout_image
	scripts/layout_image $< $@ --lef $(ENGINE_ECO)/bpd_engine.lef --view design

# thin endpoints at FF before and after, by pin (eco/thin.tcl)
.PHONY: eco-thin
eco-thin: $(ENGINE_ECO)/thin_before.rpt $(ENGINE_ECO)/thin_after.rpt
$(ENGINE_ECO)/thin_before.rpt: $(ENGINE)/final.odb $(ENGINE)/final.spef eco/thin.tcl eco/common.tcl
	$(call openroad,bpd_engine,eco/thin.tcl,$@,\
	  INPUT=$(ENGINE)/final.odb SPEF=$(ENGINE)/final.spef SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  CORNERS="ss ff" $(ECO_TARGETS))
$(ENGINE_ECO)/thin_after.rpt: $(ENGINE_ECO)/final.odb $(ENGINE_ECO)/final.spef eco/thin.tcl eco/common.tcl
	$(call openroad,bpd_engine,eco/thin.tcl,$@,\
	  INPUT=$(ENGINE_ECO)/final.odb SPEF=$(ENGINE_ECO)/final.spef SDC=$(ENGINE_SDC) SETTINGS=flow/engine/settings.tcl \
	  CORNERS="ss ff" $(ECO_TARGETS))
