.PHONY: top-cts top-grt top-route top-final top-image

top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/6_grt.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/final.gds
top-image: $(TOP)/reports/final.png $(TOP)/reports/final_design.png $(TOP)/reports/final_grid.png

# top after placement
# The tree and every timing stage read the engine's views, whose clock pin
# states the engine's own tree.
$(TOP)/stamps/cts: $(TOP)/4_place.odb $(TOP_SDC) $(COMMON) $(ENGINE_VIEWS) flow/top/cts.tcl \
		flow/top/settings.tcl FORCE
	$(call stamp)
$(TOP)/5_cts.odb: $(TOP)/stamps/cts
	$(call openroad,longan_bpd,flow/top/cts.tcl,$@,\
	  INPUT=$(TOP)/4_place.odb SDC=$(TOP_SDC) SETTINGS=flow/top/settings.tcl ENGINE_VIEWS=$(ENGINE) CORNERS="ss ff")

$(TOP)/stamps/grt: $(TOP)/5_cts.odb $(TOP_SDC) $(COMMON) $(ENGINE_VIEWS) flow/global_route.tcl \
		flow/top/settings.tcl FORCE
	$(call stamp)
$(TOP)/6_grt.odb: $(TOP)/stamps/grt
	$(call openroad,longan_bpd,flow/global_route.tcl,$@,\
	  INPUT=$(TOP)/5_cts.odb SDC=$(TOP_SDC) SETTINGS=flow/top/settings.tcl ENGINE_VIEWS=$(ENGINE) CORNERS="ss ff")

$(TOP)/stamps/route: $(TOP)/6_grt.odb flow/route.tcl flow/platform.tcl flow/top/settings.tcl FORCE
	$(call stamp)
$(TOP)/7_route.odb: $(TOP)/stamps/route
	$(call openroad,longan_bpd,flow/route.tcl,$@,INPUT=$(TOP)/6_grt.odb SETTINGS=flow/top/settings.tcl)

$(TOP)/stamps/final: $(TOP)/7_route.odb $(TOP_SDC) $(COMMON) $(ENGINE_VIEWS) flow/final.tcl FORCE
	$(call stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/stamps/final
	$(call openroad,longan_bpd,flow/final.tcl,$(TOP)/final.odb,\
	  INPUT=$(TOP)/7_route.odb SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE) CORNERS="ss ff")

# The engine's layout comes from its own GDS. The window RAM and the
# register files inside the engine ship no layout and stay empty cells.
$(TOP)/final.gds: $(TOP)/final.def $(ENGINE)/final.gds $(ENGINE)/bpd_engine.lef flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@ --top longan_bpd \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(ENGINE)/bpd_engine.lef \
	  --gds $(ENGINE)/final.gds --allow-empty 'fakeregfile_.*|fakeram_256x64' \
	  2>&1 | tee $(TOP)/logs/gds.log

$(TOP)/reports/final.png: $(TOP)/final.odb $(ENGINE)/bpd_engine.lef
	scripts/layout_image $< $@ --lef $(ENGINE)/bpd_engine.lef

# design picture without the upper supply layers, and the grid under the bumps
$(TOP)/reports/final_design.png: $(TOP)/final.odb $(ENGINE)/bpd_engine.lef scripts/layout_image
	scripts/layout_image $< $@ --lef $(ENGINE)/bpd_engine.lef --view design

$(TOP)/reports/final_grid.png: $(TOP)/final.odb $(ENGINE)/bpd_engine.lef flow/bumps/longan_bpd.csv scripts/layout_image
	scripts/layout_image $< $@ --lef $(ENGINE)/bpd_engine.lef --view grid --bumps flow/bumps/longan_bpd.csv
