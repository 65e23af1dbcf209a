# Top scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set vt_tag [dict get {RVT R LVT L SLVT SL} [lindex $synth_vt 0]]

# Find the clock port behind a flop's clock pin
# The path runs through clock buffers and clock gates, entered at A or CLK.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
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
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort placed scan flops by clock
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set member [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set port [clock_port $inst]
  if {$port eq $scan_aclk_port} {
    lappend axi_flops $member
  } elseif {$port ne ""} {
    lappend core_flops $member
  } else {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
}
set core_chains [llength $scan_clk_chains]
if {[llength $core_flops] < 2 * $core_chains || [llength $axi_flops] < 2} {
  error "scan_stitch: [llength $core_flops] clk and [llength $axi_flops] aclk scan flops are too few"
}

# Order flops in a snake of vertical bins
proc snake_order {members bin_width} {
  set keyed {}
  foreach member $members {
    set bin [expr {int(floor([lindex $member 1] / $bin_width))}]
    set y [lindex $member 2]
    if {$bin % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $bin $y $member]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Return the net on an instance pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the net on a port, making one if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Split the clk flops into horizontal stripes, one chain each
set chain_orders {}
set core_flops [lsort -real -index 2 $core_flops]
set count [llength $core_flops]
set index 0
foreach chain $scan_clk_chains {
  set first [expr {$index * $count / $core_chains}]
  set last [expr {($index + 1) * $count / $core_chains - 1}]
  dict set chain_orders $chain [snake_order [lrange $core_flops $first $last] $scan_bin_width]
  incr index
}
dict set chain_orders $scan_aclk_chain [snake_order $axi_flops $scan_bin_width]

dict for {chain order} $chain_orders {
  # Connect scan input to the first flop
  set previous_net [port_net "$scan_in_port\[$chain\]"]

  # Link each flop output to the next scan input
  foreach member $order {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [pin_net $inst QN]
  }

  # Free scan output from its tie
  set out_net [port_net "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set still_used 1
        }
      }
      if {!$still_used} {
        odb::dbInst_destroy $tie
      }
    }
  }

  # Drive scan output, inverted on odd chains
  # Every SDFH stage inverts, so an odd chain gets an inverter at its end and scan_out shows
  # scan_in delayed by the chain length.
  set length [llength $order]
  set cell [expr {$length % 2 ? "INVx2_ASAP7_75t_$vt_tag" : "BUFx2_ASAP7_75t_$vt_tag"}]
  set end_cell [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
  [$end_cell findITerm A] connect $previous_net
  [$end_cell findITerm Y] connect $out_net
  lassign [[lindex [lindex $order end] 0] getLocation] x y
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has $length flops ending in $cell"
}
global_connect
puts [format "scan_stitch: %d clk flops in chains %s, %d aclk flops in chain %d" \
  [llength $core_flops] [join $scan_clk_chains {, }] [llength $axi_flops] $scan_aclk_chain]
