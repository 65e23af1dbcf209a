# STATUS[4] stream_stalled as a metal-only ECO on the routed top

STALL_SRC := $(BUILD)/stall
STALL_DIR := $(BUILD)/xte_top_stall
STALL_RTL_PATCH := eco/stall_rtl.patch
STALL_TB_PATCH := eco/stall_tb.patch
STALL_DOC_PATCH := eco/stall_doc.patch
STALL_SPARES := eco/stall_spares.tcl

# Apply a patch to the copy, touching only its own folder: $(call apply_stall_patch,PATCH,FOLDER)
# Fuzz is refused, so that a hunk never lands on lines other than those it was written against.
define apply_stall_patch
	@echo "stall: applying $(1)"
	if grep -E '^\+\+\+ ' $(1) | grep -vE '^\+\+\+ b/$(2)/'; then \
	  echo "stall: FAIL $(1) changes files outside $(2)/"; exit 1; fi
	patch -p1 -d $(STALL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(1) || \
	  { echo "stall: FAIL $(1) does not apply to $(2)/"; exit 1; }
endef

# Patched copy of the RTL, testbench and interface document
$(STALL_SRC)/inputs.md5: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv rtl/macros/* tb/*)) doc/interface.rst $(STALL_RTL_PATCH) \
	  $(STALL_TB_PATCH) $(STALL_DOC_PATCH))

$(STALL_SRC)/files.f: $(STALL_SRC)/inputs.md5
	@echo "== stall sources"
	rm -rf $(STALL_SRC)/rtl $(STALL_SRC)/tb $(STALL_SRC)/doc
	mkdir -p $(STALL_SRC)/doc
	cp -r rtl tb $(STALL_SRC)/
	cp doc/interface.rst $(STALL_SRC)/doc/
	$(call apply_stall_patch,$(STALL_RTL_PATCH),rtl)
	$(call apply_stall_patch,$(STALL_TB_PATCH),tb)
	$(call apply_stall_patch,$(STALL_DOC_PATCH),doc)
	{ echo $(STALL_SRC)/rtl/xte_pkg.sv; ls $(STALL_SRC)/rtl/*.sv | LC_ALL=C sort | \
	  grep -vE '/(xte_pkg|xte_tile[^/]*)\.sv$$'; } > $@.new
	mv $@.new $@

# Synthesis of the patched top for the equivalence proof
# It uses the base's script, settings, constraints and views, and the file list is read when the recipe
# runs, after the patches have been applied.
$(STALL_DIR)/synth/inputs.md5: $(STALL_SRC)/files.f $(TOP_TILE_FILES) FORCE
	$(call stamp,$(shell cat $(STALL_SRC)/files.f) $(SDC_xte_top) tools/synth.tcl flow/xte_top/settings.tcl \
	  $(TOP_TILE_FILES))

$(STALL_DIR)/synth/synth.v: $(STALL_DIR)/synth/inputs.md5
	@echo "== xte_top stall synth"
	cp $(STALL_SRC)/files.f $(@D)/files.f
	$(call synthesize,xte_top,$(@D),$(SDC_xte_top),$(@D)/files.f)
	cat $(@D)/vt.rpt

.PHONY: stall-src stall-synth
stall-src: $(STALL_SRC)/files.f
stall-synth: $(STALL_DIR)/synth/synth.v

# The ECO on the routed base
# The stage joins spare cells by the list in eco/, routes the changed nets, and times the result.
STALL_SCRIPTS = flow/xte_top/stall_eco.tcl $(STALL_SPARES) $(TIMING_SCRIPTS) flow/rc_corners.tcl

$(STALL_DIR)/final/inputs.md5: $(TOP_DIR)/final/final.odb $(TOP_TILE_CORNER_FILES) FORCE
	$(call stamp,$(TOP_DIR)/final/final.odb $(STALL_SCRIPTS) flow/load.tcl flow/xte_top/settings.tcl \
	  $(SDC_xte_top) $(TOP_TILE_CORNER_FILES))

$(STALL_DIR)/final/final.odb: $(STALL_DIR)/final/inputs.md5
	@echo "== xte_top stall ECO"
	XTE_LEVEL=xte_top XTE_OUT=$(@D) XTE_INPUT=$(TOP_DIR)/final/final.odb XTE_SDC=$(SDC_xte_top) \
	  XTE_CORNERS="$(TIMING_CORNERS)" XTE_SPARES=$(STALL_SPARES) \
	  $(call layout,flow/xte_top/stall_eco.tcl,$(@D)/final.log)
	$(call check_constraints,$(@D)/final.log)

$(STALL_DIR)/final/final.def $(STALL_DIR)/final/final.v: $(STALL_DIR)/final/final.odb
	test -s $@

# GDS of the changed top, merged as the base's
$(STALL_DIR)/final/final.gds: $(STALL_DIR)/final/final.odb $(TOP_TILE_GDS) flow/xte_top/gds.py
	@echo "== xte_top stall gds"
	klayout -zz -r flow/xte_top/gds.py -rd def_file=$(STALL_DIR)/final/final.def -rd gds_file=$@ -rd top=xte_top \
	  -rd vts="$(call level_vts,xte_top)" -rd macro_lefs="$(abspath $(TOP_SRAM_LEF) $(TOP_TILE_VIEWS)/xte_tile.lef)" \
	  -rd macro_gds="$(abspath $(TOP_TILE_GDS))" -rd black_boxes=fakeram_256x64 2>&1 | tee $(@D)/gds.log
	grep -q '^gds: wrote ' $(@D)/gds.log

# Figures of the ECO against the base
# They give the spares used, the nets whose wires changed and the layers that those wires are on.
$(STALL_DIR)/stall_figures.rpt: $(STALL_DIR)/final/final.odb scripts/eco_wires.py
	python3 scripts/eco_wires.py --base-def $(TOP_DIR)/final/final.def --def $(STALL_DIR)/final/final.def \
	  --base-timing $(TOP_DIR)/final/timing.txt --timing $(STALL_DIR)/final/timing.txt \
	  --spares $(STALL_DIR)/final/spares_used.txt --out $@.new
	mv $@.new $@

.PHONY: stall-eco stall-gds stall-figures stall
stall-eco: $(STALL_DIR)/final/final.odb
stall-gds: $(STALL_DIR)/final/final.gds
stall-figures: $(STALL_DIR)/stall_figures.rpt
stall: stall-gds stall-synth stall-figures

# Testbench of the changed top on its patched copy
# The sign-off command runs the bench alone, with its own output folder.
.PHONY: stall-bench
stall-bench: $(STALL_SRC)/files.f
	signoff run signoff/xte_top_stall.toml --only bench -j 4 --out $(BUILD)/signoff_stall_bench 2>&1 \
	  | tee $(BUILD)/signoff_stall_bench.log
	tail -1 $(BUILD)/signoff_stall_bench.log | grep -q '^SIGNOFF PARTIAL '
