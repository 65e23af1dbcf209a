# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Check the cluster's cells
foreach entry $spare_cluster {
  lassign $entry role master_name count
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare_cells: no master $master_name for $role"
  }
}
foreach master_name [list $spare_tie_high $spare_tie_low] {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare_cells: no tie master $master_name"
  }
}

# Collect the level's own cells
# Taps, fill and macros are left out, so that the clusters follow the logic.
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic_cells [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Choose the cluster points
# The tile takes a regular grid over its core. The top bins its own cells and puts a
# cluster at the centre of gravity of each bin that holds enough of them, which follows
# the logic along the tiles and leaves the macros' area empty.
set points {}
if {$spare_layout eq "grid"} {
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {max(1, round($width / ($spare_pitch * 1000.0)))}]
  set rows [expr {max(1, round($height / ($spare_pitch * 1000.0)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}] \
        [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]]
    }
  }
} elseif {$spare_layout eq "bins"} {
  set bin_dbu [expr {int($spare_bin * 1000)}]
  set bins {}
  foreach cell $logic_cells {
    lassign $cell inst x y
    dict lappend bins [list [expr {$x / $bin_dbu}] [expr {$y / $bin_dbu}]] [list $x $y]
  }
  foreach key [lsort [dict keys $bins]] {
    set members [dict get $bins $key]
    if {[llength $members] < $spare_bin_cells} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    lappend points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
} else {
  error "spare_cells: unknown layout $spare_layout"
}
puts "spare_cells: [llength $points] clusters ($spare_layout) over [llength $logic_cells] cells"

# Find the clock of the registers around a point
# A spare flop hangs on the clock port of most of its 16 nearest registers, found
# through the clock buffers and gates ahead of each register's clock pin.
proc register_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

set registers {}
foreach cell $logic_cells {
  set inst [lindex $cell 0]
  if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
    set port [register_clock $inst]
    if {$port ne ""} {
      lappend registers [list [$inst getName] [lindex $cell 1] [lindex $cell 2] $port]
    }
  }
}

proc local_clock {registers x y} {
  set distances {}
  foreach register $registers {
    lassign $register name register_x register_y port
    lappend distances [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $port]
  }
  set votes {}
  foreach entry [lrange [lsort -integer -index 0 $distances] 0 15] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  set best_count 0
  dict for {port count} $votes {
    if {$count > $best_count} {
      set best $port
      set best_count $count
    }
  }
  return $best
}

# Find the scan enable net
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "spare_cells: no net on port $scan_enable_port"
}
set enable_net [$enable_term getNet]

# Create the clusters
# Every input of a spare gate is tied, NOR2 and inverter inputs high and the rest low, so
# that each output rests at a known level. Flops take D low and SE on the scan enable, and
# the stitch after this step gives them SI. Gates and ties are kept from repair.
set spare_insts {}
set spare_gates {}
set clock_counts {}
set cluster 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $cluster]
  set cluster_insts {}
  set tie_high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tie_high]
  set tie_low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tie_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$tie_high findITerm H] connect $high_net
  [$tie_low findITerm L] connect $low_net
  lappend cluster_insts $tie_high $tie_low
  lappend spare_gates $tie_high $tie_low
  set clock_port [local_clock $registers $x $y]
  if {$clock_port eq ""} {
    error "spare_cells: no register clock near cluster $cluster"
  }
  set clock_net [[$block findBTerm $clock_port] getNet]
  foreach entry $spare_cluster {
    lassign $entry role master_name count
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${role}_$index]
      lappend cluster_insts $inst
      if {$role eq "flop"} {
        dict incr clock_counts $clock_port
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm D] connect $low_net
        continue
      }
      lappend spare_gates $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$role in {nor2 inv} ? $high_net : $low_net}]
        }
      }
    }
  }
  foreach inst $cluster_insts {
    $inst setLocation [expr {$x - $x % $site_dbu}] [expr {$y - $y % $row_dbu}]
    $inst setPlacementStatus PLACED
  }
  lappend spare_insts {*}$cluster_insts
  incr cluster
}
global_connect

# Legalize and lock the clusters
# The timing-driven placement after the stitch then works round them, and the later
# legalizations leave them where they are.
detailed_placement
foreach inst $spare_insts {
  $inst setPlacementStatus LOCKED
}
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
set clock_text [join [lmap {port count} $clock_counts {string cat "$count on $port"}] ", "]
puts "spare_cells: [llength $points] clusters of [expr {[llength $spare_insts] / [llength $points]}] cells, [llength $spare_insts] cells, spare flops $clock_text"
