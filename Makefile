# Seward-XTE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
include tools/tools.mk

BUILD := build
PLATFORM = $(FLOW_HOME)/platforms/asap7

# Design sources
RTL_xte_tile = rtl/xte_pkg.sv rtl/xte_clock_gate.sv $(sort $(wildcard rtl/xte_tile*.sv))
RTL_xte_top = rtl/xte_pkg.sv $(filter-out rtl/xte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_xte_tile = constraints/xte_tile.sdc
SDC_xte_top = constraints/xte_top.sdc

# Equivalence settings
EQUIV_CLOCKS_xte_tile = clk
EQUIV_CONSTANTS_xte_tile = scan_en 0
EQUIV_REMOVED = scan_out

# GDS merge: $(call merge_gds,DEF,GDS,TOP)
# The standard cells stay instances of their own GDS, as the platform streams them.
merge_gds = klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd top=$(3) \
  -rd vts="$(call level_vts,$(3))" 2>&1 | tee $(dir $(2))gds.log

# Slow-corner libraries of the threshold voltages that a level uses
level_vts = $(shell sed -n 's/^set synth_vt {\(.*\)}/\1/p' flow/$(1)/settings.tcl)
slow_libs = $(foreach vt,$(call level_vts,$(1)),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(lastword $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))))

# Rewrite a stamp only when the md5 of its inputs changes
# Stages depend on these stamps, not on file dates, so a rebuild that gives
# the same bytes does not start the stages after it.
define stamp
	@mkdir -p $(@D)
	@sums=$$(mktemp $@.XXXXXX); \
	  if ! md5sum $(1) > $$sums; then rm -f $$sums; exit 1; fi; \
	  if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; echo "$@: inputs changed"; fi
endef

# Corners that the stages from the clock tree on load together: slow for setup, fast for hold
TIMING_CORNERS := SS FF

# Reports and the extraction that the routed stages time with
TIMING_SCRIPTS := flow/report.tcl flow/parasitics.tcl flow/extract.tcl flow/sta_corner.tcl

# Layout stage rules: $(call layout_stage,LEVEL,STAGE,SCRIPTS,INPUT[,CORNERS])
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.md5: $(4) FORCE
	$$(call stamp,$(4) $(3) flow/load.tcl tools/hooks.tcl flow/$(1)/settings.tcl $$(SDC_$(1)))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.md5
	@echo "== $(1) $(2)"
	XTE_LEVEL=$(1) XTE_OUT=$$(@D) XTE_INPUT=$(4) XTE_SDC=$$(SDC_$(1)) $(if $(5),XTE_CORNERS="$(5)") \
	  $$(call layout,$(firstword $(3)),$$(@D)/$(2).log)
	$$(call check_constraints,$$(@D)/$(2).log)

# The stage writes its DEF beside the database
$(BUILD)/$(1)/$(2)/$(2).def: $(BUILD)/$(1)/$(2)/$(2).odb
	test -s $$@
endef

# Level rules: $(call level_rules,LEVEL,SHORT_NAME)
define level_rules
$(BUILD)/$(1)/synth/inputs.md5: FORCE
	$$(call stamp,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl flow/$(1)/settings.tcl)

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.md5
	@echo "== $(1) synth"
	printf '%s\n' $$(RTL_$(1)) > $$(@D)/files.f
	$$(call synthesize,$(1),$$(@D),$$(SDC_$(1)),$$(@D)/files.f)
	$$(call check_constraints,$$(@D)/synth.log)
	cat $$(@D)/vt.rpt

$(call layout_stage,$(1),floorplan,flow/floorplan.tcl,$(BUILD)/$(1)/synth/synth.v)
$(call layout_stage,$(1),pdn,flow/pdn.tcl,$(BUILD)/$(1)/floorplan/floorplan.odb)
$(call layout_stage,$(1),scan,flow/scan_swap.tcl,$(BUILD)/$(1)/pdn/pdn.odb)
$(call layout_stage,$(1),place,flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl,$(BUILD)/$(1)/scan/scan.odb)
$(call layout_stage,$(1),cts,flow/cts.tcl flow/report.tcl flow/scan_order.tcl,$(BUILD)/$(1)/place/place.odb,$(TIMING_CORNERS))
$(call layout_stage,$(1),route,flow/route.tcl flow/report.tcl,$(BUILD)/$(1)/cts/cts.odb,$(TIMING_CORNERS))
$(call layout_stage,$(1),eco,flow/eco.tcl $(TIMING_SCRIPTS) flow/rc_corners.tcl,$(BUILD)/$(1)/route/route.odb,$(TIMING_CORNERS))
$(call layout_stage,$(1),final,flow/final.tcl $(TIMING_SCRIPTS),$(BUILD)/$(1)/eco/eco.odb,$(TIMING_CORNERS))

