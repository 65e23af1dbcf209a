# xte_top flow targets

TOP_DIR := $(BUILD)/xte_top
TOP_TILE_VIEWS := $(BUILD)/xte_tile/views
TOP_SRAM_LEF = $(PLATFORM)/lef/fakeram_256x64.lef
TOP_TILE_GDS = $(BUILD)/xte_tile/final/final.gds

# The tile is a cell of its Liberty view at the top, so its RTL stays out of the top's synthesis.
RTL_xte_top_synth = $(filter-out rtl/xte_tile%.sv,$(RTL_xte_top))
TOP_TILE_FILES = $(TOP_TILE_VIEWS)/xte_tile.lef $(TOP_TILE_VIEWS)/xte_tile_ss.lib
TOP_TILE_CORNER_FILES = $(TOP_TILE_FILES) $(TOP_TILE_VIEWS)/xte_tile_ff.lib

# Point the top's scripts at the views of this build tree
export XTE_TILE_VIEWS = $(TOP_TILE_VIEWS)

# Synthesis with the tile and SRAMs as cells
$(TOP_DIR)/synth/inputs.md5: $(TOP_TILE_FILES) FORCE
	$(call stamp,$(RTL_xte_top_synth) $(SDC_xte_top) tools/synth.tcl flow/xte_top/settings.tcl $(TOP_TILE_FILES))

$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth/inputs.md5
	@echo "== xte_top synth"
	printf '%s\n' $(RTL_xte_top_synth) > $(@D)/files.f
	$(call synthesize,xte_top,$(@D),$(SDC_xte_top),$(@D)/files.f)
	cat $(@D)/vt.rpt

# Layout stage: $(call top_stage,STAGE,SCRIPTS,INPUT,TILE_FILES[,CORNERS])
# Every stage also depends on the tile's abstract, which sets the slot grid, and from the clock
# tree on, on its fast view too.
define top_stage
$(TOP_DIR)/$(1)/inputs.md5: $(3) $(4) FORCE
	$$(call stamp,$(3) $(2) $(4) flow/load.tcl tools/hooks.tcl flow/xte_top/settings.tcl $$(SDC_xte_top))

$(TOP_DIR)/$(1)/$(1).odb: $(TOP_DIR)/$(1)/inputs.md5
	@echo "== xte_top $(1)"
	XTE_LEVEL=xte_top XTE_OUT=$$(@D) XTE_INPUT=$(3) XTE_SDC=$$(SDC_xte_top) $(if $(5),XTE_CORNERS="$(5)") \
	  $$(call layout,$(firstword $(2)),$$(@D)/$(1).log)
	$$(call check_constraints,$$(@D)/$(1).log)

# The stage writes its DEF beside the database
$(TOP_DIR)/$(1)/$(1).def: $(TOP_DIR)/$(1)/$(1).odb
	test -s $$@
endef

TOP_FLOORPLAN_SCRIPTS = flow/xte_top/floorplan.tcl flow/xte_top/macros.tcl flow/xte_top/pdn.tcl flow/xte_top/pins.tcl
TOP_CTS_SCRIPTS = flow/xte_top/cts.tcl flow/report.tcl flow/xte_top/modes.tcl flow/scan_order.tcl flow/xte_top/input_delay.tcl
$(eval $(call top_stage,floorplan,$(TOP_FLOORPLAN_SCRIPTS),$(TOP_DIR)/synth/synth.v,$(TOP_TILE_FILES)))
$(eval $(call top_stage,scan,flow/scan_swap.tcl,$(TOP_DIR)/floorplan/floorplan.odb,$(TOP_TILE_FILES)))
$(eval $(call top_stage,place,flow/xte_top/place.tcl flow/spare_cells.tcl flow/xte_top/scan_stitch.tcl flow/scan_enable_tree.tcl,$(TOP_DIR)/scan/scan.odb,$(TOP_TILE_FILES)))
$(eval $(call top_stage,cts,$(TOP_CTS_SCRIPTS),$(TOP_DIR)/place/place.odb,$(TOP_TILE_CORNER_FILES),$(TIMING_CORNERS)))
$(eval $(call top_stage,route,flow/route.tcl flow/report.tcl,$(TOP_DIR)/cts/cts.odb,$(TOP_TILE_CORNER_FILES),$(TIMING_CORNERS)))
$(eval $(call top_stage,eco,flow/eco.tcl $(TIMING_SCRIPTS) flow/rc_corners.tcl,$(TOP_DIR)/route/route.odb,$(TOP_TILE_CORNER_FILES),$(TIMING_CORNERS)))
$(eval $(call top_stage,final,flow/final.tcl $(TIMING_SCRIPTS),$(TOP_DIR)/eco/eco.odb,$(TOP_TILE_CORNER_FILES),$(TIMING_CORNERS)))

