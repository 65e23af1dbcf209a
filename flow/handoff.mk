# Hand-off views

HANDOFF_LEVELS := xte_tile xte_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS_func := SS TT FF
HANDOFF_CORNERS_shift := SS FF

# Folders of a hand-off: $(call handoff_dir,NAME) and $(call handoff_work,NAME)
# A hand-off holds the tile and one routed top, named by the top's short name. The base top's, named top
# or left unnamed, goes to build/handoff, and another top's to build/handoff_NAME.
handoff_dir = $(BUILD)/handoff$(if $(filter-out top,$(1)),_$(1))
handoff_work = $(call handoff_dir,$(1))_work
HANDOFF_DIR := $(call handoff_dir,top)
HANDOFF_WORK := $(call handoff_work,top)

# RC corners, as factors on the nominal extraction's resistance and capacitance
# The kit's extraction rules hold one corner, so maximum and minimum RC are the nominal extraction
# scaled by a spread that the project assumes.
HANDOFF_RC_MAX := $(shell sed -n 's/^set rc_max {\(.*\)}/\1/p' flow/rc_corners.tcl)
HANDOFF_RC_MIN := $(shell sed -n 's/^set rc_min {\(.*\)}/\1/p' flow/rc_corners.tcl)

# Parasitics of each corner: $(call handoff_spef,LEVEL,CORNER[,NAME])
# TT is written and checked with the nominal extraction, which the hand-off ships beside the RC corners.
HANDOFF_RC_SS := max
HANDOFF_RC_TT := nominal
HANDOFF_RC_FF := min
handoff_spef = $(call handoff_dir,$(3))/$(1)/$(1)_$(HANDOFF_RC_$(2)).spef

# Extra files of each level, in its routed folder
# The top's LEF and outline DEF come from its abstract step, and the outline is copied as it is.
HANDOFF_EXTRA_xte_tile :=
HANDOFF_EXTRA_xte_top := views/xte_top.def

# Python with KLayout's module runs the outline check
PYTHON_EXE ?= python3

# Outline of each level: the routed layout's DIEAREA, and that of any outline DEF handed off
# $(call handoff_outline_defs,LEVEL,NAME,SOURCE), where SOURCE is the level's routed folder
handoff_outline_defs = $(3)/final/final.def \
  $(addprefix $(call handoff_dir,$(2))/$(1)/,$(notdir $(filter %.def,$(HANDOFF_EXTRA_$(1)))))

# The top reads the tile's views of the same mode, and its views carry the estimate mark of the SRAMs
HANDOFF_MACROS_xte_tile :=
HANDOFF_MACROS_xte_top := xte_tile
HANDOFF_SRAM_LIB = $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_SRAM_LEF = $(PLATFORM)/lef/fakeram_256x64.lef
HANDOFF_LIBERTY_CHECK_xte_tile := --clocks clk --func-constants scan_en
HANDOFF_LIBERTY_CHECK_xte_top := --clocks "clk aclk" --resets "rst_n aresetn" --constants scan_mode \
  --func-constants scan_en --estimate

# Liberty check of a level's views: $(call handoff_liberty_check,LEVEL,NAME,VIEWS[,MODES])
# The check reads the kit's libraries and the level's parasitics to find the ports that end at scan flops.
HANDOFF_LIBERTY_RC = $(foreach corner,SS TT FF,$(call handoff_lower,$(corner)):$(HANDOFF_RC_$(corner)))
handoff_liberty_check = python3 scripts/check_liberty.py --level $(1) --views $(3) \
  --netlist $(call handoff_dir,$(2))/$(1)/$(1).v $(HANDOFF_LIBERTY_CHECK_$(1)) --kit $(PLATFORM)/lib/NLDM \
  --parasitics "$(HANDOFF_LIBERTY_RC)" --macro-libs "$(call handoff_check_libs,$(1),func,$(2))" \
  $(if $(4),--modes "$(4)")

# Files of a level: $(call handoff_files,LEVEL[,NAME]) and $(call handoff_libs,LEVEL[,NAME])
handoff_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_corners = $(call handoff_lower,$(HANDOFF_CORNERS_$(2)))
handoff_libs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(call handoff_corners,$(1),$(mode)),\
  $(call handoff_dir,$(2))/$(1)/$(1)_$(mode)_$(corner).lib))