# The final stage writes the netlist beside the database
$(BUILD)/$(1)/final/final.v: $(BUILD)/$(1)/final/final.odb
	test -s $$@

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.odb flow/gds.py
	@echo "== $(1) gds"
	$$(call merge_gds,$(BUILD)/$(1)/final/final.def,$$@,$(1))

# Views of the routed level, one session a corner
# With several corners loaded, every view would get the slow corner's clock to output.
$(BUILD)/$(1)/views/inputs.md5: $(BUILD)/$(1)/final/final.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/final/final.odb flow/views.tcl flow/load.tcl flow/$(1)/settings.tcl $$(SDC_$(1)))

$(BUILD)/$(1)/views/$(1)_ss.lib: $(BUILD)/$(1)/views/inputs.md5
	@echo "== $(1) views"
	for corner in SS TT FF; do \
	  XTE_LEVEL=$(1) XTE_OUT=$$(@D) XTE_INPUT=$(BUILD)/$(1)/final/final.odb XTE_SDC=$$(SDC_$(1)) XTE_CORNER=$$$$corner \
	    $$(call layout,flow/views.tcl,$$(@D)/views_$$$$corner.log); \
	done
	test -s $$(@D)/$(1).lef && test -s $$(@D)/$(1)_tt.lib && test -s $$(@D)/$(1)_ff.lib

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_tt.lib $(BUILD)/$(1)/views/$(1)_ff.lib: $(BUILD)/$(1)/views/$(1)_ss.lib
	test -s $$@

# Pictures of the placed and routed level
# make record-pictures copies them into runs/ for a recorded run.
$(BUILD)/$(1)/place/$(1)_place.png: $(BUILD)/$(1)/place/place.odb flow/image.tcl
	XTE_IMAGE_DEF=$(BUILD)/$(1)/place/place.def XTE_IMAGE=$$@ XTE_IMAGE_WIDTH=380 $$(picture)
	@echo "$$@: $$$$(stat -c %s $$@) bytes"

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/final.odb flow/image.tcl
	XTE_IMAGE_DEF=$(BUILD)/$(1)/final/final.def XTE_IMAGE=$(BUILD)/$(1)/final/final_full.png XTE_IMAGE_WIDTH=1200 \
	  XTE_IMAGE_WIRES=1 $$(picture)
	convert $(BUILD)/$(1)/final/final_full.png -resize 400x400 -colors 64 PNG8:$$@
	@echo "$$@: $$$$(stat -c %s $$@) bytes"

$(BUILD)/$(1)/equiv/inputs.md5: $(BUILD)/$(1)/place/place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/place/place.v $$(RTL_$(1)) $(EQUIV_JOB))

$(BUILD)/$(1)/equiv/report.json: $(BUILD)/$(1)/equiv/inputs.md5
	@echo "== $(1) equivalence of the placed netlist"
	rm -rf $$(@D)/in && mkdir -p $$(@D)/in
	work=$$$$(readlink -f $$(@D)) && \
	$$(call reference,$(1),$$(call slow_libs,$(1)),$$(EQUIV_REMOVED),$$$$work/in/ref.v,$$(RTL_$(1))) && \
	$$(equivalence_job) $$$$work $(1) $(BUILD)/$(1)/place/place.v $(BUILD)/$(1)/synth/stages \
	  "$$(EQUIV_CLOCKS_$(1))" "$$(EQUIV_CONSTANTS_$(1))" "$$(EQUIV_REMOVED)" $$(call slow_libs,$(1)) && \
	$$(call equivalence,$$$$work)

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-scan $(2)-place $(2)-cts $(2)-route $(2)-eco $(2)-final $(2)-gds
.PHONY: $(2)-views $(2)-picture $(2)-equiv $(2)
$(2)-synth: $(BUILD)/$(1)/synth/synth.v
$(2)-floorplan: $(BUILD)/$(1)/floorplan/floorplan.odb
$(2)-pdn: $(BUILD)/$(1)/pdn/pdn.odb
$(2)-scan: $(BUILD)/$(1)/scan/scan.odb
$(2)-place: $(BUILD)/$(1)/place/place.odb
$(2)-cts: $(BUILD)/$(1)/cts/cts.odb
$(2)-route: $(BUILD)/$(1)/route/route.odb
$(2)-eco: $(BUILD)/$(1)/eco/eco.odb
$(2)-final: $(BUILD)/$(1)/final/final.odb
$(2)-gds: $(BUILD)/$(1)/final/final.gds
$(2)-views: $(BUILD)/$(1)/views/$(1)_ss.lib
$(2)-picture: $(BUILD)/$(1)/place/$(1)_place.png $(BUILD)/$(1)/final/$(1).png
$(2): $(2)-gds $(2)-views $(BUILD)/$(1)/final/$(1).png
$(2)-equiv: $(BUILD)/$(1)/equiv/report.json
endef

