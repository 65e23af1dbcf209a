# Top clock tree

source flow/load.tcl
source flow/report.tcl
source flow/xte_top/modes.tcl
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}
set block [ord::get_db_block]

# Let repair close the ends that it can reach
# Repair would otherwise stop at a worst end that it cannot improve.
if {[info procs hook_repair_reach] ne ""} {
  hook_repair_reach
}

# Take the SRAMs off the clock
# The tree builder would put them on a macro tree of their own, which it does not balance
# against the registers that drive their inputs, and hold repair would then pay for the gap.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  [$inst findITerm clk] disconnect
  lappend sram_clocks $inst
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock"

# Build the clk and aclk trees
# The tiles' views carry their own tree as insertion delay, which the builder balances
# against the top's registers.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -buf_list $cts_buffers

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival, which the constraints find only once the
# tree exists.
set ::clock_tree_built 1
read_sdc $::env(XTE_SDC)
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}
estimate_parasitics -placement
report_stage cts_tree $out_dir/reports/tree

# Return the clock buffers from a port down to a register, nearest the port first
proc clock_path {block register port} {
  set path {}
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return $path
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return {}
    }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Return the top's registers on one clock
proc clock_registers {block clock} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Copy the clk trunk onto aclk
# The tree builder balances each clock alone, and the tiles' insertion delay makes the clk tree
# far longer than the aclk tree. A chain of small delay buffers sized at one corner drifted by
# 43 ps at SS and 15 ps at FF after routing, because the clk tree's delay is large buffers on long
# wires. So aclk gets a copy of the clk path to the nearest clk register, with the same cells at
# the same places, down to the depth where its own tree begins. Both clocks then see the same
# cells and wires at every corner and in every parasitic estimate.
set setup_corner [lindex [string tolower $corners] 0]
set hold_corner [lindex [string tolower $corners] end]
set aclk_registers [clock_registers $block aclk]
set x_sum 0
set y_sum 0
foreach register $aclk_registers {
  lassign [$register getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set aclk_x [expr {$x_sum / [llength $aclk_registers]}]
set aclk_y [expr {$y_sum / [llength $aclk_registers]}]
set nearest ""
foreach register [clock_registers $block clk] {
  lassign [$register getLocation] x y
  set distance [expr {abs($x - $aclk_x) + abs($y - $aclk_y)}]
  if {[clock_path $block $register clk] ne {} && ($nearest eq "" || $distance < $nearest_distance)} {
    set nearest $register
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "cts: no clk register with a buffered path from the clk port"
}
set clk_path [clock_path $block $nearest clk]
set aclk_depth [llength [clock_path $block [lindex $aclk_registers 0] aclk]]
set copies [lrange $clk_path 0 end-$aclk_depth]
puts [format "cts: clk path to %s has %d buffers, the aclk tree %d, copying %d onto aclk" \
  [$nearest getName] [llength $clk_path] $aclk_depth [llength $copies]]
set trunk_buffers {}
foreach original [lreverse $copies] {
  lassign [$original getLocation] x y
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]]
  lappend trunk_buffers [insert_buffer -buffer_cell [[$original getMaster] getName] -net aclk -location $location \
    -buffer_name aclk_trunk -net_name aclk_trunk]
}
estimate_parasitics -placement

# Even out the rest with delay buffers
# The copies drive one load where the clk buffers drive two or three, so aclk can still be early.
# Each buffer is kept only while it brings the worse of the two corners' gaps closer to zero.
proc clock_gap {corner} {
  return [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}]
}

# Take a buffer out and join its loads to its input net
proc take_out_buffer {block name} {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set aclk_pin [$block findBTerm aclk]
set pin_box [[lindex [$aclk_pin getBPins] 0] getBBox]
set delay_location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [expr {[ord::dbu_to_microns [$pin_box yMax]] + 2.0}]]
set gaps [list [clock_gap $setup_corner] [clock_gap $hold_corner]]
puts [format "cts: aclk registers %.1f ps ahead of clk at %s and %.1f ps at %s" \
  {*}[linsert $gaps 1 $setup_corner] $hold_corner]
set delay_buffers {}
while {[llength $delay_buffers] < $aclk_delay_max} {
  set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  if {[tcl::mathfunc::min {*}$gaps] <= 0} {
    break
  }
  set buffer [insert_buffer -buffer_cell $aclk_delay_cell -net aclk -location $delay_location \
    -buffer_name aclk_delay -net_name aclk_delay]
  estimate_parasitics -placement
  set new_gaps [list [clock_gap $setup_corner] [clock_gap $hold_corner]]
  if {[tcl::mathfunc::max {*}[lmap gap $new_gaps {expr {abs($gap)}}]] >= $worst} {
    take_out_buffer $block [get_full_name $buffer]
    estimate_parasitics -placement
    break
  }
  lappend delay_buffers $buffer
  set gaps $new_gaps
}
foreach buffer [concat $trunk_buffers $delay_buffers] {
  set_dont_touch $buffer
}
puts [format "cts: %d trunk copies and %d delay buffers on aclk, gap now %.1f ps at %s and %.1f ps at %s" \
  [llength $trunk_buffers] [llength $delay_buffers] [lindex $gaps 0] $setup_corner [lindex $gaps 1] $hold_corner]