handoff_files = $(addprefix $(call handoff_dir,$(2))/$(1)/$(1),.gds .lef .v _max.spef _nominal.spef _min.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(call handoff_corners,$(1),$(mode)),\
    $(addprefix $(call handoff_dir,$(2))/$(1)/$(1)_$(mode)_$(corner),.lib .sdc))) \
  $(addprefix $(call handoff_dir,$(2))/$(1)/,$(notdir $(HANDOFF_EXTRA_$(1))))

# Views of the macros of a level in one mode, and the variable that points its sessions at them
# $(call handoff_macro_views,LEVEL,MODE,NAME), and the same arguments for the others but handoff_check_lefs,
# which takes LEVEL and NAME
handoff_macro_views = $(foreach macro,$(HANDOFF_MACROS_$(1)),$(call handoff_work,$(3))/$(macro)/$(2)/$(macro).lef \
  $(foreach corner,$(call handoff_corners,$(macro),$(2)),$(call handoff_work,$(3))/$(macro)/$(2)/$(macro)_$(corner).lib))
handoff_macro_env = $(if $(HANDOFF_MACROS_$(1)),XTE_TILE_VIEWS=$(call handoff_work,$(3))/$(HANDOFF_MACROS_$(1))/$(2))
handoff_check_libs = $(if $(HANDOFF_MACROS_$(1)),$(HANDOFF_SRAM_LIB) \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(call handoff_dir,$(3))/$(macro)/$(macro)_$(2)_%corner%.lib))
handoff_check_lefs = $(if $(HANDOFF_MACROS_$(1)),$(HANDOFF_SRAM_LEF) \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(call handoff_dir,$(2))/$(macro)/$(macro).lef))

# Constraints, view and check of one mode and corner: $(call handoff_corner_rules,LEVEL,MODE,CORNER,NAME,SOURCE)
# Each file is written in a session with only its corner loaded, so that it names the reference register that the
# project's constraints take at that corner, and the view of the corner is written from it.
define handoff_corner_rules
$(call handoff_work,$(4))/$(1)/$(2)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc: \
    $(call handoff_work,$(4))/$(1)/$(1)_$(HANDOFF_RC_$(3)).spef $(5)/final/final.v $(SDC_$(1)) \
    flow/handoff_sdc.tcl flow/$(1)/settings.tcl $(call handoff_macro_views,$(1),$(2),$(4))
	@echo "== $(1) hand-off constraints, $(2) $(3)"
	@mkdir -p $$(@D)
	XTE_LEVEL=$(1) XTE_OUT=$$(@D) XTE_INPUT=$(5)/final/final.v XTE_SDC=$(SDC_$(1)) \
	  XTE_CORNER=$(3) XTE_MODE=$(2) XTE_PARASITICS=$(call handoff_work,$(4))/$(1) $(call handoff_macro_env,$(1),$(2),$(4)) \
	  $$(call handoff_timer,flow/handoff_sdc.tcl,$$(@D)/sdc_$(3).log)
	$$(call check_constraints,$$(@D)/sdc_$(3).log)

$(call handoff_work,$(4))/$(1)/$(2)/$(1)_$(call handoff_lower,$(3)).lib: \
    $(call handoff_work,$(4))/$(1)/$(2)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc $(5)/final/final.odb \
    flow/handoff_views.tcl flow/load.tcl flow/$(1)/settings.tcl $(call handoff_macro_views,$(1),$(2),$(4))
	@echo "== $(1) hand-off view, $(2) $(3)"
	XTE_LEVEL=$(1) XTE_OUT=$(call handoff_work,$(4))/$(1) XTE_INPUT=$(5)/final/final.odb XTE_SDC=$$< \
	  XTE_CORNER=$(3) XTE_MODE=$(2) XTE_PARASITICS=$(call handoff_work,$(4))/$(1) $(call handoff_macro_env,$(1),$(2),$(4)) \
	  $$(call layout,flow/handoff_views.tcl,$$(@D)/views_$(3).log)
	$$(call check_constraints,$$(@D)/views_$(3).log)

