# Functional ECO on the routed top

ECO_DIR := $(BUILD)/xte_top_eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCH ?=
ECO_TILE_SOURCES = $(subst $() $(),|,$(strip $(RTL_xte_tile) rtl/xte_tile*))

# Check the RTL patch and apply it to the copy
# Fuzz is refused, so that a hunk never lands on lines other than those it was written against. The tile keeps
# its layout and views through the ECO, so the patch must leave the tile's sources alone, the package and the
# clock gate included.
define apply_rtl_patch
	@echo "functional-eco: applying $(ECO_RTL_PATCH)"
	if grep -E '^(---|\+\+\+) ' $(ECO_RTL_PATCH) | grep -vE '^(---|\+\+\+) [ab]/rtl/'; then \
	  echo "functional-eco: FAIL $(ECO_RTL_PATCH) changes files outside rtl/"; exit 1; fi
	for file in $$(sed -nE 's#^(---|\+\+\+) [ab]/(\S+).*#\2#p' $(ECO_RTL_PATCH) | sort -u); do \
	  case $$file in $(ECO_TILE_SOURCES)) \
	    echo "functional-eco: FAIL $(ECO_RTL_PATCH) touches the tile's source $$file"; exit 1;; esac; \
	done
	patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_RTL_PATCH) || \
	  { echo "functional-eco: FAIL $(ECO_RTL_PATCH) does not apply to rtl/ without fuzz"; exit 1; }
endef