$(eval $(call level_rules,xte_tile,tile))

# The top places eight tiles and seven SRAMs on an L outline, so its stages
# have scripts of their own.
include flow/xte_top/top.mk

# Functional ECO of the routed top, from an RTL patch given as ECO_RTL_PATCH
include flow/xte_top/functional_eco.mk

# Copy the layout pictures into runs/ for a recorded run
# The flow draws them under build/ only, because the viewer writes other bytes for the same layout on
# every run, and a build must leave the checkout clean.
RECORD_PICTURES = $(BUILD)/xte_tile/place/xte_tile_place.png $(BUILD)/xte_tile/final/xte_tile.png \
  $(TOP_DIR)/place/xte_top_place.png $(TOP_DIR)/final/xte_top.png \
  $(BUILD)/xte_tile/final/xte_tile_spares.png $(TOP_DIR)/final/xte_top_spares.png

# Pictures of the routed levels with their spare cells marked
$(BUILD)/xte_tile/final/xte_tile_spares.png: $(BUILD)/xte_tile/final/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --size 400 --out $@

$(TOP_DIR)/final/xte_top_spares.png: $(TOP_DIR)/final/final.def $(TOP_TILE_VIEWS)/xte_tile.lef scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --lef $(TOP_TILE_VIEWS)/xte_tile.lef --lef $(TOP_SRAM_LEF) --size 700 --out $@

.PHONY: record-pictures
record-pictures: $(RECORD_PICTURES)
	cp $^ runs/
	@echo "record-pictures: copied $(notdir $^) into runs/"

# Continuous integration: the tile through placement, then equivalence
.PHONY: ci ci-flow ci-early ci-checks
ci:
	bash scripts/ci.sh

ci-flow: tile-place tile-equiv

# Early sign-off: $(call early_signoff,LEVEL,LAYOUT,NAME)
# An early run can at best give SIGNOFF PARTIAL, so any other verdict fails the target.
CI_DIR := $(BUILD)/ci
define early_signoff
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(1).toml --early $(2) --out $(CI_DIR)/$(3) -j 4 2>&1 | tee $(CI_DIR)/$(3).log
	grep '^SIGNOFF ' $(CI_DIR)/$(3).log | tail -1 | grep -q '^SIGNOFF PARTIAL '
endef

ci-early: $(BUILD)/xte_tile/place/place.odb $(TOP_DIR)/synth/synth.v
	$(call early_signoff,xte_tile,$(BUILD)/xte_tile/place/place.def,tile_early)
	$(call early_signoff,xte_top,$(TOP_DIR)/synth/synth.v,top_early)

# Floorplan, scan, fanout and SLVT targets on the placed tile
# Utilization is measured after the scan swap, because the floorplan sizes the core for the scan flops
# that replace the plain ones.
TILE_CHECK_ARGS = -def $(BUILD)/xte_tile/place/place.def -settings flow/xte_tile/settings.tcl
ci-checks: $(BUILD)/xte_tile/place/place.odb
	scripts/check_floorplan.tcl -level tile $(TILE_CHECK_ARGS) \
	  -floorplan_def $(BUILD)/xte_tile/scan/scan.def -limits signoff/xte_tile.limits.toml
	scripts/check_fanout.tcl $(TILE_CHECK_ARGS)
	scripts/check_slvt.tcl $(TILE_CHECK_ARGS)

# Spare cell check self-test
# Copies of the placed tile without one cluster's gates and ties, with one cluster moved 100 um to the right and
# with a gate input and a flop's D tied high, and a copy of the placed top without the clusters that serve its
# AXI4-Lite registers, must each fail the check, and the placed tile must pass it. It reads both placed levels
# and rebuilds neither.
SPARES_SELFTEST := $(BUILD)/spares_selftest
SPARES_SELFTEST_CLUSTER := 05
SPARES_SELFTEST_SHIFT := 100
SPARES_SELFTEST_REGION := registers
SPARES_TILE_ARGS = -level tile -only spares -settings flow/xte_tile/settings.tcl
SPARES_TOP_ARGS = -level top -only spares -settings flow/xte_top/settings.tcl -lef $(TOP_TILE_VIEWS)/xte_tile.lef

