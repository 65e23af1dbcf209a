# Spare cell self-test layouts

source scripts/check_lib.tcl
set out $::env(SPARES_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
foreach lef [split [string trim [expr {[info exists ::env(SPARES_LEF)] ? $::env(SPARES_LEF) : ""}]]] {
  read_lef $lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

proc cluster_cells {block number} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_${number}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "make_cases: no cells of spare cluster $number"
  }
  return $cells
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Shift cells that the flow fixed in place
proc shift_cells {cells shift} {
  foreach inst $cells {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
  }
}

# Move one cluster to the right and back
if {[info exists ::env(SPARES_MOVE)]} {
  lassign $::env(SPARES_MOVE) number shift
  set shift [ord::microns_to_dbu $shift]
  set cells [cluster_cells $block $number]
  shift_cells $cells $shift
  write_def $out/moved.def
  shift_cells $cells [expr {-$shift}]
  puts "make_cases: moved.def has the [llength $cells] cells of cluster $number\
    [ord::dbu_to_microns $shift] um to the right"
}

# Tie one gate input and one flop's D high instead of low and back
if {[info exists ::env(SPARES_REWIRE)]} {
  set number $::env(SPARES_REWIRE)
  set high [$block findNet spare_${number}_high]
  set low [$block findNet spare_${number}_low]
  set pins [list [[$block findInst spare_${number}_nand2_0] findITerm A] [[$block findInst spare_${number}_flop_0] findITerm D]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $high
  }
  write_def $out/rewired.def
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $low
  }
  puts "make_cases: rewired.def ties spare_${number}_nand2_0/A and spare_${number}_flop_0/D high"
}

# Remove one cluster but its flops
# The flops stay, so that the scan chains through them stay whole.
if {[info exists ::env(SPARES_REMOVE)]} {
  set number $::env(SPARES_REMOVE)
  set removed 0
  foreach inst [cluster_cells $block $number] {
    if {![check::is_scan_flop [$inst getMaster]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  write_def $out/removed.def
  puts "make_cases: removed.def lacks $removed cells of cluster $number"
}

# Remove the clusters that serve a region
if {[info exists ::env(SPARES_REGION)]} {
  check::read_settings $::env(SPARES_SETTINGS)
  set region $::env(SPARES_REGION)
  set patterns [dict get [dict get $check::settings spare_regions] $region]
  set reach [ord::microns_to_dbu [dict get $check::settings spare_region_reach]]
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![check::is_register [$inst getMaster]] || [check::is_spare $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers [cell_centre $inst]
        break
      }
    }
  }
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]{2})_} [$inst getName] -> number]} {
      dict lappend clusters $number $inst
    }
  }
  set served {}
  dict for {number cells} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      lassign [cell_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    foreach register $registers {
      lassign $register x y
      if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} {
        lappend served $number
        break
      }
    }
  }
  if {[llength $served] == 0} {
    error "make_cases: no cluster serves region $region"
  }
  foreach number $served {
    foreach inst [dict get $clusters $number] {
      if {![check::is_scan_flop [$inst getMaster]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  write_def $out/region.def
  puts "make_cases: region.def lacks the clusters that serve $region ([join $served { }]), flops kept"
}