# Patched copy of the RTL
$(ECO_SRC)/inputs.md5: FORCE
	@test -n "$(ECO_RTL_PATCH)" || { echo "functional-eco: FAIL no RTL patch, give one as ECO_RTL_PATCH=FILE"; exit 1; }
	@test -s "$(ECO_RTL_PATCH)" || { echo "functional-eco: FAIL RTL patch $(ECO_RTL_PATCH) not found"; exit 1; }
	$(call stamp,$(sort $(wildcard rtl/*.sv rtl/macros/*)) $(ECO_RTL_PATCH))

$(ECO_SRC)/files.f: $(ECO_SRC)/inputs.md5
	@echo "== xte_top functional ECO sources"
	rm -rf $(ECO_SRC)/rtl
	cp -r rtl $(ECO_SRC)/
	$(apply_rtl_patch)
	{ echo $(ECO_SRC)/rtl/xte_pkg.sv; ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | \
	  grep -vE '/(xte_pkg|xte_tile[^/]*)\.sv$$'; } > $@.new
	mv $@.new $@

# Synthesis of the patched top, with the base's script, settings, constraints and views
# The file list is read when the recipe runs, after the patch has been applied.
$(ECO_DIR)/synth/inputs.md5: $(ECO_SRC)/files.f $(TOP_TILE_FILES) FORCE
	$(call stamp,$(shell cat $(ECO_SRC)/files.f) $(SDC_xte_top) tools/synth.tcl flow/xte_top/settings.tcl \
	  $(TOP_TILE_FILES))

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth/inputs.md5
	@echo "== xte_top functional ECO synth"
	cp $(ECO_SRC)/files.f $(@D)/files.f
	$(call synthesize,xte_top,$(@D),$(SDC_xte_top),$(@D)/files.f)
	cat $(@D)/vt.rpt

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/files.f
eco-synth: $(ECO_DIR)/synth/synth.v

# Libraries of the proofs, the slow corner with the macros' views
ECO_PROOF_LIBS = $(call slow_libs,xte_top) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TOP_TILE_VIEWS)/xte_tile_ss.lib
ECO_SCRIPTS = flow/xte_top/eco_patch.tcl scripts/eco_cones.py tools/equiv_points.py

# Fail where a layout differs from the patched synthesis at any point but a scan output: $(call check_eco_points,POINTS)
# The layout stitched its scan chains to those outputs. A list that compared nothing fails too.
check_eco_points = if grep -vE '^(compared [0-9]+|other scan_out\[[0-9]+\])$$' $(1); then \
  echo "functional-eco: FAIL the layout differs from the patched synthesis at the points above"; exit 1; fi; \
  grep -qE '^compared [1-9][0-9]*$$' $(1) || { echo "functional-eco: FAIL $(1) compared no point"; exit 1; }

# Patch of the routed base
# The equivalence checker first lists the registers whose next state differs between the two syntheses, the
# patch stage copies those cones onto the base layout, and the checker then compares the patched layout
# with the patched synthesis, scan held off.
$(ECO_DIR)/patch/inputs.md5: $(ECO_DIR)/synth/synth.v $(TOP_DIR)/final/final.odb $(TOP_TILE_CORNER_FILES) FORCE
	$(call stamp,$(TOP_DIR)/synth/synth.v $(ECO_DIR)/synth/synth.v $(TOP_DIR)/final/final.odb $(ECO_SCRIPTS) \
	  flow/load.tcl flow/xte_top/settings.tcl $(SDC_xte_top) $(TOP_TILE_CORNER_FILES))

$(ECO_DIR)/patch/patch.odb: $(ECO_DIR)/patch/inputs.md5
	@echo "== xte_top functional ECO patch"
	rm -rf $(@D)/proof $(@D)/equiv
	$(call equivalence_points,$(TOP_DIR)/synth/synth.v,$(ECO_DIR)/synth/synth.v,$(@D)/proof,$(@D)/proof/points.txt,\
	  clk aclk,,$(ECO_PROOF_LIBS))
	XTE_LEVEL=xte_top XTE_OUT=$(@D) XTE_INPUT=$(TOP_DIR)/final/final.odb XTE_SDC=$(SDC_xte_top) \
	  XTE_BASE_NETLIST=$(TOP_DIR)/synth/synth.v XTE_PATCHED_NETLIST=$(ECO_DIR)/synth/synth.v \
	  XTE_PROOF=$(@D)/proof/points.txt $(call layout,flow/xte_top/eco_patch.tcl,$(@D)/patch.log)
	$(call check_constraints,$(@D)/patch.log)
	$(call equivalence_points,$(ECO_DIR)/synth/synth.v,$(@D)/patch.v,$(@D)/equiv,$(@D)/equiv/points.txt,\
	  clk aclk,scan_en=0,$(ECO_PROOF_LIBS))
	$(call check_eco_points,$(@D)/equiv/points.txt)
	@echo "functional-eco: the patched layout equals the patched synthesis but for the scan outputs"

$(ECO_DIR)/patch/patch.def $(ECO_DIR)/patch/patch.v: $(ECO_DIR)/patch/patch.odb
	test -s $@

# ECO and final stages: $(call eco_stage,STAGE,SCRIPTS,INPUT)
# They run the base's own stage scripts with the base's environment.
define eco_stage
$(ECO_DIR)/$(1)/inputs.md5: $(3) $(TOP_TILE_CORNER_FILES) FORCE
	$$(call stamp,$(3) $(2) flow/load.tcl flow/xte_top/settings.tcl $$(SDC_xte_top) $(TOP_TILE_CORNER_FILES))

$(ECO_DIR)/$(1)/$(1).odb: $(ECO_DIR)/$(1)/inputs.md5
	@echo "== xte_top functional ECO $(1)"
	XTE_LEVEL=xte_top XTE_OUT=$$(@D) XTE_INPUT=$(3) XTE_SDC=$$(SDC_xte_top) XTE_CORNERS="$(TIMING_CORNERS)" \
	  $$(call layout,$(firstword $(2)),$$(@D)/$(1).log)
	$$(call check_constraints,$$(@D)/$(1).log)
endef

$(eval $(call eco_stage,eco,flow/xte_top/eco_locked.tcl flow/eco.tcl $(TIMING_SCRIPTS) flow/rc_corners.tcl,$(ECO_DIR)/patch/patch.odb))
$(eval $(call eco_stage,final,flow/final.tcl $(TIMING_SCRIPTS),$(ECO_DIR)/eco/eco.odb))

$(ECO_DIR)/final/final.def $(ECO_DIR)/final/final.v: $(ECO_DIR)/final/final.odb
	test -s $@

# Equivalence of the final netlist with the patched synthesis
# The ECO stage buffers and resizes after the patch, so its result is checked again.
$(ECO_DIR)/equiv/inputs.md5: $(ECO_DIR)/final/final.v FORCE
	$(call stamp,$(ECO_DIR)/synth/synth.v $(ECO_DIR)/final/final.v tools/equiv_points.py $(ECO_PROOF_LIBS))

$(ECO_DIR)/equiv/points.txt: $(ECO_DIR)/equiv/inputs.md5
	@echo "== xte_top functional ECO equivalence of the final netlist"
	rm -rf $(@D)/work
	$(call equivalence_points,$(ECO_DIR)/synth/synth.v,$(ECO_DIR)/final/final.v,$(@D)/work,$@.new,\
	  clk aclk,scan_en=0,$(ECO_PROOF_LIBS))
	$(call check_eco_points,$@.new)
	mv $@.new $@
	@echo "functional-eco: the final layout equals the patched synthesis but for the scan outputs"

# GDS of the patched top, merged as the base's
$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.odb $(TOP_TILE_GDS) flow/xte_top/gds.py
	@echo "== xte_top functional ECO gds"
	klayout -zz -r flow/xte_top/gds.py -rd def_file=$(ECO_DIR)/final/final.def -rd gds_file=$@ -rd top=xte_top \
	  -rd vts="$(call level_vts,xte_top)" -rd macro_lefs="$(abspath $(TOP_SRAM_LEF) $(TOP_TILE_VIEWS)/xte_tile.lef)" \
	  -rd macro_gds="$(abspath $(TOP_TILE_GDS))" -rd black_boxes=fakeram_256x64 2>&1 | tee $(@D)/gds.log
	grep -q '^gds: wrote ' $(@D)/gds.log

.PHONY: eco-patch eco-repair eco-final eco-equiv eco-gds
eco-patch: $(ECO_DIR)/patch/patch.odb
eco-repair: $(ECO_DIR)/eco/eco.odb
eco-final: $(ECO_DIR)/final/final.odb
eco-equiv: $(ECO_DIR)/equiv/points.txt
eco-gds: $(ECO_DIR)/final/final.gds

# Figures of the patched top against the base
$(ECO_DIR)/figures.md5: $(ECO_DIR)/final/final.odb FORCE
	$(call stamp,$(TOP_DIR)/final/final.def $(ECO_DIR)/final/final.def $(TOP_DIR)/final/timing.txt \
	  $(ECO_DIR)/final/timing.txt $(ECO_DIR)/patch/cones.rpt scripts/eco_figures.py)

$(ECO_DIR)/eco_figures.rpt: $(ECO_DIR)/figures.md5
	python3 scripts/eco_figures.py --base-def $(TOP_DIR)/final/final.def --def $(ECO_DIR)/final/final.def \
	  --base-timing $(TOP_DIR)/final/timing.txt --timing $(ECO_DIR)/final/timing.txt \
	  --cones $(ECO_DIR)/patch/cones.rpt --out $@.new
	mv $@.new $@

.PHONY: eco-figures functional-eco
eco-figures: $(ECO_DIR)/eco_figures.rpt
functional-eco: eco-gds eco-equiv eco-figures

# Picture of the changed top, drawn as the base top's
$(ECO_DIR)/final/xte_top_eco.png: $(ECO_DIR)/final/final.odb flow/image.tcl
	XTE_IMAGE_DEF=$(ECO_DIR)/final/final.def XTE_IMAGE=$(ECO_DIR)/final/final_full.png XTE_IMAGE_WIDTH=1600 \
	  XTE_IMAGE_WIRES=1 $(TOP_IMAGE_LEFS) $(picture)
	convert $(ECO_DIR)/final/final_full.png -resize 500x500 -colors 64 PNG8:$@
	@echo "$@: $$(stat -c %s $@) bytes"

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final/xte_top_eco.png

# Self-tests on the fixed patches of tests/eco
# Each input runs the stage in a folder of its own under a second make, on the routed top of this build.
# The good patch lets a CTRL write set continuous mode while the core is held in reset, which changes the
# next state of one register of xte_regs and nothing else.
ECO_SELFTEST_PATCH := tests/eco/continuous_enable.patch
ECO_SELFTEST_RENAME := tests/eco/continuous_rename.patch
ECO_SELFTEST_TILE := tests/eco/tile_drain.patch
ECO_SELFTEST_REGISTER := u_regs.continuous_write
ECO_SELFTEST_RENAME_MESSAGE = registers of the golden are missing from the candidate, such as $(ECO_SELFTEST_REGISTER)
ECO_SELFTEST_TILE_MESSAGE = touches the tile's source rtl/xte_tile_drain.sv
ECO_STAGE_SELFTEST := $(BUILD)/xte_top_eco_selftest
ECO_CONE_SELFTEST := $(BUILD)/xte_top_eco_cones
ECO_CONE_VIEWS = $(foreach lib,$(call slow_libs,xte_top),--liberty $(lib)) --lef $(TOP_SRAM_LEF) \
  --lef $(TOP_TILE_VIEWS)/xte_tile.lef
eco_selftest_make = $(MAKE) --no-print-directory ECO_DIR=$(2) ECO_RTL_PATCH=$(3) $(1)

# Run the stage on a bad input and expect it to stop with a message: $(call expect_eco_failure,NAME,PATCH,GOAL,MESSAGE)
define expect_eco_failure
	@echo "eco-stage-selftest: running the $(1) input ($(or $(2),no patch)), which must stop with: $(4)"
	if $(call eco_selftest_make,$(3),$(ECO_STAGE_SELFTEST)/$(1),$(2)) > $(ECO_STAGE_SELFTEST)/$(1).log 2>&1; then \
	  echo "eco-stage-selftest: FAIL the stage passed the $(1) input"; exit 1; fi
	grep -F "$(4)" $(ECO_STAGE_SELFTEST)/$(1).log || \
	  { echo "eco-stage-selftest: FAIL the $(1) input stopped for another reason:"; tail -5 $(ECO_STAGE_SELFTEST)/$(1).log; exit 1; }
endef

.PHONY: eco-stage-selftest eco-cones-selftest
eco-stage-selftest: $(TOP_DIR)/final/final.odb
	@echo "== functional ECO stage self-test"
	rm -rf $(ECO_STAGE_SELFTEST) && mkdir -p $(ECO_STAGE_SELFTEST)
	$(call eco_selftest_make,eco-equiv eco-figures,$(ECO_STAGE_SELFTEST)/good,$(ECO_SELFTEST_PATCH)) 2>&1 \
	  | tee $(ECO_STAGE_SELFTEST)/good.log
	python3 tests/eco/check_eco_stage.py --folder $(ECO_STAGE_SELFTEST)/good --register $(ECO_SELFTEST_REGISTER)
	$(call expect_eco_failure,rename,$(ECO_SELFTEST_RENAME),eco-patch,$(ECO_SELFTEST_RENAME_MESSAGE))
	$(call expect_eco_failure,tile,$(ECO_SELFTEST_TILE),eco-src,$(ECO_SELFTEST_TILE_MESSAGE))
	$(call expect_eco_failure,none,,eco-src,no RTL patch)
	@echo "eco-stage-selftest: PASS, the good patch changed the layout as synthesized with every base cell in place, and the stage refused the renamed register, the tile patch and a run without patch"

# Self-test of the cone comparison
# The plan runs on the synthesis of the good patch, on that of the renamed register, and on a copy of the first
# whose changed register reads a net that nothing drives. It rebuilds no layout.
eco-cones-selftest: $(TOP_DIR)/final/final.v
	@echo "== cone comparison self-test"
	rm -rf $(ECO_CONE_SELFTEST) && mkdir -p $(ECO_CONE_SELFTEST)
	$(call eco_selftest_make,eco-synth,$(ECO_CONE_SELFTEST)/good,$(ECO_SELFTEST_PATCH)) > $(ECO_CONE_SELFTEST)/good_synth.log
	$(call eco_selftest_make,eco-synth,$(ECO_CONE_SELFTEST)/rename,$(ECO_SELFTEST_RENAME)) > $(ECO_CONE_SELFTEST)/rename_synth.log
	python3 tests/eco/cone_selftest.py --base $(TOP_DIR)/synth/synth.v --layout $(TOP_DIR)/final/final.v \
	  --patched $(ECO_CONE_SELFTEST)/good/synth/synth.v --renamed $(ECO_CONE_SELFTEST)/rename/synth/synth.v \
	  --register $(ECO_SELFTEST_REGISTER) $(ECO_CONE_VIEWS) --work $(ECO_CONE_SELFTEST) $(ECO_CONE_SELFTEST_ARGS)