# Run the spare check on a bad copy and expect it to fail: $(call spares_fails,NAME,ARGUMENTS)
define spares_fails
	@echo "spares-selftest: $(1)"
	if scripts/check_floorplan.tcl $(2) > $(SPARES_SELFTEST)/$(1).log 2>&1; then \
	  echo "spares-selftest: FAIL the check passed $(1)"; exit 1; fi
endef

.PHONY: spares-selftest
spares-selftest:
	@echo "== spare cell check self-test"
	@for file in $(BUILD)/xte_tile/place/place.def $(TOP_DIR)/place/place.def $(TOP_TILE_VIEWS)/xte_tile.lef; do \
	  test -s $$file || { echo "spares-selftest: FAIL no $$file, run make tile-place top-place"; exit 1; }; done
	rm -rf $(SPARES_SELFTEST) && mkdir -p $(SPARES_SELFTEST)/tile $(SPARES_SELFTEST)/top
	SPARES_OUT=$(SPARES_SELFTEST)/tile SPARES_DEF=$(BUILD)/xte_tile/place/place.def \
	  SPARES_MOVE="$(SPARES_SELFTEST_CLUSTER) $(SPARES_SELFTEST_SHIFT)" SPARES_REWIRE=$(SPARES_SELFTEST_CLUSTER) \
	  SPARES_REMOVE=$(SPARES_SELFTEST_CLUSTER) \
	  openroad -no_init -exit tests/spares/make_cases.tcl > $(SPARES_SELFTEST)/tile/make_cases.log 2>&1
	SPARES_OUT=$(SPARES_SELFTEST)/top SPARES_DEF=$(TOP_DIR)/place/place.def SPARES_LEF=$(TOP_TILE_VIEWS)/xte_tile.lef \
	  SPARES_SETTINGS=flow/xte_top/settings.tcl SPARES_REGION=$(SPARES_SELFTEST_REGION) \
	  openroad -no_init -exit tests/spares/make_cases.tcl > $(SPARES_SELFTEST)/top/make_cases.log 2>&1
	grep -h '^make_cases: ' $(SPARES_SELFTEST)/tile/make_cases.log $(SPARES_SELFTEST)/top/make_cases.log
	@echo "spares-selftest: placed tile"
	scripts/check_floorplan.tcl $(SPARES_TILE_ARGS) -def $(BUILD)/xte_tile/place/place.def > $(SPARES_SELFTEST)/tile_good.log 2>&1
	grep '^ok: spares: ' $(SPARES_SELFTEST)/tile_good.log
	$(call spares_fails,tile_removed,$(SPARES_TILE_ARGS) -def $(SPARES_SELFTEST)/tile/removed.def)
	grep -E '^FAIL: spare cluster $(SPARES_SELFTEST_CLUSTER) is incomplete: inv 0 of 2' $(SPARES_SELFTEST)/tile_removed.log
	grep -E '^FAIL: 15 complete spare clusters' $(SPARES_SELFTEST)/tile_removed.log
	$(call spares_fails,tile_moved,$(SPARES_TILE_ARGS) -def $(SPARES_SELFTEST)/tile/moved.def)
	grep -E '^FAIL: spare cluster $(SPARES_SELFTEST_CLUSTER) at .* from its nearest neighbour' $(SPARES_SELFTEST)/tile_moved.log
	$(call spares_fails,tile_rewired,$(SPARES_TILE_ARGS) -def $(SPARES_SELFTEST)/tile/rewired.def)
	grep -E '^FAIL: spare gate spare_$(SPARES_SELFTEST_CLUSTER)_nand2_0 has A on .spare_$(SPARES_SELFTEST_CLUSTER)_high' \
	  $(SPARES_SELFTEST)/tile_rewired.log
	grep -E '^FAIL: spare flop spare_$(SPARES_SELFTEST_CLUSTER)_flop_0 has D on .spare_$(SPARES_SELFTEST_CLUSTER)_high' \
	  $(SPARES_SELFTEST)/tile_rewired.log
	$(call spares_fails,top_region,$(SPARES_TOP_ARGS) -def $(SPARES_SELFTEST)/top/region.def)
	grep -E '^FAIL: spare region $(SPARES_SELFTEST_REGION) is served by 0 clusters' $(SPARES_SELFTEST)/top_region.log
	@echo "spares-selftest: PASS, the check refused a missing cluster, a moved one, pins on the wrong tie and a region without clusters"