$(call handoff_dir,$(4))/$(1)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc: \
    $(call handoff_work,$(4))/$(1)/$(2)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(4))/$(1)/$(1)_$(2)_$(call handoff_lower,$(3)).lib: \
    $(call handoff_work,$(4))/$(1)/$(2)/$(1)_$(call handoff_lower,$(3)).lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Check that the standalone constraints time as the source constraints do
# A verdict of FAIL keeps the summary, so that the rest of the hand-off and its README are built, and
# make handoff fails at the end on it. A check that stops before its verdict fails here.
$(call handoff_work,$(4))/$(1)/checks/sdc_$(2)_$(call handoff_lower,$(3))/summary.txt: \
    $(call handoff_dir,$(4))/$(1)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc $(call handoff_dir,$(4))/$(1)/$(1).v \
    $(call handoff_spef,$(1),$(3),$(4)) \
    $(if $(HANDOFF_MACROS_$(1)),$(call handoff_libs,$(HANDOFF_MACROS_$(1)),$(4)) $(call handoff_check_lefs,$(1),$(4))) \
    $(SDC_$(1)) scripts/check_sdc.tcl
	@echo "== $(1) check of the standalone constraints, $(2) $(3)"
	@mkdir -p $$(@D)
	rm -f $$@
	tclsh scripts/check_sdc.tcl -level $(1) -mode $(2) -corner $(3) \
	  -sdc $(call handoff_dir,$(4))/$(1)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc -netlist $(call handoff_dir,$(4))/$(1)/$(1).v \
	  -spef $(call handoff_spef,$(1),$(3),$(4)) -macro_lefs "$(call handoff_check_lefs,$(1),$(4))" \
	  -macro_libs "$(call handoff_check_libs,$(1),$(2),$(4))" \
	  -threads $(THREADS) -out $$(@D) > $$(@D).log 2>&1 || true
	cat $$(@D).log
	grep -q -E '^check_sdc: (PASS|FAIL) \(' $$@
endef

# Files of one mode: $(call handoff_mode_rules,LEVEL,MODE,NAME,SOURCE)
define handoff_mode_rules
$(foreach corner,$(HANDOFF_CORNERS_$(2)),$(eval $(call handoff_corner_rules,$(1),$(2),$(corner),$(3),$(4))))

$(call handoff_work,$(3))/$(1)/$(2)/$(1).lef: $(4)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Parasitics, copies and checks of one level: $(call handoff_level_rules,LEVEL,NAME,SOURCE)
# NAME is the hand-off's and SOURCE the level's routed folder, which holds its final stage and views.
define handoff_level_rules
$(call handoff_work,$(2))/$(1)/$(1)_max.spef: $(3)/final/final.odb flow/handoff_parasitics.tcl flow/load.tcl \
    flow/parasitics.tcl flow/extract.tcl flow/rc_corners.tcl \
    flow/$(1)/settings.tcl
	@echo "== $(1) hand-off parasitics"
	@mkdir -p $$(@D)
	XTE_LEVEL=$(1) XTE_OUT=$$(@D) XTE_INPUT=$$< XTE_SDC=/dev/null XTE_RC_MAX="$(HANDOFF_RC_MAX)" \
	  XTE_RC_MIN="$(HANDOFF_RC_MIN)" $$(call layout,flow/handoff_parasitics.tcl,$$(@D)/parasitics.log)

$(call handoff_work,$(2))/$(1)/$(1)_min.spef $(call handoff_work,$(2))/$(1)/$(1)_nominal.spef: \
    $(call handoff_work,$(2))/$(1)/$(1)_max.spef
	test -s $$@

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(1),$(mode),$(2),$(3))))

# Copy the layout and the parasitics
$(call handoff_dir,$(2))/$(1)/$(1).gds: $(3)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(2))/$(1)/$(1).v: $(3)/final/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(2))/$(1)/$(1).lef: $(3)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(call handoff_dir,$(2))/$(1)/$(1),_max.spef _nominal.spef _min.spef): \
    $(call handoff_dir,$(2))/$(1)/$(1)_%.spef: \
    $(call handoff_work,$(2))/$(1)/$(1)_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach extra,$(addprefix $(3)/,$(HANDOFF_EXTRA_$(1))),\
  $(eval $(call handoff_dir,$(2))/$(1)/$(notdir $(extra)): $(extra) ; @mkdir -p $$(@D) && cp $$< $$@))

