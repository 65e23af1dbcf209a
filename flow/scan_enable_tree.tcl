# Scan enable tree

# The enable reaches every scan flop. It is built here once, on the placed cells, as groups of nearby loads, and
# kept from repair, which otherwise buffers it again at every stage for a timing that shift mode does not need.
set block [ord::get_db_block]
set db [ord::get_db]

# Return the cell's center in microns
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split loads along their longer side until each group fits, in count and, where a span is set, in extent
proc load_groups {loads size {span ""}} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span ne "" && [llength $loads] > 1 && $width + $height > $span}]
  if {[llength $loads] <= $size && !$wide} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]

  # Cut at a multiple of the group size, so that only one group is short; a group that is only too wide is cut
  # in the middle
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set half [expr {$groups > 1 ? (($groups + 1) / 2) * $size : [llength $loads] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [load_groups [lrange $sorted $half end] $size $span]]
}

# Find the net below the port buffer
set root_net [[$block findBTerm $scan_enable_port] getNet]
set port_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set port_buffer [expr {[llength $port_loads] == 1 ? [[lindex $port_loads 0] getInst] : ""}]
if {$port_buffer ne "" && [regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
}

# Collect the loads
# A hardened block's pin stays on the trunk: it lies on the block's edge, away from the flops, and a group that
# took it in spanned the distance between them and missed the pin's transition limit.
set loads {}
set block_pins 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr block_pins
    continue
  }
  lappend loads [list $iterm {*}[cell_center [$iterm getInst]]]
}
set span [expr {[info exists scan_enable_span] ? $scan_enable_span : ""}]
set load_count [llength $loads]

# Build the levels from the loads up
set level 0
set tree_nets {}
set tree_cells {}
set levels [expr {[info exists scan_enable_levels] ? $scan_enable_levels : 16}]
while {[llength $loads] > $scan_enable_group && $level < $levels} {
  set cell [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
  set master [$db findMaster $cell]
  set next {}
  set index 0
  foreach group [load_groups $loads $scan_enable_group [expr {$level == 0 ? $span : ""}]] {
    set name scan_enable_tree_${level}_$index
    set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
    }
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    lappend tree_nets [$net getName]
    lappend tree_cells $name
    incr index
  }
  puts "scan_enable_tree: level $level has $index $cell for [llength $loads] loads"
  set loads $next
  incr level
}
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $root_net
}
global_connect

# Keep repair off the tree
# Where the levels stop short of the port, repair buffers the rest of the trunk.
if {[llength $loads] <= $scan_enable_group} {
  lappend tree_nets [$root_net getName]
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
puts "scan_enable_tree: [llength $tree_cells] buffers in $level levels for $load_count loads of $scan_enable_port, $block_pins block pins left on the trunk"