# Trial synthesis of the tile at other TAPS values
# Each value gets a copy of the RTL with the package changed, under build/.
TAPS_VALUES ?= 8 9 10 11 12 13 14 15 16
.PHONY: tile-taps
tile-taps: $(foreach taps,$(TAPS_VALUES),$(BUILD)/xte_tile/taps/$(taps)/synth/synth.v)
	@for taps in $(TAPS_VALUES); do \
	  printf 'TAPS %2s: ' $$taps; tail -1 $(BUILD)/xte_tile/taps/$$taps/synth/vt.rpt; \
	done

$(BUILD)/xte_tile/taps/%/synth/synth.v: $(RTL_xte_tile) $(SDC_xte_tile) tools/synth.tcl flow/xte_tile/settings.tcl
	rm -rf $(BUILD)/xte_tile/taps/$* && mkdir -p $(BUILD)/xte_tile/taps/$*/rtl $(@D)
	cp $(RTL_xte_tile) $(BUILD)/xte_tile/taps/$*/rtl/
	sed -i 's/\(localparam int TAPS = \)[0-9]*;/\1$*;/' $(BUILD)/xte_tile/taps/$*/rtl/xte_pkg.sv
	grep -q 'localparam int TAPS = $*;' $(BUILD)/xte_tile/taps/$*/rtl/xte_pkg.sv
	printf '%s\n' $(addprefix $(BUILD)/xte_tile/taps/$*/rtl/,$(notdir $(RTL_xte_tile))) > $(@D)/files.f
	$(call synthesize,xte_tile,$(@D),$(SDC_xte_tile),$(@D)/files.f)

.PHONY: clean-flow FORCE
clean-flow:
	rm -rf $(BUILD)/xte_tile $(BUILD)/xte_top

FORCE:

# Scan shift and reset X checks on the routed netlists
# They read the netlists that the layout left and rebuild no layout, so run make tile-final and
# make top-final first.
SCAN_DIR := $(BUILD)/scan
XCHECK_DIR := $(BUILD)/xcheck
CELL_MODELS := $(SCAN_DIR)/cells/asap7.v
SRAM_MODEL := rtl/macros/fakeram_256x64.sv
SCAN_NETLIST_xte_tile := $(SCAN_DIR)/xte_tile/netlist.v
SCAN_NETLIST_xte_top := $(SCAN_DIR)/xte_top/netlist.v
SIM_SOURCES_xte_tile = $(abspath $(CELL_MODELS) $(SCAN_NETLIST_xte_tile))

# Drop fill, tap and decap cells, which hold no logic
strip_physical = grep -vE '^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[RL] +[^ ]+ +\(\);$$' $(1) > $(2)

$(CELL_MODELS): tests/scan/cell_models.sh
	tests/scan/cell_models.sh $@

$(SCAN_NETLIST_xte_tile): $(BUILD)/xte_tile/final/final.v
	@mkdir -p $(@D)
	$(call strip_physical,$<,$@)

$(SCAN_DIR)/xte_tile/chains.txt: $(SCAN_NETLIST_xte_tile) tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py $< --chains 4 --output $@

# Simulate a bench on a netlist: $(call netlist_run,RUN_DIR,SOURCES_AND_PLUSARGS,BENCH_TOP)
define netlist_run
	@mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.f
	$(call netlist_sim,$(1)/files.f,$(3),$(1)/run.log)
endef

# Shift a random pattern through every chain of a level: $(call scan_shift,LEVEL)
define scan_shift
	@echo "== $(1) scan shift"
	$(call netlist_run,$(SCAN_DIR)/$(1)/shift,+chains=$(abspath $(SCAN_DIR)/$(1)/chains.txt) +seed=1 \
	  $(SIM_SOURCES_$(1)) $(abspath tests/scan/scan_shift_tb.sv),scan_shift_tb)
endef

.PHONY: tile-scan-shift scan-shift-selftest tile-xcheck xcheck-selftest
tile-scan-shift: $(CELL_MODELS) $(SCAN_DIR)/xte_tile/chains.txt
	$(call scan_shift,xte_tile)

