# Checks, views and hand-off of a routed top

# Goals and folders of a routed top
# The base top, short name top, keeps the first names (top-views, flat-timing, build/flat). Any other
# routed top puts its short name in front of the goal and behind the folder (resend-views,
# resend-flat-timing, build/flat_resend).
routed_goal = $(if $(filter top,$(2)),$(1),$(2)-$(1))
routed_folder = $(BUILD)/$(1)$(if $(filter top,$(2)),,_$(2))
for_other_top = $(if $(filter top,$(1)),,$(2))

# Flat timing command of a top: $(call flat_timing_command,DIR,NAME)
# The top's parasitics are read from final.spef beside its netlist.
flat_timing_command = $(call for_other_top,$(2),FLAT_OUT=$(call routed_folder,flat,$(2)) )bash scripts/flat_timing.sh \
  $(call for_other_top,$(2),-top_netlist $(1)/final/final.v )$(FLAT_ARGS)

# The stamp takes every corner of the tile's Liberty, because each session reads the tile at its own corner.
TOP_VIEW_TILE_FILES = $(TOP_TILE_VIEWS)/xte_tile.lef $(foreach corner,ss tt ff,$(TOP_TILE_VIEWS)/xte_tile_$(corner).lib)

# Rules of one routed top: $(call routed_top_rules,DIR,NAME,LAYOUT)
# DIR holds the top's final stage (final/final.odb, .def, .v, .spef and .gds) and its own views, clock
# balance and cell classes. LAYOUT is the goal or file that builds the routed top. The netlist checks,
# flat timing, integration test and hand-off write folders named after DIR or NAME, and sign-off reads
# signoff/<DIR's name>.toml.
define routed_top_rules
INTEGRATION_DIR_$(2) := $(call routed_folder,integration,$(2))
TOP_CHECK_ARGS_$(2) := -def $(1)/final/final.def -lef $(TOP_TILE_VIEWS)/xte_tile.lef
SPARES_USED_$(2) := $(call for_other_top,$(2),-spares_used $(1)/final/spares_used.txt)
CELL_CLASS_ARGS_$(2) := -stages $(TOP_DIR)$(call for_other_top,$(2), -def $(1)/final/final.def -eco $(1)/synth/synth.v)
SIM_SOURCES_$(notdir $(1)) = +define+XTE_TOP $(abspath $(CELL_MODELS) $(SCAN_NETLIST_xte_tile) \
  $(SCAN_DIR)/$(notdir $(1))/netlist.v $(SRAM_MODEL))

# Views of the routed top, one session a corner
$(1)/views/inputs.md5: $(1)/final/final.odb $(TOP_VIEW_TILE_FILES) FORCE
	$$(call stamp,$(1)/final/final.odb flow/views.tcl flow/xte_top/abstract.tcl flow/xte_top/notch.tcl \
	  flow/load.tcl flow/xte_top/settings.tcl $(SDC_xte_top) $(TOP_VIEW_TILE_FILES))

# The corner sessions write the bounding-square abstract. The abstract session after them keeps it as
# xte_top_square.lef, replaces xte_top.lef with the L and writes the DEF outline, xte_top.def.
$(1)/views/xte_top_ss.lib: $(1)/views/inputs.md5
	@echo "== $(notdir $(1)) views"
	for corner in SS TT FF; do \
	  XTE_LEVEL=xte_top XTE_OUT=$$(@D) XTE_INPUT=$(1)/final/final.odb XTE_SDC=$(SDC_xte_top) XTE_CORNER=$$$$corner \
	    $$(call layout,flow/views.tcl,$$(@D)/views_$$$$corner.log); \
	done
	$$(call check_constraints,$$(@D)/views_SS.log $$(@D)/views_TT.log $$(@D)/views_FF.log)
	XTE_OUT=$$(@D) XTE_INPUT=$(1)/final/final.odb $$(call layout,flow/xte_top/abstract.tcl,$$(@D)/abstract.log)
	for file in $(addprefix $(1)/views/xte_top,.lef .def _square.lef _tt.lib _ff.lib); do test -s $$$$file; done
	tclsh flow/xte_top/notch.tcl $(1)/final/final.def $$(@D)/xte_top.lef | tee $$(@D)/notch.rpt