# The final stage writes the netlist beside the database
$(TOP_DIR)/final/final.v: $(TOP_DIR)/final/final.odb
	test -s $@

# GDS of the top with the tile's layout
# The platform has no layout for the SRAM, so its cell stays empty, as sign-off expects of a
# macro that it treats as a black box. The reader takes relative LEF paths from the DEF's
# folder, so every path is made absolute.
$(TOP_DIR)/final/final.gds: $(TOP_DIR)/final/final.odb $(TOP_TILE_GDS) flow/xte_top/gds.py
	@echo "== xte_top gds"
	klayout -zz -r flow/xte_top/gds.py -rd def_file=$(TOP_DIR)/final/final.def -rd gds_file=$@ -rd top=xte_top \
	  -rd vts="$(call level_vts,xte_top)" -rd macro_lefs="$(abspath $(TOP_SRAM_LEF) $(TOP_TILE_VIEWS)/xte_tile.lef)" \
	  -rd macro_gds="$(abspath $(TOP_TILE_GDS))" -rd black_boxes=fakeram_256x64 2>&1 | tee $(@D)/gds.log
	grep -q '^gds: wrote ' $(@D)/gds.log

# Pictures of the placed and routed top
# The viewer leaves out cells smaller than about a pixel, so each layout is drawn large and
# scaled down. make record-pictures copies them into runs/.
TOP_IMAGE_LEFS = XTE_IMAGE_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_VIEWS)/xte_tile.lef"

$(TOP_DIR)/place/xte_top_place.png: $(TOP_DIR)/place/place.odb flow/image.tcl
	XTE_IMAGE_DEF=$(TOP_DIR)/place/place.def XTE_IMAGE=$(TOP_DIR)/place/place_full.png XTE_IMAGE_WIDTH=1600 \
	  $(TOP_IMAGE_LEFS) $(picture)
	convert $(TOP_DIR)/place/place_full.png -resize 1100x1100 -colors 64 PNG8:$@
	@echo "$@: $$(stat -c %s $@) bytes"

$(TOP_DIR)/final/xte_top.png: $(TOP_DIR)/final/final.odb flow/image.tcl
	XTE_IMAGE_DEF=$(TOP_DIR)/final/final.def XTE_IMAGE=$(TOP_DIR)/final/final_full.png XTE_IMAGE_WIDTH=1600 \
	  XTE_IMAGE_WIRES=1 $(TOP_IMAGE_LEFS) $(picture)
	convert $(TOP_DIR)/final/final_full.png -resize 500x500 -colors 64 PNG8:$@
	@echo "$@: $$(stat -c %s $@) bytes"

.PHONY: top-synth top-floorplan top-scan top-place top-cts top-route top-eco top-final top-gds top-picture top
top-synth: $(TOP_DIR)/synth/synth.v
top-floorplan: $(TOP_DIR)/floorplan/floorplan.odb
top-scan: $(TOP_DIR)/scan/scan.odb
top-place: $(TOP_DIR)/place/place.odb
top-cts: $(TOP_DIR)/cts/cts.odb
top-route: $(TOP_DIR)/route/route.odb
top-eco: $(TOP_DIR)/eco/eco.odb
top-final: $(TOP_DIR)/final/final.odb
top-gds: $(TOP_DIR)/final/final.gds
top-picture: $(TOP_DIR)/place/xte_top_place.png $(TOP_DIR)/final/xte_top.png
top: top-gds $(TOP_DIR)/final/xte_top.png