# Cut one tile chain in a copy of the netlist and expect both the trace and the shift to fail
SCAN_SELFTEST := $(SCAN_DIR)/selftest
scan-shift-selftest: $(CELL_MODELS) $(SCAN_NETLIST_xte_tile)
	@echo "== scan shift self-test on a cut chain"
	@mkdir -p $(SCAN_SELFTEST)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST_xte_tile) --chains 4 --output $(SCAN_SELFTEST)/chains.txt \
	  --cut-chain 2 --cut-output $(SCAN_SELFTEST)/netlist.v
	if python3 tests/scan/scan_chains.py $(SCAN_SELFTEST)/netlist.v --chains 4 \
	    --output $(SCAN_SELFTEST)/cut_chains.txt > $(SCAN_SELFTEST)/trace.log 2>&1; then \
	  echo "scan-shift-selftest: FAIL the trace passed a cut chain"; exit 1; fi
	grep -F 'FAIL chain 2 is open' $(SCAN_SELFTEST)/trace.log
	@mkdir -p $(SCAN_SELFTEST)/shift
	printf '%s\n' +chains=$(abspath $(SCAN_SELFTEST)/chains.txt) +seed=1 \
	  $(abspath $(CELL_MODELS) $(SCAN_SELFTEST)/netlist.v tests/scan/scan_shift_tb.sv) > $(SCAN_SELFTEST)/shift/files.f
	if $(call netlist_sim,$(SCAN_SELFTEST)/shift/files.f,scan_shift_tb,$(SCAN_SELFTEST)/shift/run.log) > /dev/null; then \
	  echo "scan-shift-selftest: FAIL the shift passed a cut chain"; exit 1; fi
	grep -E 'chain 2 (FAILED|shifts|matches)' $(SCAN_SELFTEST)/shift/run.log
	grep -qx '3 passed, 1 failed' $(SCAN_SELFTEST)/shift/run.log
	@echo "scan-shift-selftest: PASS, the trace and the shift both caught the cut in chain 2"

# Start a level from X, reset it and check its control outputs: $(call xcheck,LEVEL)
define xcheck
	@echo "== $(1) reset X check"
	$(call netlist_run,$(XCHECK_DIR)/$(1),$(SIM_SOURCES_$(1)) $(abspath tests/xcheck/xcheck_tb.sv),xcheck_tb)
endef

tile-xcheck: $(CELL_MODELS) $(SCAN_NETLIST_xte_tile)
	$(call xcheck,xte_tile)

# Cut the AXI reset synchronizer in a copy of the top and expect the AXI outputs to stay unknown
XCHECK_SELFTEST := $(XCHECK_DIR)/selftest
xcheck-selftest: $(CELL_MODELS) $(SCAN_NETLIST_xte_tile) $(SCAN_NETLIST_xte_top)
	@echo "== reset X check self-test on a cut reset"
	@mkdir -p $(XCHECK_SELFTEST)
	python3 tests/xcheck/cut_reset.py $(SCAN_NETLIST_xte_top) u_axi_reset_sync.stage_first $(XCHECK_SELFTEST)/netlist.v
	printf '%s\n' +define+XTE_TOP $(abspath $(CELL_MODELS) $(SCAN_NETLIST_xte_tile) $(XCHECK_SELFTEST)/netlist.v \
	  $(SRAM_MODEL) tests/xcheck/xcheck_tb.sv) > $(XCHECK_SELFTEST)/files.f
	if $(call netlist_sim,$(XCHECK_SELFTEST)/files.f,xcheck_tb,$(XCHECK_SELFTEST)/run.log) > /dev/null; then \
	  echo "xcheck-selftest: FAIL the check passed a cut reset"; exit 1; fi
	grep -E '^xcheck: s_axi_(awready|arready) +UNKNOWN' $(XCHECK_SELFTEST)/run.log
	grep -E '^xcheck: snap_ready +known' $(XCHECK_SELFTEST)/run.log
	@echo "xcheck-selftest: PASS, the cut AXI reset left the AXI outputs unknown and the core outputs known"

# ECO stage self-test on a copy of the routed tile
# The copy's constraints cut the period by 100 ps and let the feed inputs change 30 ps before the clock
# edge, so the stage must repair hold, gain on setup and still stop on setup. The self-test reads the
# routed tile that the layout left and rebuilds nothing, so run make tile-route first. It fails where the
# stage writes anything outside its own folder.
ECO_SELFTEST := $(BUILD)/xte_tile/eco_selftest
ECO_SELFTEST_PERIOD := 788.9
ECO_SELFTEST_FEED_MIN_DELAY := -30

