# Scan chain order along the clock tree

# A chain link runs flop to flop with no logic, so at the fast corner it meets hold only where the next flop is
# clocked no later than the one before it. Once the tree is built, each chain keeps its flops but visits them
# leaf net by leaf net, latest clock arrival first.
set block [ord::get_db_block]

# Return the scan flops whose SI a net reaches, through buffers and pairs of inverters
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
        lappend ::passed_buffers $inst
      }
    }
  }
  return $loads
}

set passed_buffers {}
set links_before 0
set links_after 0
set kept_tails 0
foreach chain $scan_order_chains {
  set bit [expr {[info exists scan_first_bit] ? $scan_first_bit + $chain : $chain}]

  # Trace the chain from its scan input
  set head_net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
  set members {}
  set net $head_net
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    lappend members [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set head_net [[[lindex $members 0] findITerm SI] getNet]

  # Find the load through which the last flop drives the scan output
  # The path back from the port may pass a buffer or inverter that also drives the last flop's function, as
  # when repair hangs the output's inverter behind the flop's own. Only cells whose outputs drive nothing but
  # the path are the chain's own; where the path passes a shared one, the last flop stays last and its path
  # to the port stays as it is.
  set tail_load [$block findBTerm "$scan_out_port\[$bit\]"]
  set tail_cell ""
  set tail_shared 0
  set path_load $tail_load
  set net [$tail_load getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {$sinks != 1} {
      set tail_shared 1
    }
    set path_load [$driver findITerm A]
    if {!$tail_shared} {
      set tail_load $path_load
      set tail_cell $driver
    }
    set net [$path_load getNet]
  }
  if {$driver ne [lindex $members end]} {
    error "scan_order: chain $bit does not trace from $scan_in_port\[$bit\] to $scan_out_port\[$bit\]"
  }

  # Group the flops by leaf net
  set leaves [dict create]
  set arrivals [dict create]
  set previous ""
  foreach inst $members {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    dict set arrivals $inst $arrival
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    if {$previous ne "" && $arrival > [dict get $arrivals $previous]} {
      incr links_before
    }
    set previous $inst
  }
  set ranked {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $arrivals $inst]}]
    }
    lappend ranked [list $leaf [expr {$sum / [llength $insts]}]]
  }

  # Visit the leaves latest first, and the flops of each latest first
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set flops [lmap inst [dict get $leaves [lindex $entry 0]] {list $inst [dict get $arrivals $inst]}]
    foreach flop [lsort -real -decreasing -index 1 $flops] {
      lappend order [lindex $flop 0]
    }
  }

  # Keep the last flop last where its path to the port is shared
  if {$tail_shared} {
    set last [lindex $members end]
    set order [concat [lsearch -all -inline -exact -not $order $last] [list $last]]
    incr kept_tails
  }

  # Connect the flops in the new order
  set previous_net $head_net
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous ne "" && [dict get $arrivals $inst] > [dict get $arrivals $previous]} {
      incr links_after
    }
    set previous $inst
  }
  if {!$tail_shared} {
    $tail_load disconnect
    $tail_load connect $previous_net
  }
  if {!$tail_shared && $tail_cell ne ""} {
    set box [[lindex $order end] getBBox]
    $tail_cell setLocation [$box xMin] [$box yMin]
  }
  puts "scan_order: chain $bit has [llength $order] flops on [dict size $leaves] leaf nets"
}

# Remove buffers and inverters that drive nothing once the links have moved
set passed_names [lsort -unique [lmap inst $passed_buffers {$inst getName}]]
set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach name $passed_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set idle 1
    }
  }
}
puts "scan_order: links into a later clock, $links_before before and $links_after after, $removed idle buffers and inverters removed, $kept_tails chains kept their last flop"