$(addprefix $(1)/views/xte_top,.lef .def _square.lef _tt.lib _ff.lib): $(1)/views/xte_top_ss.lib
	test -s $$@

.PHONY: $(2)-views
$(2)-views: $(1)/views/xte_top_ss.lib

# Clock balance, one session a corner
# Each session prints the aclk and clk registers' mean arrival and the worst handoff paths both ways.
$(1)/clock_gap/inputs.md5: $(1)/final/final.odb $(TOP_VIEW_TILE_FILES) FORCE
	$$(call stamp,$(1)/final/final.odb flow/xte_top/clock_gap.tcl flow/load.tcl flow/xte_top/settings.tcl \
	  $(SDC_xte_top) $(TOP_VIEW_TILE_FILES))

$(1)/clock_gap/gap.rpt: $(1)/clock_gap/inputs.md5
	@echo "== $(notdir $(1)) clock balance"
	for corner in SS TT FF; do \
	  XTE_LEVEL=xte_top XTE_OUT=$$(@D) XTE_INPUT=$(1)/final/final.odb XTE_SDC=$(SDC_xte_top) XTE_CORNER=$$$$corner \
	    $$(call layout,flow/xte_top/clock_gap.tcl,$$(@D)/gap_$$$$corner.log) > /dev/null; \
	done
	grep -h '^gap: ' $$(@D)/gap_SS.log $$(@D)/gap_TT.log $$(@D)/gap_FF.log > $$@.new
	test $$$$(grep -c ' slack -\?[0-9.]* ps$$$$' $$@.new) -eq 12 && test $$$$(grep -c 'aclk - clk' $$@.new) -eq 3
	mv $$@.new $$@
	cat $$@

.PHONY: $(2)-clock-gap
$(2)-clock-gap: $(1)/clock_gap/gap.rpt

# Integration test of the abstract in a chip floorplan
# The bounding-square abstract must fail both the notch check and the test, which shows that each
# catches a blocked notch.
.PHONY: $(call routed_goal,integration-test,$(2))
$(call routed_goal,integration-test,$(2)): $(1)/views/xte_top.lef $(1)/views/xte_top.def $(1)/views/xte_top_square.lef
	@echo "== $(notdir $(1)) integration test"
	@mkdir -p $$(INTEGRATION_DIR_$(2))
	XTE_ABSTRACT=$(1)/views/xte_top.lef XTE_OUTLINE=$(1)/views/xte_top.def XTE_OUT=$$(INTEGRATION_DIR_$(2))/notch \
	  $$(call layout,tests/integration/notch_floorplan.tcl,$$(INTEGRATION_DIR_$(2))/notch.log)
	if tclsh flow/xte_top/notch.tcl $(1)/views/xte_top.def $(1)/views/xte_top_square.lef \
	    > $$(INTEGRATION_DIR_$(2))/notch_square.rpt; then \
	  echo "$(call routed_goal,integration-test,$(2)): FAIL the notch check passed the bounding-square abstract"; exit 1; fi
	tail -1 $$(INTEGRATION_DIR_$(2))/notch_square.rpt
	if XTE_ABSTRACT=$(1)/views/xte_top_square.lef XTE_OUTLINE=$(1)/views/xte_top.def \
	    XTE_OUT=$$(INTEGRATION_DIR_$(2))/square \
	    $$(call layout,tests/integration/notch_floorplan.tcl,$$(INTEGRATION_DIR_$(2))/square.log) > /dev/null; then \
	  echo "$(call routed_goal,integration-test,$(2)): FAIL the bounding-square abstract passed"; exit 1; fi
	grep '^integration: FAIL' $$(INTEGRATION_DIR_$(2))/square.log
	@echo "$(call routed_goal,integration-test,$(2)): PASS, the L abstract routes into the notch and the bounding square fails"