# Fail where anything but the self-test's own folder was written since its start: $(call written_outside,NAME,DIR)
written_outside = written=$$(find -L . -path ./.git -prune -o -path ./$(2) -prune -o -newer $(2)/start -print); \
  if [ -n "$$written" ]; then echo "$(1): FAIL written outside $(2):"; echo "$$written"; exit 1; fi

.PHONY: eco-selftest
eco-selftest:
	@echo "== ECO stage self-test on a tightened tile"
	@test -s $(BUILD)/xte_tile/route/route.odb || { echo "eco-selftest: FAIL no routed tile, run make tile-route"; exit 1; }
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	touch $(ECO_SELFTEST)/start
	cp $(BUILD)/xte_tile/route/route.odb $(ECO_SELFTEST)/route.odb
	python3 tests/eco/tighten_sdc.py $(SDC_xte_tile) $(ECO_SELFTEST)/xte_tile.sdc --period $(ECO_SELFTEST_PERIOD) \
	  --feed-min-delay $(ECO_SELFTEST_FEED_MIN_DELAY)
	status=0; \
	XTE_LEVEL=xte_tile XTE_OUT=$(ECO_SELFTEST) XTE_INPUT=$(ECO_SELFTEST)/route.odb XTE_SDC=$(ECO_SELFTEST)/xte_tile.sdc \
	  XTE_CORNERS="$(TIMING_CORNERS)" $(call layout,flow/eco.tcl,$(ECO_SELFTEST)/eco.log) > /dev/null || status=$$?; \
	echo "eco-selftest: the stage exited with $$status"; \
	grep -E '^(eco|Error): ' $(ECO_SELFTEST)/eco.log; \
	python3 tests/eco/check_eco.py --log $(ECO_SELFTEST)/eco.log --report $(ECO_SELFTEST)/reports/eco.rpt \
	  --status $$status --left setup
	$(call check_constraints,$(ECO_SELFTEST)/eco.log)
	$(call written_outside,eco-selftest,$(ECO_SELFTEST))
	@echo "eco-selftest: PASS, the stage repaired hold, gained on setup and stopped on the setup it could not close"

# Register moved across the die's right edge, where three of its pins have no access point
# The self-test passes only if the stage routes their nets again before it stops.
ECO_ACCESS_SELFTEST := $(BUILD)/xte_tile/eco_access_selftest
ECO_ACCESS_CELL := hold_mark$$*
ECO_ACCESS_X := 78.3

.PHONY: eco-access-selftest
eco-access-selftest:
	@echo "== ECO stage self-test on pins without access"
	@test -s $(BUILD)/xte_tile/route/route.odb || { echo "eco-access-selftest: FAIL no routed tile, run make tile-route"; exit 1; }
	rm -rf $(ECO_ACCESS_SELFTEST) && mkdir -p $(ECO_ACCESS_SELFTEST)
	touch $(ECO_ACCESS_SELFTEST)/start
	XTE_LEVEL=xte_tile XTE_OUT=$(ECO_ACCESS_SELFTEST) XTE_INPUT=$(BUILD)/xte_tile/route/route.odb XTE_SDC=$(SDC_xte_tile) \
	  XTE_MOVE_CELL='$(ECO_ACCESS_CELL)' XTE_MOVE_X=$(ECO_ACCESS_X) \
	  $(call layout,tests/eco/move_cell.tcl,$(ECO_ACCESS_SELFTEST)/move.log) > /dev/null
	grep '^move_cell: ' $(ECO_ACCESS_SELFTEST)/move.log
	status=0; \
	XTE_LEVEL=xte_tile XTE_OUT=$(ECO_ACCESS_SELFTEST) XTE_INPUT=$(ECO_ACCESS_SELFTEST)/route.odb XTE_SDC=$(SDC_xte_tile) \
	  XTE_CORNERS="$(TIMING_CORNERS)" $(call layout,flow/eco.tcl,$(ECO_ACCESS_SELFTEST)/eco.log) > /dev/null || status=$$?; \
	echo "eco-access-selftest: the stage exited with $$status"; \
	grep -E '^(eco|Error): ' $(ECO_ACCESS_SELFTEST)/eco.log || true; \
	if [ $$status -eq 0 ]; then echo "eco-access-selftest: FAIL the stage passed"; exit 1; fi; \
	if ! grep -q '^eco: no access to [0-9]* pins, routing their nets again' $(ECO_ACCESS_SELFTEST)/eco.log; then \
	  echo "eco-access-selftest: FAIL the stage stopped without routing the nets of those pins again"; exit 1; fi
	$(call written_outside,eco-access-selftest,$(ECO_ACCESS_SELFTEST))
	@echo "eco-access-selftest: PASS, the stage routed the nets of the pins without access again, then stopped"

