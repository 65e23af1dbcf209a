#!/usr/bin/env tclsh
# SLVT share check

source [file join [file dirname [file normalize [info script]]] check_lib.tcl]
check::relaunch [file normalize [info script]]

check::parse_args check_slvt {
  def "" verilog "" top "" lef {} settings "" limit ""
}
check::read_settings [check::option settings]
set limit [check::expect limit MAX_SLVT_PERCENT]
set block [check::read_design]
puts "counting threshold flavours in [$block getName]"

# Count standard cells by flavour
#
# Taps, fillers and decaps are left out because they carry no logic and
# their number follows the die, not the design. Macros and partitions
# (the tiles at the top) are counted at their own level.
set counts [dict create R 0 L 0 SL 0 other 0]
set excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![check::is_standard_cell $master]} {
    continue
  }
  if {[check::is_physical_only $master]} {
    incr excluded
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  check::abort "no standard cells found in [$block getName]"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, other %d (taps, fill and decap left out: %d)" \
  $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other] $excluded]

if {$share > $limit} {
  check::fail [format "SLVT share %.2f%% is above %s%%" $share $limit]
}
check::finish [format "SLVT %.2f%% of %d cells, limit %s%%" $share $total $limit]
