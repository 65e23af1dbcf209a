# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set vt_tag [dict get {RVT R LVT L SLVT SL} [lindex $synth_vt 0]]

# Collect placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $scan_chains} {
  error "scan_stitch: only $flop_count scan flops for $scan_chains chains"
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

# Order one stripe of flops out along its lower half and back along its upper half
proc stripe_order {members bin_width} {
  set members [lsort -real -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
    set keyed {}
    foreach member $part {
      set bin [expr {int(floor([lindex $member 1] / $bin_width))}]
      set y [lindex $member 2]
      if {$bin % 2} {
        set y [expr {-$y}]
      }
      lappend keyed [list [expr {$direction * $bin}] $y $member]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Split flops into horizontal stripes, one chain each
set flops [lsort -real -index 2 $flops]
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set order [stripe_order [lrange $flops $first $last] $scan_bin_width]
  set length [llength $order]
  set longest [expr {max($longest, $length)}]

  # Connect scan input to the first flop
  set bit [expr {$scan_first_bit + $chain}]
  set in_term [$block findBTerm "$scan_in_port\[$bit\]"]
  set out_term [$block findBTerm "$scan_out_port\[$bit\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: no port pair $scan_in_port\[$bit\] and $scan_out_port\[$bit\]"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan_in_port\[$bit\]"]
    $in_term connect $in_net
  }
  set previous_net $in_net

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

  # Drive scan output, inverted on odd chains
  # Every SDFH stage inverts, so an odd chain gets an inverter at its end and
  # scan_out shows scan_in delayed by the chain length.
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$scan_out_port\[$bit\]"]
    $out_term connect $out_net
  }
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
  set cell [expr {$length % 2 ? "INVx2_ASAP7_75t_$vt_tag" : "BUFx2_ASAP7_75t_$vt_tag"}]
  set end_cell [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
  [$end_cell findITerm A] connect $previous_net
  [$end_cell findITerm Y] connect $out_net
  lassign [[lindex [lindex $order end] 0] getLocation] x y
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED
  puts "scan_stitch: chain $bit has $length flops ending in $cell"
}
global_connect

# Trace each chain from its scan input
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_bit + $chain}]
  set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
  set end_cell [$block findInst "scan_out_driver_$chain"]
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan_stitch: chain $bit forks at net [$net getName]"
    }
    incr length
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  if {[[$end_cell findITerm A] getNet] ne $net} {
    error "scan_stitch: chain $bit does not reach its scan output"
  }
  incr traced $length
}
if {$traced != $flop_count} {
  error "scan_stitch: traced $traced of $flop_count scan flops"
}
set shift_ns [expr {$longest * 5.0}]
puts [format "scan_stitch: %d flops in %d chains, longest %d, shift %.2f us at 200 MHz" \
  $flop_count $scan_chains $longest [expr {$shift_ns / 1000.0}]]