# Return the midpoint of early and late arrival of a rising clk edge at a pin
# An empty result means that the pin sees the edge inverted.
proc rise_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Collect the nets of the ungated clk tree with their drivers
# The walk starts at each register's clock pin and climbs through clock buffers and inverters
# to the clk port. A register behind a clock gate never reaches the port this way.
proc clk_tree_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set path {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {"clk" in [lmap bterm [$net getBTerms] {$bterm getName}] || [dict exists $nets [$net getName]]} {
        foreach entry $path {
          dict set nets {*}$entry
        }
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend path [list [$net getName] $driver]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

# Hang each SRAM on the clk tree
# Each SRAM gets a clock buffer of its own in front of its pins, because its 25 fF clock pin
# would slow any tree net that it joined. The buffer takes the nearby tree net whose arrival
# brings the SRAM closest to sram_clock_lead ahead of the registers' mean, so that part of the
# SRAM's 50 ps hold is met by the clock rather than by buffers on every input.
set sram_target [expr {[mean_clock_arrival clk $setup_corner] - $sram_clock_lead}]
set candidates {}
dict for {name driver} [clk_tree_nets $block] {
  set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $setup_corner]
  if {$arrival ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend candidates [list [$block findNet $name] $arrival $x $y]
  }
}
puts [format "cts: %d clk tree nets, SRAM clock target %.1f ps at %s" [llength $candidates] $sram_target $setup_corner]

# Return the tree net near a point whose arrival is closest to a time
proc nearest_arrival {candidates x y reach time} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > $reach} {
      continue
    }
    set miss [expr {abs($arrival - $time)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best ne ""} {
    return $best
  }

  # Widen the reach where the tree left no net near the SRAM, up to the die's size
  if {$reach > [ord::microns_to_dbu 800]} {
    error "cts: no clk tree net near ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
  }
  puts [format "cts: no clk tree net within %.0f um of (%.1f %.1f), widening" [ord::dbu_to_microns $reach] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  return [nearest_arrival $candidates $x $y [expr {2 * $reach}] $time]
}

set reach [ord::microns_to_dbu $sram_clock_reach]
set sram_buffers {}
foreach inst $sram_clocks {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1.5 : -1.5}]
  set location [list [expr {[ord::dbu_to_microns $x] + $outward}] [ord::dbu_to_microns $y]]
  $iterm connect [nearest_arrival $candidates $x $y $reach $sram_target]
  set buffer [insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins [$inst getName]/clk] \
    -location $location -buffer_name sram_clock -net_name sram_clock]
  lappend sram_buffers [list $inst [$block findInst [get_full_name $buffer]]]
}

# Move each buffer's input by the arrival it missed
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry inst buffer
  set input [$buffer findITerm A]
  set net [$input getNet]
  set miss [expr {[rise_arrival [get_pins [$inst getName]/clk] $setup_corner] - $sram_target}]
  set net_arrival [lindex [lsearch -exact -inline -index 0 $candidates $net] 1]
  lassign [$input getAvgXY] found x y
  set better [nearest_arrival $candidates $x $y $reach [expr {$net_arrival - $miss}]]
  if {$better ne $net} {
    $input disconnect
    $input connect $better
  }
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry inst buffer
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "cts: %s clocked from %s at %.1f ps" [$inst getName] [[[$buffer findITerm A] getNet] getName] \
    [rise_arrival [get_pins [$inst getName]/clk] $setup_corner]]
}
report_stage cts_balanced $out_dir/reports/balanced

# Order the scan chains along the tree
source flow/scan_order.tcl

# Repair the clock nets and design rules, then setup
repair_clock_nets
repair_design {*}$repair_design_options
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Delay the snapshot inputs, then repair hold
source flow/xte_top/input_delay.tcl
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and timing
report_stage cts $out_dir/reports
report_clock_latency -include_internal_latency > $out_dir/reports/latency.rpt
report_clock_skew -include_internal_latency > $out_dir/reports/skew_internal.rpt
report_clock_skew -hold -include_internal_latency >> $out_dir/reports/skew_internal.rpt

# Save checkpoint
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# Report the sign-off modes
report_modes cts $out_dir/reports