# Project checks on the routed layouts
.PHONY: checks tile-checks
checks: tile-checks top-checks

tile-checks: tile
	scripts/check_floorplan.tcl -level tile -def $(BUILD)/xte_tile/final/final.def -settings flow/xte_tile/settings.tcl \
	  -floorplan_def $(BUILD)/xte_tile/scan/scan.def -limits signoff/xte_tile.limits.toml
	scripts/check_fanout.tcl -def $(BUILD)/xte_tile/final/final.def -settings flow/xte_tile/settings.tcl
	scripts/check_slvt.tcl -def $(BUILD)/xte_tile/final/final.def -settings flow/xte_tile/settings.tcl

# Placed cells of both routed levels by class
# Each level's report reads the final DEF and the DEF of every earlier stage, which tells apart
# buffers that share a name. The self-test runs first on a copy of the tile's layout with an
# unnamed cell added, which the count must refuse.
CELL_CLASS_SELFTEST := $(BUILD)/cell_classes/selftest

.PHONY: cell-classes-selftest
$(BUILD)/xte_tile/cell_classes.rpt: $(BUILD)/xte_tile/final/final.def scripts/cell_classes.tcl scripts/check_lib.tcl
	scripts/cell_classes.tcl -level xte_tile -stages $(BUILD)/xte_tile -report $@ | tee $(@:.rpt=.log)

cell-classes-selftest: $(BUILD)/xte_tile/final/final.def
	@echo "== cell classes self-test on a cell that no rule names"
	@mkdir -p $(CELL_CLASS_SELFTEST)
	awk '/^COMPONENTS [0-9]+ ;$$/ { print "COMPONENTS " $$2 + 1 " ;"; \
	  print "    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;"; next } { print }' $< \
	  > $(CELL_CLASS_SELFTEST)/final.def
	if scripts/cell_classes.tcl -level xte_tile -stages $(BUILD)/xte_tile -def $(CELL_CLASS_SELFTEST)/final.def \
	    -report $(CELL_CLASS_SELFTEST)/cell_classes.rpt > $(CELL_CLASS_SELFTEST)/run.log 2>&1; then \
	  echo "cell-classes-selftest: FAIL the count passed a cell that no rule names"; exit 1; fi
	grep -F 'placed cells fit no rule, such as stray_buffer' $(CELL_CLASS_SELFTEST)/run.log
	test ! -e $(CELL_CLASS_SELFTEST)/cell_classes.rpt
	@echo "cell-classes-selftest: PASS, the count refused the unnamed cell"

# Sign-off of every level, with the project's own checks first
# The tile's sign-off runs beside the top's layout (make -j2 signoff), and must pass before the top's,
# whose levels check reads it. Each run records its figures in runs/signoff.csv. SIGNOFF_ARGS adds
# options, for example -v.
SIGNOFF_ARGS ?=
signoff_level = signoff run signoff/$(1).toml -j 4 --record $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff_$(1).log; \
  tail -1 $(BUILD)/signoff_$(1).log | grep -q '^SIGNOFF PASS '

.PHONY: signoff signoff-tile
signoff: signoff-top
	python3 scripts/check_ir_share.py build/signoff/xte_tile/report.json build/signoff/xte_top/report.json

signoff-tile: tile-checks tile-scan-shift tile-xcheck
	$(call signoff_level,xte_tile)

# Release runs of the sign-off command at both levels
# A release run compares its figures with the record, so it cannot write the record itself: run it after
# make signoff, in the same checkout, each level in a folder of its own beside the recorded runs.
release_level = signoff run signoff/$(1).toml -j 4 --release --out $(BUILD)/signoff_release/$(1) 2>&1 \
  | tee $(BUILD)/signoff_release_$(1).log; tail -1 $(BUILD)/signoff_release_$(1).log | grep -q '^SIGNOFF PASS '

.PHONY: signoff-release signoff-release-tile
signoff-release: signoff-release-tile signoff-release-top
signoff-release-tile:
	$(call release_level,xte_tile)

# Hand-off views and their checks
include flow/handoff.mk

# Views, checks, hand-off and sign-off of each routed top
include flow/xte_top/routed.mk

# Power of both levels by cell group, from the recorded sign-off runs
include flow/power_groups.mk
