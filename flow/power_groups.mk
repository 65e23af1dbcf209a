# Power by cell group

# Sign-off's power table of a level at TT on the workload
power_table = $(BUILD)/signoff/$(1)/power/instances.tsv
POWER_GROUP_SCRIPTS := scripts/cell_classes.tcl scripts/check_lib.tcl

# List the classed cells of each level
# The count runs again into a folder of its own, so that this goal and cell-classes never write one file.
$(BUILD)/xte_tile/power_groups/cells.tsv: $(BUILD)/xte_tile/final/final.def $(POWER_GROUP_SCRIPTS)
	@mkdir -p $(@D)
	scripts/cell_classes.tcl -level xte_tile -stages $(BUILD)/xte_tile -report $(@D)/cell_classes.rpt -cells $@ \
	  | tee $(@D)/cell_classes.log

$(BUILD)/xte_top/power_groups/cells.tsv: $(BUILD)/xte_top/final/final.def $(BUILD)/xte_tile/views/xte_tile.lef \
    $(POWER_GROUP_SCRIPTS)
	@mkdir -p $(@D)
	scripts/cell_classes.tcl -level xte_top $(CELL_CLASS_ARGS_top) -lef $(BUILD)/xte_tile/views/xte_tile.lef \
	  -report $(@D)/cell_classes.rpt -cells $@ | tee $(@D)/cell_classes.log

# Sum each level's power table by group
# The top's table gives its tiles no power, so each tile counts with the tile's own table.
$(BUILD)/xte_tile/power_groups.rpt: $(BUILD)/xte_tile/power_groups/cells.tsv $(call power_table,xte_tile) \
    scripts/power_groups.py
	python3 scripts/power_groups.py --level xte_tile --power $(call power_table,xte_tile) --cells $< \
	  --report $(BUILD)/signoff/xte_tile/report.json --output $@

$(BUILD)/xte_top/power_groups.rpt: $(BUILD)/xte_top/power_groups/cells.tsv $(call power_table,xte_top) \
    $(call power_table,xte_tile) scripts/power_groups.py
	python3 scripts/power_groups.py --level xte_top --power $(call power_table,xte_top) --cells $< \
	  --tile-power $(call power_table,xte_tile) --report $(BUILD)/signoff/xte_top/report.json --output $@

.PHONY: power-groups
power-groups: $(BUILD)/xte_tile/power_groups.rpt $(BUILD)/xte_top/power_groups.rpt
