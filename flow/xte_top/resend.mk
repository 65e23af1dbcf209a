# Resend change on the routed top

RESEND_SRC := $(BUILD)/resend
RESEND_DIR := $(BUILD)/xte_top_resend
RESEND_RTL_PATCH ?= eco/resend_rtl.patch
RESEND_TB_PATCH ?= eco/resend_tb.patch

# Apply a patch to the copy, touching only its own folder: $(call apply_patch,PATCH,FOLDER)
# Fuzz is refused, so that a hunk never lands on lines other than those it was written against.
define apply_patch
	@echo "resend: applying $(1)"
	if grep -E '^\+\+\+ ' $(1) | grep -vE '^\+\+\+ b/$(2)/'; then \
	  echo "resend: FAIL $(1) changes files outside $(2)/"; exit 1; fi
	patch -p1 -d $(RESEND_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(1) || \
	  { echo "resend: FAIL $(1) does not apply to $(2)/"; exit 1; }
endef

# Patched copy of the RTL and testbench
$(RESEND_SRC)/inputs.md5: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv rtl/macros/* tb/*)) $(RESEND_RTL_PATCH) $(RESEND_TB_PATCH))

$(RESEND_SRC)/files.f: $(RESEND_SRC)/inputs.md5
	@echo "== resend sources"
	rm -rf $(RESEND_SRC)/rtl $(RESEND_SRC)/tb
	cp -r rtl tb $(RESEND_SRC)/
	$(call apply_patch,$(RESEND_RTL_PATCH),rtl)
	$(call apply_patch,$(RESEND_TB_PATCH),tb)
	{ echo $(RESEND_SRC)/rtl/xte_pkg.sv; ls $(RESEND_SRC)/rtl/*.sv | LC_ALL=C sort | \
	  grep -vE '/(xte_pkg|xte_tile[^/]*)\.sv$$'; } > $@.new
	mv $@.new $@

# Synthesis of the patched top, with the base's script, settings, constraints and views
# The file list is read when the recipe runs, after the patch has been applied.
$(RESEND_DIR)/synth/inputs.md5: $(RESEND_SRC)/files.f $(TOP_TILE_FILES) FORCE
	$(call stamp,$(shell cat $(RESEND_SRC)/files.f) $(SDC_xte_top) tools/synth.tcl flow/xte_top/settings.tcl \
	  $(TOP_TILE_FILES))

$(RESEND_DIR)/synth/synth.v: $(RESEND_DIR)/synth/inputs.md5
	@echo "== xte_top resend synth"
	cp $(RESEND_SRC)/files.f $(@D)/files.f
	$(call synthesize,xte_top,$(@D),$(SDC_xte_top),$(@D)/files.f)
	cat $(@D)/vt.rpt

.PHONY: resend-src resend-synth
resend-src: $(RESEND_SRC)/files.f
resend-synth: $(RESEND_DIR)/synth/synth.v

# Libraries of the proofs, the slow corner with the macros' views
RESEND_PROOF_LIBS = $(call slow_libs,xte_top) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TOP_TILE_VIEWS)/xte_tile_ss.lib
RESEND_SCRIPTS = flow/xte_top/resend_patch.tcl scripts/eco_cones.py tools/equiv_points.py

# Patch of the routed base
# The equivalence checker first lists the registers whose next state differs between the two syntheses, the
# patch stage copies those cones onto the base layout, and the checker then compares the patched layout
# with the patched synthesis, scan held off. Only the scan outputs may differ there, since the layout
# stitched its chains to them.
$(RESEND_DIR)/patch/inputs.md5: $(RESEND_DIR)/synth/synth.v $(TOP_DIR)/final/final.odb $(TOP_TILE_CORNER_FILES) FORCE
	$(call stamp,$(TOP_DIR)/synth/synth.v $(RESEND_DIR)/synth/synth.v $(TOP_DIR)/final/final.odb $(RESEND_SCRIPTS) \
	  flow/load.tcl flow/xte_top/settings.tcl $(SDC_xte_top) $(TOP_TILE_CORNER_FILES))

$(RESEND_DIR)/patch/patch.odb: $(RESEND_DIR)/patch/inputs.md5
	@echo "== xte_top resend patch"
	rm -rf $(@D)/proof $(@D)/equiv
	$(call equivalence_points,$(TOP_DIR)/synth/synth.v,$(RESEND_DIR)/synth/synth.v,$(@D)/proof,$(@D)/proof/points.txt,\
	  clk aclk,,$(RESEND_PROOF_LIBS))
	XTE_LEVEL=xte_top XTE_OUT=$(@D) XTE_INPUT=$(TOP_DIR)/final/final.odb XTE_SDC=$(SDC_xte_top) \
	  XTE_BASE_NETLIST=$(TOP_DIR)/synth/synth.v XTE_PATCHED_NETLIST=$(RESEND_DIR)/synth/synth.v \
	  XTE_PROOF=$(@D)/proof/points.txt $(call layout,flow/xte_top/resend_patch.tcl,$(@D)/patch.log)
	$(call check_constraints,$(@D)/patch.log)
	$(call equivalence_points,$(RESEND_DIR)/synth/synth.v,$(@D)/patch.v,$(@D)/equiv,$(@D)/equiv/points.txt,\
	  clk aclk,scan_en=0,$(RESEND_PROOF_LIBS))
	if grep -vE '^(compared [0-9]+|other scan_out\[[0-9]+\])$$' $(@D)/equiv/points.txt; then \
	  echo "resend: FAIL the patched layout differs from the patched synthesis at the points above"; exit 1; fi
	@echo "resend: the patched layout equals the patched synthesis but for the scan outputs"

$(RESEND_DIR)/patch/patch.def $(RESEND_DIR)/patch/patch.v: $(RESEND_DIR)/patch/patch.odb
	test -s $@

# ECO and final stages: $(call resend_stage,STAGE,SCRIPTS,INPUT)
# They run the base's own stage scripts with the base's environment.
define resend_stage
$(RESEND_DIR)/$(1)/inputs.md5: $(3) $(TOP_TILE_CORNER_FILES) FORCE
	$$(call stamp,$(3) $(2) flow/load.tcl flow/xte_top/settings.tcl $$(SDC_xte_top) $(TOP_TILE_CORNER_FILES))

$(RESEND_DIR)/$(1)/$(1).odb: $(RESEND_DIR)/$(1)/inputs.md5
	@echo "== xte_top resend $(1)"
	XTE_LEVEL=xte_top XTE_OUT=$$(@D) XTE_INPUT=$(3) XTE_SDC=$$(SDC_xte_top) XTE_CORNERS="$(TIMING_CORNERS)" \
	  $$(call layout,$(firstword $(2)),$$(@D)/$(1).log)
	$$(call check_constraints,$$(@D)/$(1).log)
endef

$(eval $(call resend_stage,eco,flow/xte_top/resend_eco.tcl flow/eco.tcl $(TIMING_SCRIPTS) flow/rc_corners.tcl,$(RESEND_DIR)/patch/patch.odb))
$(eval $(call resend_stage,final,flow/final.tcl $(TIMING_SCRIPTS),$(RESEND_DIR)/eco/eco.odb))

$(RESEND_DIR)/final/final.def $(RESEND_DIR)/final/final.v: $(RESEND_DIR)/final/final.odb
	test -s $@

# GDS of the patched top, merged as the base's
$(RESEND_DIR)/final/final.gds: $(RESEND_DIR)/final/final.odb $(TOP_TILE_GDS) flow/xte_top/gds.py
	@echo "== xte_top resend gds"
	klayout -zz -r flow/xte_top/gds.py -rd def_file=$(RESEND_DIR)/final/final.def -rd gds_file=$@ -rd top=xte_top \
	  -rd vts="$(call level_vts,xte_top)" -rd macro_lefs="$(abspath $(TOP_SRAM_LEF) $(TOP_TILE_VIEWS)/xte_tile.lef)" \
	  -rd macro_gds="$(abspath $(TOP_TILE_GDS))" -rd black_boxes=fakeram_256x64 2>&1 | tee $(@D)/gds.log
	grep -q '^gds: wrote ' $(@D)/gds.log

.PHONY: resend-patch resend-eco resend-final resend-gds
resend-patch: $(RESEND_DIR)/patch/patch.odb
resend-eco: $(RESEND_DIR)/eco/eco.odb
resend-final: $(RESEND_DIR)/final/final.odb
resend-gds: $(RESEND_DIR)/final/final.gds

# Figures of the patched top against the base
$(RESEND_DIR)/figures.md5: $(RESEND_DIR)/final/final.odb FORCE
	$(call stamp,$(TOP_DIR)/final/final.def $(RESEND_DIR)/final/final.def $(TOP_DIR)/final/timing.txt \
	  $(RESEND_DIR)/final/timing.txt $(RESEND_DIR)/patch/cones.rpt scripts/eco_figures.py)

$(RESEND_DIR)/eco_figures.rpt: $(RESEND_DIR)/figures.md5
	python3 scripts/eco_figures.py --base-def $(TOP_DIR)/final/final.def --def $(RESEND_DIR)/final/final.def \
	  --base-timing $(TOP_DIR)/final/timing.txt --timing $(RESEND_DIR)/final/timing.txt \
	  --cones $(RESEND_DIR)/patch/cones.rpt --out $@.new
	mv $@.new $@

.PHONY: resend-figures resend
resend-figures: $(RESEND_DIR)/eco_figures.rpt
resend: resend-gds resend-figures

# Self-test of the cone comparison on bad inputs
# A copy of the patched netlist with its changed register renamed, and one with a leaf of that register's
# cone cut, must both stop the plan. It reads the base layout's netlist and rebuilds no layout.
RESEND_SELFTEST := $(RESEND_DIR)/selftest
RESEND_CONE_VIEWS = $(foreach lib,$(call slow_libs,xte_top),--liberty $(lib)) --lef $(TOP_SRAM_LEF) \
  --lef $(TOP_TILE_VIEWS)/xte_tile.lef

.PHONY: resend-selftest
resend-selftest: $(RESEND_DIR)/synth/synth.v $(TOP_DIR)/final/final.v
	@echo "== cone comparison self-test on bad inputs"
	rm -rf $(RESEND_SELFTEST)
	python3 tests/eco/resend_selftest.py --base $(TOP_DIR)/synth/synth.v --patched $(RESEND_DIR)/synth/synth.v \
	  --layout $(TOP_DIR)/final/final.v $(RESEND_CONE_VIEWS) --work $(RESEND_SELFTEST) $(RESEND_SELFTEST_ARGS)

# Picture of the changed top, drawn as the base top's
$(RESEND_DIR)/final/xte_top_resend.png: $(RESEND_DIR)/final/final.odb flow/image.tcl
	XTE_IMAGE_DEF=$(RESEND_DIR)/final/final.def XTE_IMAGE=$(RESEND_DIR)/final/final_full.png XTE_IMAGE_WIDTH=1600 \
	  XTE_IMAGE_WIRES=1 $(TOP_IMAGE_LEFS) $(picture)
	convert $(RESEND_DIR)/final/final_full.png -resize 500x500 -colors 64 PNG8:$@
	@echo "$@: $$(stat -c %s $@) bytes"

.PHONY: resend-picture
resend-picture: $(RESEND_DIR)/final/xte_top_resend.png