# Check the Liberty views and the parasitics
$(call handoff_work,$(2))/$(1)/checks/liberty.log: $(call handoff_libs,$(1),$(2)) $(call handoff_dir,$(2))/$(1)/$(1).v \
    $(call handoff_spef,$(1),SS,$(2)) $(call handoff_spef,$(1),FF,$(2)) \
    $(if $(HANDOFF_MACROS_$(1)),$(call handoff_libs,$(HANDOFF_MACROS_$(1)),$(2))) scripts/check_liberty.py
	@echo "== $(1) check of the Liberty views"
	@mkdir -p $$(@D)
	$(call handoff_liberty_check,$(1),$(2),$(call handoff_dir,$(2))/$(1)) 2>&1 | tee $$@.partial
	mv $$@.partial $$@

$(call handoff_work,$(2))/$(1)/checks/spef.log: $(addprefix $(call handoff_dir,$(2))/$(1)/$(1),_max.spef _min.spef .v) \
    $(call handoff_work,$(2))/$(1)/$(1)_nominal.spef \
    $(if $(HANDOFF_MACROS_$(1)),$(call handoff_libs,$(HANDOFF_MACROS_$(1)),$(2))) scripts/check_spef.py
	@echo "== $(1) check of the parasitics"
	@mkdir -p $$(@D)
	python3 scripts/check_spef.py --level $(1) --netlist $(call handoff_dir,$(2))/$(1)/$(1).v \
	  --nominal $(call handoff_work,$(2))/$(1)/$(1)_nominal.spef --max $(call handoff_dir,$(2))/$(1)/$(1)_max.spef \
	  --min $(call handoff_dir,$(2))/$(1)/$(1)_min.spef --rc-max "$(HANDOFF_RC_MAX)" --rc-min "$(HANDOFF_RC_MIN)" \
	  --macro-libs "$(call handoff_check_libs,$(1),func,$(2))" 2>&1 | tee $$@.partial
	mv $$@.partial $$@

# Check that every shape of the GDS and the LEF lies inside the outline
# A FAIL keeps the log, and make handoff fails at the end on it. A check that stops before its verdict fails here.
$(call handoff_work,$(2))/$(1)/checks/outline.log: $(addprefix $(call handoff_dir,$(2))/$(1)/$(1),.gds .lef) \
    $(call handoff_outline_defs,$(1),$(2),$(3)) scripts/check_outline.py
	@echo "== $(1) check of the outline"
	@mkdir -p $$(@D)
	rm -f $$@
	$(PYTHON_EXE) scripts/check_outline.py --level $(1) --def $(call handoff_outline_defs,$(1),$(2),$(3)) \
	  --lef $(call handoff_dir,$(2))/$(1)/$(1).lef --gds $(call handoff_dir,$(2))/$(1)/$(1).gds \
	  --layer-names $(PLATFORM)/KLayout/asap7.lyp > $$@.partial 2>&1 || true
	cat $$@.partial
	tail -1 $$@.partial | grep -q -E '^check_outline: (PASS|FAIL) \('
	mv $$@.partial $$@

HANDOFF_SDC_CHECKS_$(2)_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(call handoff_corners,$(1),$(mode)),\
  $(call handoff_work,$(2))/$(1)/checks/sdc_$(mode)_$(corner)/summary.txt))
HANDOFF_CHECKS_$(2)_$(1) := $(addprefix $(call handoff_work,$(2))/$(1)/checks/,liberty.log spef.log outline.log) \
  $$(HANDOFF_SDC_CHECKS_$(2)_$(1))

# Describe the level
$(call handoff_dir,$(2))/$(1)/README: $(call handoff_files,$(1),$(2)) $$(HANDOFF_CHECKS_$(2)_$(1)) flow/handoff.mk
	$$(file >$$@.partial,$$(call handoff_readme_text,$(1)))
	{ $$(call handoff_readme_table,$(1),$(2)); } >> $$@.partial
	mv $$@.partial $$@
endef

# README of a level: $(call handoff_readme_text,LEVEL), then $(call handoff_readme_table,LEVEL,NAME), the table
# of files and the check summaries
HANDOFF_TITLE_xte_tile := xte_tile is the lane tile of Seward-XTE, of which xte_top holds eight.
HANDOFF_TITLE_xte_top := xte_top is the Seward-XTE hard macro, with eight xte_tile instances and seven SRAMs.
HANDOFF_NOTE_xte_tile :=
define HANDOFF_NOTE_xte_top