# Project checks on the routed layout
# The top reads the tile's LEF view for its eight instances.
.PHONY: $(2)-checks
$(2)-checks: $(3)
	scripts/check_slvt.tcl $$(TOP_CHECK_ARGS_$(2)) -limit 25
	scripts/check_floorplan.tcl -level top $$(TOP_CHECK_ARGS_$(2)) $$(SPARES_USED_$(2)) -settings flow/xte_top/settings.tcl \
	  -limits signoff/xte_top.limits.toml -pin_sides "snap_* notch_vertical kern_* notch_horizontal * bottom" \
	  -halo 1 -scan_chains 36 -scan_max_length 1200 -aclk_chain 35 -channel_max 12

# Scan shift and reset X checks on the routed netlist
$(SCAN_DIR)/$(notdir $(1))/netlist.v: $(1)/final/final.v
	@mkdir -p $$(@D)
	$$(call strip_physical,$$<,$$@)

$(SCAN_DIR)/$(notdir $(1))/chains.txt: $(SCAN_DIR)/$(notdir $(1))/netlist.v $(SCAN_DIR)/xte_tile/chains.txt \
    tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py $$< --chains 36 --macro-cell xte_tile \
	  --macro-table $(SCAN_DIR)/xte_tile/chains.txt --output $$@

.PHONY: $(2)-scan-shift $(2)-xcheck
$(2)-scan-shift: $(CELL_MODELS) $(SCAN_DIR)/$(notdir $(1))/chains.txt
	$$(call scan_shift,$(notdir $(1)))

$(2)-xcheck: $(CELL_MODELS) $(SCAN_NETLIST_xte_tile) $(SCAN_DIR)/$(notdir $(1))/netlist.v
	$$(call xcheck,$(notdir $(1)))

# Flat timing with every tile's netlist and parasitics
# It times the final stage of both levels, which writes the netlist and parasitics, and builds it
# where it is missing or out of date. FLAT_ARGS go to each session, for example
# -tile_parasitics build/signoff/xte_tile/parasitics.
.PHONY: $(call routed_goal,flat-timing,$(2))
$(call routed_goal,flat-timing,$(2)): $(BUILD)/xte_tile/final/final.v $(1)/final/final.v
	$$(call flat_timing_command,$(1),$(2))

# Placed cells by class
# Another top's cells are counted on its final DEF against the base top's stages, which tell apart the
# buffers that share a name.
.PHONY: $(call routed_goal,cell-classes,$(2))
$(call routed_goal,cell-classes,$(2)): cell-classes-selftest $(BUILD)/xte_tile/cell_classes.rpt $(1)/cell_classes.rpt

$(1)/cell_classes.rpt: $(1)/final/final.def $(call for_other_top,$(2),$(TOP_DIR)/final/final.def) \
    $(TOP_TILE_VIEWS)/xte_tile.lef scripts/cell_classes.tcl scripts/check_lib.tcl
	scripts/cell_classes.tcl -level xte_top $$(CELL_CLASS_ARGS_$(2)) -lef $(TOP_TILE_VIEWS)/xte_tile.lef -report $$@ \
	  | tee $$(@:.rpt=.log)

# Hand-off of the tile and this top
$(eval $(call handoff_set_rules,$(1),$(2)))

# Sign-off, with the project's own checks first
.PHONY: signoff-$(2) signoff-release-$(2)
signoff-$(2): signoff-tile $(2)-checks $(2)-scan-shift $(2)-xcheck $(call routed_goal,flat-timing,$(2)) $(2)-clock-gap
	$$(call signoff_level,$(notdir $(1)))

signoff-release-$(2):
	$$(call release_level,$(notdir $(1)))
endef

# The routed top
$(eval $(call routed_top_rules,$(TOP_DIR),top,top))
