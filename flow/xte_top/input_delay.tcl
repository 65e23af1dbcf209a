# Input delay

# The port budgets count from the mean arrival of every clk register, the tiles' included, with a minimum delay
# of 0, and the aclk window adds up to 40 ps more on the AXI inputs. Each input that misses hold therefore gets
# its delay once, behind its port buffer and ahead of its fanout, from at most two delay cells, in place of a
# chain of hold buffers in front of each register. They are kept from repair, which took them out for setup on
# the global routes and then padded every input again. The cells are sized for input_delay_margin, above the flow's
# hold margin, because hold at these inputs fell by up to 7 ps between the tree and the global routes.
set block [ord::get_db_block]
set delay_count 0
set short_count 0
set cell_counts [dict create]
set delay_names {}

# Return the worst hold slack behind a pin
proc hold_slack {pin} {
  return [get_property [get_pins $pin] slack_min]
}

foreach port [get_ports $input_delay_ports] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  if {$port_net eq "NULL"} {
    continue
  }

  # Find the port buffer
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  if {![regexp {^input\d+$} [$buffer getName]]} {
    error "input_delay: [get_full_name $port] has no port buffer"
  }
  set driver_pin [$buffer getName]/Y
  if {[hold_slack $driver_pin] >= $input_delay_margin} {
    continue
  }

  # Grow one cell, then a second, until hold is met
  set location [list [ord::dbu_to_microns [lindex [$buffer getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$buffer getLocation] 1]]]
  for {set stage 0} {$stage < 2} {incr stage} {
    set output [[$block findInst [lindex [split $driver_pin /] 0]] findITerm Y]
    set delay [insert_buffer -buffer_cell [lindex $input_delay_cells 0] -net [get_nets [[$output getNet] getName]] \
      -location $location -buffer_name input_delay -net_name input_delay]
    set delay_name [get_full_name $delay]
    foreach cell $input_delay_cells {
      replace_cell $delay_name $cell
      estimate_parasitics -placement
      set slack [hold_slack $delay_name/Y]
      if {$slack >= $input_delay_margin} {
        break
      }
    }
    lappend delay_names $delay_name
    dict incr cell_counts $cell
    incr delay_count
    set driver_pin $delay_name/Y
    if {$slack >= $input_delay_margin} {
      break
    }
  }
  if {$slack < $input_delay_margin} {
    incr short_count
  }
}
if {[llength $delay_names]} {
  set_dont_touch [get_cells $delay_names]
}
set counts [join [lmap {cell count} $cell_counts {format "%d %s" $count $cell}] ", "]
puts "input_delay: $delay_count delay cells ($counts), $short_count inputs still short of $input_delay_margin ps"