The SRAMs have a typical Liberty view only, which the constraints derate by 10%. Every figure
that rests on it, in these timing models and in timing with them, is an estimate, and each
xte_top Liberty view says so in its header. The kit has no layout of the SRAM, so its cells in
the GDS are empty.
endef

define handoff_readme_text
$(1) hand-off

$(HANDOFF_TITLE_$(1))
This folder holds its routed layout (GDS), LEF abstract, routed netlist, timing models by mode
and corner, parasitics at maximum and minimum RC, and standalone constraints by mode and corner,
for the functional (func) and scan shift (shift) modes.

SS is 0.63 V and 100 C, TT 0.70 V and 25 C, and FF 0.77 V and 0 C. Time SS with maximum RC and
FF with minimum RC. The extraction rules of the kit hold one corner, so maximum and minimum RC
are the nominal extraction with resistance and capacitance scaled by $(word 1,$(HANDOFF_RC_MAX)) and $(word 1,$(HANDOFF_RC_MIN)).
The TT files were written with the nominal extraction, which this folder holds too.

The timing models and the constraints come in pairs, one per mode and corner, each written in a
session with only that corner loaded and with the RC corner given in the table below. A timing
model goes with the constraints of the same name (for example $(1)_func_ss.lib with
$(1)_func_ss.sdc), from which it was written without the driving cells.

The constraints need no environment variable and source no file. The port budgets of each clock
count from the clock pin of the register nearest the clock's mean arrival at the file's corner,
which is the register that the project's constraints take there, so use each file at its own
corner only. Times are in ps and capacitances in fF. Read the constraints after the parasitics.
$(HANDOFF_NOTE_$(1))
endef

handoff_readme_table = \
  echo; printf '%-26s %-6s %-7s %s\n' File Mode Corner RC; \
  for file in $(notdir $(call handoff_files,$(1),$(2))); do \
    case $$file in \
      *_ss.lib|*_ss.sdc) corner=SS; rc=maximum;; \
      *_tt.lib|*_tt.sdc) corner=TT; rc=nominal;; \
      *_ff.lib|*_ff.sdc) corner=FF; rc=minimum;; \
      *_max.spef) corner=-; rc=maximum;; \
      *_min.spef) corner=-; rc=minimum;; \
      *_nominal.spef) corner=-; rc=nominal;; \
      *) corner=-; rc=-;; \
    esac; \
    mode=$$(echo $$file | sed -n 's/^$(1)_\(func\|shift\).*/\1/p'); \
    printf '%-26s %-6s %-7s %s\n' $$file "$${mode:--}" $$corner $$rc; \
  done; \
  printf '\n%s\n\n' 'Checks of this hand-off'; \
  for summary in $(HANDOFF_SDC_CHECKS_$(2)_$(1)); do cat $$summary; echo; done; \
  grep -h -E '^check_(liberty|spef|outline): (PASS|FAIL)' $(call handoff_work,$(2))/$(1)/checks/liberty.log \
    $(call handoff_work,$(2))/$(1)/checks/spef.log $(call handoff_work,$(2))/$(1)/checks/outline.log

# Hand-off of the tile and one routed top, with every check: $(call handoff_set_rules,TOP_DIR,NAME)
# The base top's goal is make handoff, and another top's make handoff-NAME.
handoff_goal = handoff$(if $(filter-out top,$(1)),-$(1))

define handoff_set_rules
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level_rules,$(level),$(2),$(if $(filter xte_top,$(level)),$(1),$(BUILD)/$(level)))))

