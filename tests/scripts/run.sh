#!/usr/bin/env bash
# Layout check tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts
export CHECKS_DIR=$root/build/checks
limits=$root/signoff/xte_tile.limits.toml
passed=0
failed=0

# Run a check and compare its exit status and message
expect() {
  local label=$1 want=$2 message=$3
  shift 3
  local log=$CHECKS_DIR/$label.log
  "$@" > "$log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || \
     { [ "$want" = fail ] && [ $status -ne 0 ] && grep -qF -- "$message" "$log"; }; then
    echo "ok: $label"
    passed=$((passed + 1))
  else
    echo "FAILED: $label (exit $status, wanted $want '$message'), see $log"
    failed=$((failed + 1))
  fi
}

# Build the inputs
mkdir -p "$CHECKS_DIR"
echo "building test layouts in $CHECKS_DIR"
if ! openroad -no_init -exit "$root/tests/scripts/make_inputs.tcl" > "$CHECKS_DIR/make_inputs.log" 2>&1; then
  echo "FAILED: test layouts not built, see $CHECKS_DIR/make_inputs.log"
  echo "0 passed, 1 failed"
  exit 1
fi
layout=$CHECKS_DIR/tile_placed.def
floorplan=$CHECKS_DIR/tile_floorplan.def
tile_expect="-limits $limits -pin_edge left -scan_chains 2 -scan_max_length 8"

# Fanout
expect fanout_good pass "" $scripts/check_fanout.tcl -def "$layout" -limit 24
expect fanout_bad fail "c0_0/QN drives 25 loads" $scripts/check_fanout.tcl -def "$CHECKS_DIR/tile_bad_fanout.def" -limit 24
expect fanout_missing fail "not found" $scripts/check_fanout.tcl -def "$CHECKS_DIR/missing.def" -limit 24

# SLVT share
expect slvt_good pass "" $scripts/check_slvt.tcl -def "$layout" -limit 25
expect slvt_bad fail "SLVT share" $scripts/check_slvt.tcl -def "$layout" -limit 10

# Floorplan and scan
# The small layouts hold no spare cells, so the good cases name every other check.
expect floorplan_good pass "" $scripts/check_floorplan.tcl -level tile -def "$layout" -floorplan_def "$floorplan" -utilization 58 -only "utilization pins scan layers" $tile_expect
expect utilization_bad fail "needs a larger outline" $scripts/check_floorplan.tcl -level tile -def "$layout" -floorplan_def "$floorplan" -utilization 50 $tile_expect
expect utilization_missing fail "no floorplan layout" $scripts/check_floorplan.tcl -level tile -def "$layout" -utilization 58 $tile_expect
expect pin_side_bad fail "pin drain_out[5] is on edge 'right'" $scripts/check_floorplan.tcl -level tile -def "$CHECKS_DIR/tile_bad_pin_side.def" -only pins $tile_expect
expect layer_bad fail "is on M7, above M6" $scripts/check_floorplan.tcl -level tile -def "$CHECKS_DIR/tile_bad_layer.def" -only layers $tile_expect
expect chain_bad fail "scan flop c1_0 is on no chain" $scripts/check_floorplan.tcl -level tile -def "$CHECKS_DIR/tile_bad_chain.def" -only scan $tile_expect
expect chain_long fail "holds 8 flops, more than 7" $scripts/check_floorplan.tcl -level tile -def "$layout" -only scan -scan_chains 2 -scan_max_length 7
# Top level on a small L outline
if ! openroad -no_init -exit "$root/tests/scripts/make_top.tcl" > "$CHECKS_DIR/make_top.log" 2>&1; then
  echo "FAILED: top test layouts not built, see $CHECKS_DIR/make_top.log"
  failed=$((failed + 1))
fi
top_expect="-limits $root/signoff/xte_top.limits.toml -halo 2 -scan_chains 2 -scan_max_length 3 -aclk_chain 1 -tile_master fakeram_256x64 -channel_max 12"
sides="snap_* notch_vertical kern_* notch_horizontal * bottom"
expect top_good pass "" $scripts/check_floorplan.tcl -level top -def "$CHECKS_DIR/top_placed.def" -pin_sides "$sides" -only "keepouts pins orientation scan layers channels" $top_expect
expect top_keepout_bad fail "in the keep-out of u_ram0" $scripts/check_floorplan.tcl -level top -def "$CHECKS_DIR/top_placed.def" -only keepouts $top_expect -halo 5
expect top_pin_bad fail "pin kern_data is on edge 'top'" $scripts/check_floorplan.tcl -level top -def "$CHECKS_DIR/top_bad.def" -only pins -pin_sides "$sides" $top_expect
expect top_orientation_bad fail "macro u_ram1 (MY) has its pins on the right side" $scripts/check_floorplan.tcl -level top -def "$CHECKS_DIR/top_bad.def" -only orientation $top_expect
expect top_aclk_bad fail "aclk flop f1 is on chain 0" $scripts/check_floorplan.tcl -level top -def "$CHECKS_DIR/top_bad.def" -only scan $top_expect
expect top_channel_bad fail "channel between u_ram0 and u_ram1 is 15.280 um" $scripts/check_floorplan.tcl -level top -def "$CHECKS_DIR/top_bad.def" -only channels $top_expect
expect top_missing fail "not found" $scripts/check_floorplan.tcl -level top -def "$root/build/xte_top/place/missing.def" -limits "$root/signoff/xte_top.limits.toml"

