# Header error ECO on the release's top

HE := build/header_error
HE_SRC := $(HE)/src
HE_PATCH := eco/header_error/header_error.patch

# Copy the sources that the patch changes, with the patch applied
HE_COPIED := rtl tb model tests/cases
$(HE)/src.stamp: $(HE_PATCH) $(shell find $(HE_COPIED) -type f -not -path '*/__pycache__/*' | sort) FORCE
	$(stamp)
$(HE_SRC)/applied: $(HE)/src.stamp
	rm -rf $(HE_SRC)
	mkdir -p $(HE_SRC)/tests
	cp -r rtl tb model $(HE_SRC)/
	cp -r tests/cases $(HE_SRC)/tests/
	patch -d $(HE_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(HE_PATCH)
	touch $@
	@echo "header-error: $(HE_PATCH) applied to a copy in $(HE_SRC)"

.PHONY: header-error-src
header-error-src: $(HE_SRC)/applied

# Synthesize the patched top as the release's top was synthesized
HE_RTL = $(addprefix $(HE_SRC)/,$(TOP_RTL))
$(HE)/synth.stamp: private SETTINGS = $(TOP_KEEP) $(TOP_MACRO_LIBS)
$(HE)/synth.stamp: $(HE_SRC)/applied constraints/fantail_kva.sdc tools/synth.tcl $(TILE_VIEWS) FORCE
	$(stamp)
$(HE)/synth.v: $(HE)/synth.stamp
	$(call run_synth,fantail_kva,$(HE),constraints/fantail_kva.sdc,$(TOP_KEEP),$(TOP_MACRO_LIBS),kva_tile,$(HE_RTL))

# Find the registers whose logic changed and write their new cones
HE_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_*.lib*))
$(HE)/cones.tcl: $(HE)/synth.v $(TOP)/synth.v scripts/eco_cones.py scripts/scan_flush/trace_chains.py
	python3 scripts/eco_cones.py --old $(TOP)/synth.v --new $(HE)/synth.v --scope u_regs. \
	  --lef $(TOP_LEFS) --liberty $(HE_LIBERTY) --prefix header_error_ --tcl $@ --report $(HE)/difference.txt

# Apply the cones to the release's finished top, place and route them, and write the patched top
$(HE)/eco.stamp: $(HE)/cones.tcl $(TOP)/final.odb $(TOP)/final.spef eco/header_error/eco.tcl $(FLOW_COMMON) $(PNR_HOOKS) \
	  constraints/fantail_kva.sdc $(TILE_VIEWS) FORCE
	$(stamp)
HE_FINAL := $(HE)/final.odb $(HE)/final.def $(HE)/final.v $(HE)/final.spef
$(HE_FINAL) &: $(HE)/eco.stamp
	BASE_DIR=$(TOP) BUILD_DIR=$(HE) $(call run_pnr,eco/header_error/eco.tcl,$(HE)/eco.log)

# GDS of the patched top
$(HE)/final.gds: $(HE)/final.def $(TILE)/final.gds flow/common/gds.py
	python3 flow/common/gds.py --def $< --top fantail_kva --lefs $(TOP_LEFS) --gds $(CELL_GDS) $(TILE)/final.gds \
	  --abstract fakeram_256x64 --out $@ \
	  > $(HE)/gds.log 2>&1 || { tail -20 $(HE)/gds.log; false; }
	tail -1 $(HE)/gds.log

.PHONY: synth-header_error eco-header_error gds-header_error
synth-header_error: $(HE)/synth.v
eco-header_error: $(HE)/final.odb
gds-header_error: $(HE)/final.gds

# Picture of the new cells in the patched top, drawn by KLayout
.PHONY: picture-header_error
picture-header_error: $(HE)/final.def
	@mkdir -p doc/images
	DEF=$(HE)/final.def PICTURE=doc/images/header_error_eco.png MACRO_LEFS="$(PLATFORM)/lef/fakeram_256x64.lef $(TILE)/kva_tile.lef" \
	  klayout -zz -r eco/header_error/picture.py > $(HE)/picture.log 2>&1 || { tail -20 $(HE)/picture.log; false; }
	tail -1 $(HE)/picture.log