.PHONY: $(call handoff_goal,$(2))
$(call handoff_goal,$(2)): $(foreach level,$(HANDOFF_LEVELS),$(call handoff_dir,$(2))/$(level)/README)
	@echo "== $(call handoff_goal,$(2))"
	@bad=0; \
	expected=" $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level),$(2)) $(call handoff_dir,$(2))/$(level)/README) "; \
	for file in $(call handoff_dir,$(2))/* $(call handoff_dir,$(2))/*/*; do \
	  if [ -f $$$$file ] && [[ $$$$expected != *" $$$$file "* ]]; then rm -v $$$$file; fi; \
	done; \
	for file in $$$$expected; do \
	  if [ -s $$$$file ]; then printf '%12d  %s\n' $$$$(stat -c %s $$$$file) $$$$file; \
	  else echo "$(call handoff_goal,$(2)): FAIL $$$$file is missing or empty"; bad=1; fi; \
	done; \
	for summary in $(foreach level,$(HANDOFF_LEVELS),$$(HANDOFF_CHECKS_$(2)_$(level))); do \
	  if grep -q -E '^check_[a-z]+: FAIL' $$$$summary; then \
	    echo "$(call handoff_goal,$(2)): FAIL $$$$(grep -h -E '^check_[a-z]+: FAIL \(' $$$$summary)"; bad=1; fi; \
	done; \
	exit $$$$bad
endef

# Self-test of the constraints check
# Move one input budget of a hand-off file by 2 ps, and expect the check to fail on exactly that port.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_SDC := $(HANDOFF_DIR)/xte_tile/xte_tile_func_ss.sdc
HANDOFF_SELFTEST_PORT := cfg_scale[0]
.PHONY: handoff-sdc-selftest
handoff-sdc-selftest: $(HANDOFF_SELFTEST_SDC) $(HANDOFF_DIR)/xte_tile/xte_tile.v $(call handoff_spef,xte_tile,SS) \
    $(SDC_xte_tile) scripts/check_sdc.tcl
	@echo "== check of the standalone constraints on an input budget moved by 2 ps"
	@mkdir -p $(HANDOFF_SELFTEST)
	awk -v port='$(HANDOFF_SELFTEST_PORT)' '$$1 == "set_input_delay" && / -max / && index($$0, "[get_ports {" port "}]") \
	  { $$2 = sprintf("%.4f", $$2 + 2); moved++ } { print } END { exit moved != 1 }' \
	  $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_SELFTEST)/moved.sdc
	diff $(HANDOFF_SELFTEST_SDC) $(HANDOFF_SELFTEST)/moved.sdc || test $$? -eq 1
	if tclsh scripts/check_sdc.tcl -level xte_tile -mode func -corner SS -sdc $(HANDOFF_SELFTEST)/moved.sdc \
	    -netlist $(HANDOFF_DIR)/xte_tile/xte_tile.v -spef $(call handoff_spef,xte_tile,SS) -threads $(THREADS) \
	    -out $(HANDOFF_SELFTEST)/check > $(HANDOFF_SELFTEST)/check.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/check.log; echo "handoff-sdc-selftest: FAIL the check passed a moved budget"; exit 1; fi
	cat $(HANDOFF_SELFTEST)/check.log
	grep -q -E '^check_sdc: FAIL \(xte_tile func SS, ' $(HANDOFF_SELFTEST)/check.log
	grep -F 'check_sdc: FAIL: SS setup at $(HANDOFF_SELFTEST_PORT):' $(HANDOFF_SELFTEST)/check.log | \
	  grep -q -E 'change -2\.00$$'
	@echo "handoff-sdc-selftest: PASS, the check failed on the 2 ps at $(HANDOFF_SELFTEST_PORT)"

# Self-test of the Liberty check
# The check must pass the top's views. A copy whose FF shift view moves the hold of a port into a scan flop 0.1 ps
# past the bound that the check gave it must fail on that arc, and so must a copy that moves the hold of a port
# into a tile by 0.6 ps, and so must a copy whose FF func view is the shift view, which times scan_en where func
# holds it at 0. The copies hold only the FF views, so that the check times one corner. The self-test
# reads the hand-off as it is and does not build it, as the ECO self-tests read the routed tile.
LIBERTY_SELFTEST := $(HANDOFF_WORK)/liberty_selftest
LIBERTY_SELFTEST_VIEWS := $(HANDOFF_DIR)/xte_top
LIBERTY_SELFTEST_INPUTS := $(call handoff_libs,xte_top) $(call handoff_libs,xte_tile) $(HANDOFF_DIR)/xte_top/xte_top.v \
  $(call handoff_spef,xte_top,SS) $(call handoff_spef,xte_top,FF)