# IR drop shares
write_report() {
  printf '{"name": "%s", "figures": {%s}}\n' "$1" "$2" > "$CHECKS_DIR/$1.json"
}
write_report tile_drop '"ir_drop_pct": 0.5'
write_report top_drop '"ir_drop_pct": 2.4'
write_report top_high_drop '"ir_drop_pct": 2.6'
write_report top_no_drop '"wire_length_um": 1.0'
expect ir_share_good pass "" python3 $scripts/check_ir_share.py "$CHECKS_DIR/tile_drop.json" "$CHECKS_DIR/top_drop.json"
expect ir_share_bad fail "together 3.100% against 3.0%" python3 $scripts/check_ir_share.py "$CHECKS_DIR/tile_drop.json" \
  "$CHECKS_DIR/top_high_drop.json"
expect ir_share_missing fail "cannot read the drop" python3 $scripts/check_ir_share.py "$CHECKS_DIR/tile_drop.json" \
  "$CHECKS_DIR/top_no_drop.json"

# Power by group
tab=$'\t'
printf '%s\n' "instance${tab}cell${tab}internal_w${tab}switching_w${tab}leakage_w${tab}total_w" \
  "f0${tab}SDFHx1_ASAP7_75t_R${tab}0.002${tab}0.0001${tab}0.000001${tab}0.002101" \
  "hold1${tab}HB1xp67_ASAP7_75t_R${tab}0.00001${tab}0.00002${tab}0.0${tab}0.00003" \
  "u_ram0${tab}fakeram_256x64${tab}0.003${tab}0.0${tab}0.0001${tab}0.0031" \
  "spare_00_flop_0${tab}SDFHx1_ASAP7_75t_R${tab}0.0005${tab}0.0${tab}0.000001${tab}0.000501" \
  "FILLER_0_1${tab}FILLER_ASAP7_75t_R${tab}0.0${tab}0.0${tab}0.0${tab}0.0" > "$CHECKS_DIR/power_instances.tsv"
printf '%s\n' "f0${tab}SDFHx1_ASAP7_75t_R${tab}everything else" \
  "hold1${tab}HB1xp67_ASAP7_75t_R${tab}hold buffers${tab}scan inputs (SI)" \
  "spare_00_flop_0${tab}SDFHx1_ASAP7_75t_R${tab}spare cells" > "$CHECKS_DIR/power_cells.tsv"
grep -v '^hold1' "$CHECKS_DIR/power_cells.tsv" > "$CHECKS_DIR/power_cells_dropped.tsv"
sed 's/everything else/stray cells/' "$CHECKS_DIR/power_cells.tsv" > "$CHECKS_DIR/power_cells_unmapped.tsv"
sed 's/0\.00003$/thirty/' "$CHECKS_DIR/power_instances.tsv" > "$CHECKS_DIR/power_instances_bad.tsv"
power_groups() {
  python3 $scripts/power_groups.py --level test --power "$CHECKS_DIR/$1" --cells "$CHECKS_DIR/$2"
}
expect power_groups_good pass "" power_groups power_instances.tsv power_cells.tsv
expect power_groups_dropped fail "1 instance of the power table without a class, such as hold1" \
  power_groups power_instances.tsv power_cells_dropped.tsv
expect power_groups_unmapped fail "class 'stray cells' maps to no group" \
  power_groups power_instances.tsv power_cells_unmapped.tsv
expect power_groups_unparsed fail "power_instances_bad.tsv:3: unparsed line" \
  power_groups power_instances_bad.tsv power_cells.tsv
expect power_groups_missing fail "not found" power_groups missing.tsv power_cells.tsv

# ECO self-test verdict
write_eco() {
  local name=$1 setup_after=$2 hold_after=$3 last=$4
  printf '%s\n' "check                          before      after" \
    "func setup WNS, SS (ps)          -60.6 $(printf '%10s' "$setup_after")" \
    "func hold WNS, FF (ps)           -10.6 $(printf '%10s' "$hold_after")" \
    "router DRC markers                  0          0" > "$CHECKS_DIR/$name.rpt"
  printf '%s\n' "eco: the routed database fails on: setup, hold" "eco: 991 cells changed, 2544 nets to route again" \
    "$last" > "$CHECKS_DIR/$name.log"
}
write_eco eco_case_good -33.3 18.7 "Error: eco.tcl, 297 eco: the database still fails on: setup"
write_eco eco_case_hold_left -33.3 -2.0 "Error: eco.tcl, 297 eco: the database still fails on: setup, hold"
write_eco eco_case_no_gain -58.0 18.7 "Error: eco.tcl, 297 eco: the database still fails on: setup"
eco_check() {
  local name=$1 status=$2
  python3 "$root/tests/eco/check_eco.py" --log "$CHECKS_DIR/$name.log" --report "$CHECKS_DIR/$name.rpt" \
    --status "$status" --left setup
}
expect eco_good pass "" eco_check eco_case_good 1
expect eco_passed fail "the stage passed" eco_check eco_case_good 0
expect eco_hold_left fail "still fails on 'setup, hold'" eco_check eco_case_hold_left 1
expect eco_no_gain fail "setup gained 2.6 ps, less than 10 ps" eco_check eco_case_no_gain 1
expect eco_missing fail "cannot read" eco_check missing 1

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
