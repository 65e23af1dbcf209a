# xte_top flow targets

TOP_DIR := $(BUILD)/xte_top
TOP_TILE_VIEWS := $(BUILD)/xte_tile/views
TOP_SRAM_LEF = $(PLATFORM)/lef/fakeram_256x64.lef

# The tile is a cell of its Liberty view at the top, so its RTL stays out of the top's synthesis.
RTL_xte_top_synth = $(filter-out rtl/xte_tile%.sv,$(RTL_xte_top))
TOP_TILE_FILES = $(TOP_TILE_VIEWS)/xte_tile.lef $(TOP_TILE_VIEWS)/xte_tile_ss.lib

# Synthesis with the tile and SRAMs as cells
$(TOP_DIR)/synth/inputs.md5: $(TOP_TILE_FILES) FORCE
	$(call stamp,$(RTL_xte_top_synth) $(SDC_xte_top) tools/synth.tcl flow/xte_top/settings.tcl $(TOP_TILE_FILES))

$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth/inputs.md5
	@echo "== xte_top synth"
	printf '%s\n' $(RTL_xte_top_synth) > $(@D)/files.f
	$(call synthesize,xte_top,$(@D),$(SDC_xte_top),$(@D)/files.f)
	cat $(@D)/vt.rpt

# Layout stage: $(call top_stage,STAGE,SCRIPTS,INPUT)
# Every stage also depends on the tile's abstract, which sets the slot grid.
define top_stage
$(TOP_DIR)/$(1)/inputs.md5: $(3) $(TOP_TILE_FILES) FORCE
	$$(call stamp,$(3) $(2) $(TOP_TILE_FILES) flow/load.tcl flow/xte_top/settings.tcl $$(SDC_xte_top))

$(TOP_DIR)/$(1)/$(1).odb: $(TOP_DIR)/$(1)/inputs.md5
	@echo "== xte_top $(1)"
	XTE_LEVEL=xte_top XTE_OUT=$$(@D) XTE_INPUT=$(3) XTE_SDC=$$(SDC_xte_top) \
	  $$(call layout,$(firstword $(2)),$$(@D)/$(1).log)
	$$(call check_constraints,$$(@D)/$(1).log)
endef

TOP_FLOORPLAN_SCRIPTS = flow/xte_top/floorplan.tcl flow/xte_top/macros.tcl flow/xte_top/pdn.tcl flow/xte_top/pins.tcl
$(eval $(call top_stage,floorplan,$(TOP_FLOORPLAN_SCRIPTS),$(TOP_DIR)/synth/synth.v))
$(eval $(call top_stage,scan,flow/scan_swap.tcl,$(TOP_DIR)/floorplan/floorplan.odb))
$(eval $(call top_stage,place,flow/xte_top/place.tcl flow/xte_top/scan_stitch.tcl,$(TOP_DIR)/scan/scan.odb))

# Picture of the placed top
# The viewer leaves out cells smaller than about a pixel, so the layout is drawn at 1600 pixels
# and scaled down.
runs/xte_top_place.png: $(TOP_DIR)/place/place.odb flow/image.tcl
	XTE_IMAGE_DEF=$(TOP_DIR)/place/place.def XTE_IMAGE=$(TOP_DIR)/place/place_full.png XTE_IMAGE_WIDTH=1600 \
	  XTE_IMAGE_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_VIEWS)/xte_tile.lef" $(picture)
	convert $(TOP_DIR)/place/place_full.png -resize 1100x1100 -colors 64 PNG8:$@
	@echo "$@: $$(stat -c %s $@) bytes"

.PHONY: top-synth top-floorplan top-scan top-place top-picture
top-synth: $(TOP_DIR)/synth/synth.v
top-floorplan: $(TOP_DIR)/floorplan/floorplan.odb
top-scan: $(TOP_DIR)/scan/scan.odb
top-place: $(TOP_DIR)/place/place.odb
top-picture: runs/xte_top_place.png