LIBERTY_SELFTEST_SCAN_PORT := s_axi_bready
LIBERTY_SELFTEST_PORT := scan_in[0]
liberty_selftest_copy = mkdir -p $(LIBERTY_SELFTEST)/$(1) && \
  cp $(LIBERTY_SELFTEST_VIEWS)/xte_top_func_ff.lib $(LIBERTY_SELFTEST)/$(1)/ && \
  ln -sfn $(abspath $(call handoff_spef,xte_top,FF)) $(LIBERTY_SELFTEST)/$(1)/ && \
  python3 tests/liberty/move_arc.py $(LIBERTY_SELFTEST_VIEWS)/xte_top_shift_ff.lib \
    $(LIBERTY_SELFTEST)/$(1)/xte_top_shift_ff.lib --pin '$(2)' --type hold_rising --by $(3)
liberty_selftest_case = $(call handoff_liberty_check,xte_top,top,$(LIBERTY_SELFTEST)/$(1),func:ff shift:ff) \
  > $(LIBERTY_SELFTEST)/$(1).log 2>&1

LIBERTY_SELFTEST_FUNC_CONSTANT := scan_en

.PHONY: handoff-liberty-selftest
handoff-liberty-selftest: scripts/check_liberty.py tests/liberty/move_arc.py
	@echo "== Liberty check of the top's views"
	@for file in $(LIBERTY_SELFTEST_INPUTS); do \
	  test -s $$file || { echo "handoff-liberty-selftest: FAIL no $$file, run make handoff"; exit 1; }; done
	rm -rf $(LIBERTY_SELFTEST)
	@mkdir -p $(LIBERTY_SELFTEST)
	if ! $(call handoff_liberty_check,xte_top,top,$(LIBERTY_SELFTEST_VIEWS)) > $(LIBERTY_SELFTEST)/good.log 2>&1; then \
	  cat $(LIBERTY_SELFTEST)/good.log; echo "handoff-liberty-selftest: FAIL the check failed the top's views"; exit 1; fi
	grep -F 'FF: $(LIBERTY_SELFTEST_SCAN_PORT) hold_rising from' $(LIBERTY_SELFTEST)/good.log
	tail -1 $(LIBERTY_SELFTEST)/good.log
	@echo "== Liberty check of a scan flop arc moved 0.1 ps past its bound"
	figures=$$(sed -n 's/^check_liberty: FF: $(LIBERTY_SELFTEST_SCAN_PORT) hold_rising from [^ ]* moves \([0-9.]*\) ps, bound \([0-9.]*\) ps .*/\1 \2/p' \
	  $(LIBERTY_SELFTEST)/good.log); \
	test -n "$$figures" || { echo "handoff-liberty-selftest: FAIL no bound for $(LIBERTY_SELFTEST_SCAN_PORT)"; exit 1; }; \
	set -- $$figures; \
	raise=$$(awk -v moved=$$1 -v bound=$$2 'BEGIN { printf "%.2f", bound - moved + 0.1 }'); \
	$(call liberty_selftest_copy,scan,$(LIBERTY_SELFTEST_SCAN_PORT),$$raise); \
	if $(call liberty_selftest_case,scan); then \
	  cat $(LIBERTY_SELFTEST)/scan.log; echo "handoff-liberty-selftest: FAIL the check passed an arc past its bound"; exit 1; fi; \
	grep FAIL $(LIBERTY_SELFTEST)/scan.log; \
	grep -q -F "FAIL: FF: $(LIBERTY_SELFTEST_SCAN_PORT) hold_rising from aclk moves" $(LIBERTY_SELFTEST)/scan.log; \
	grep -q -F "over the $$2 ps that its scan flops allow" $(LIBERTY_SELFTEST)/scan.log; \
	tail -1 $(LIBERTY_SELFTEST)/scan.log | grep -q -F 'check_liberty: FAIL (xte_top, 1 problems)'
	@echo "== Liberty check of a tile input's arc moved 0.6 ps"
	$(call liberty_selftest_copy,port,$(LIBERTY_SELFTEST_PORT),0.6)
	if $(call liberty_selftest_case,port); then \
	  cat $(LIBERTY_SELFTEST)/port.log; echo "handoff-liberty-selftest: FAIL the check passed an arc moved 0.6 ps"; exit 1; fi
	grep FAIL $(LIBERTY_SELFTEST)/port.log
	grep -q -F 'FAIL: FF: $(LIBERTY_SELFTEST_PORT) hold_rising from' $(LIBERTY_SELFTEST)/port.log
	tail -1 $(LIBERTY_SELFTEST)/port.log | grep -q -F 'check_liberty: FAIL (xte_top, 1 problems)'
	@echo "== Liberty check of a func view that times $(LIBERTY_SELFTEST_FUNC_CONSTANT)"
	mkdir -p $(LIBERTY_SELFTEST)/constant
	cp $(LIBERTY_SELFTEST_VIEWS)/xte_top_shift_ff.lib $(LIBERTY_SELFTEST)/constant/
	ln -sfn $(abspath $(call handoff_spef,xte_top,FF)) $(LIBERTY_SELFTEST)/constant/
	sed 's/xte_top_shift_ff/xte_top_func_ff/' $(LIBERTY_SELFTEST_VIEWS)/xte_top_shift_ff.lib \
	  > $(LIBERTY_SELFTEST)/constant/xte_top_func_ff.lib
	grep -q -F 'pin("$(LIBERTY_SELFTEST_FUNC_CONSTANT)")' $(LIBERTY_SELFTEST)/constant/xte_top_func_ff.lib
	if $(call liberty_selftest_case,constant); then \
	  cat $(LIBERTY_SELFTEST)/constant.log; echo "handoff-liberty-selftest: FAIL the check passed a func view that times $(LIBERTY_SELFTEST_FUNC_CONSTANT)"; exit 1; fi
	grep FAIL $(LIBERTY_SELFTEST)/constant.log
	grep -q -F 'FAIL: xte_top_func_ff: $(LIBERTY_SELFTEST_FUNC_CONSTANT) held by case analysis but timed' $(LIBERTY_SELFTEST)/constant.log
	tail -1 $(LIBERTY_SELFTEST)/constant.log | grep -q -F 'check_liberty: FAIL (xte_top, 1 problems)'
	@echo "handoff-liberty-selftest: PASS, the check passed the top's views and failed $(LIBERTY_SELFTEST_SCAN_PORT) 0.1 ps past its bound, $(LIBERTY_SELFTEST_PORT) moved 0.6 ps and a func view that times $(LIBERTY_SELFTEST_FUNC_CONSTANT)"

