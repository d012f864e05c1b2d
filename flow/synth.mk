ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
YOSYS ?= yosys
SYNTH_DELAY_PS ?= 700

MACRO_LIBS := build/lib/fakeregfile_64x64.lib build/lib/fakeregfile_128x64.lib build/lib/fakeram_256x64.lib
ENGINE_DESIGN ?= designs/bpd_engine.json
TOP_DESIGN ?= design.json
ENGINE_FILES = $(shell python3 flow/synth/design_files.py $(ENGINE_DESIGN))
TOP_FILES = $(shell python3 flow/synth/design_files.py $(TOP_DESIGN))

.PHONY: synth synth-engine synth-top macro-libs

synth: synth-engine synth-top
synth-engine: build/bpd_engine/synth.v
synth-top: build/longan_bpd/synth.v
macro-libs: $(MACRO_LIBS)

# macro views without power
# Sign-off adds each macro's stated power on its own, so the kit's clock-pin
# energy and leakage are taken out. Timing is copied unchanged.
$(MACRO_LIBS) &: flow/lib/macro_liberty.py
	python3 flow/lib/macro_liberty.py --out build/lib $(addprefix $(ASAP7_LIB)/,$(notdir $(MACRO_LIBS)))

# one synthesis per level, the engine a black box in the top's
define yosys_synth
	@mkdir -p $(@D)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$(3)" SYNTH_OUT=$(@D) \
	  SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) ASAP7_LIB=$(ASAP7_LIB) MACRO_LIB_DIR=build/lib TMPDIR=/tmp \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth/synth.tcl
endef

build/bpd_engine/synth.v: $(ENGINE_DESIGN) $(ENGINE_FILES) flow/synth/synth.tcl $(MACRO_LIBS)
	$(call yosys_synth,bpd_engine,$(ENGINE_FILES),)

build/longan_bpd/synth.v: $(TOP_DESIGN) $(TOP_FILES) flow/synth/synth.tcl $(MACRO_LIBS)
	$(call yosys_synth,longan_bpd,$(TOP_FILES),bpd_engine)