# Self-test of the outline check
# A small L block passes, and its copy with one LEF pin and one placed cell moved 0.01 um past the
# notch edges must fail with exactly those overhangs.
OUTLINE_SELFTEST := $(HANDOFF_WORK)/outline_selftest
outline_check_case = $(PYTHON_EXE) scripts/check_outline.py --level block --def $(OUTLINE_SELFTEST)/block.def \
  --lef $(OUTLINE_SELFTEST)/$(1).lef --gds $(OUTLINE_SELFTEST)/$(1).gds > $(OUTLINE_SELFTEST)/$(1).log 2>&1

.PHONY: outline-selftest
outline-selftest: scripts/check_outline.py tests/outline/make_cases.py
	@mkdir -p $(OUTLINE_SELFTEST)
	$(PYTHON_EXE) tests/outline/make_cases.py $(OUTLINE_SELFTEST)
	if ! $(call outline_check_case,good); then \
	  cat $(OUTLINE_SELFTEST)/good.log; echo "outline-selftest: FAIL the check failed a block inside its outline"; exit 1; fi
	tail -1 $(OUTLINE_SELFTEST)/good.log
	if $(call outline_check_case,bad); then \
	  cat $(OUTLINE_SELFTEST)/bad.log; echo "outline-selftest: FAIL the check passed a shape 0.01 um outside"; exit 1; fi
	tail -3 $(OUTLINE_SELFTEST)/bad.log
	grep -q -F 'LEF bad.lef has 1 shape outside on 1 layer, worst 0.010 um past notch_horizontal on M5' \
	  $(OUTLINE_SELFTEST)/bad.log
	grep -q -F 'GDS bad.gds has 1 shape outside on 1 layer, worst 0.010 um past notch_vertical on 19/0' \
	  $(OUTLINE_SELFTEST)/bad.log
	tail -1 $(OUTLINE_SELFTEST)/bad.log | grep -q '^check_outline: FAIL ('
	@echo "outline-selftest: PASS, the check failed the pin and the cell moved 0.01 um past the notch edges"
