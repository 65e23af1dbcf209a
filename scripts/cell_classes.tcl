#!/usr/bin/env tclsh
# Placed cells by class

source [file join [file dirname [file normalize [info script]]] check_lib.tcl]
check::relaunch [file normalize [info script]]

check::parse_args cell_classes {
  def "" verilog "" top "" lef {} settings "" level "" stages "" report "" eco "" cells ""
}
set level [check::option level]
set stages_dir [check::option stages]
set report_path [check::option report]
if {$level eq "" || $stages_dir eq "" || $report_path eq ""} {
  check::abort "give -level, -stages and -report"
}
if {[check::option def] eq ""} {
  dict set check::options def $stages_dir/final/final.def
}
if {[check::option settings] eq ""} {
  dict set check::options settings flow/$level/settings.tcl
}
check::read_settings [check::option settings]
if {![dict exists $check::settings scan_enable_port]} {
  check::abort "no scan_enable_port in [check::option settings]"
}
set scan_enable_port [dict get $check::settings scan_enable_port]

# Registers that the RTL copies for fanout, by level
# The tile's copies carry _copy in their names. At the top, the kernel and the drain copy their
# read and select registers by slice, the capture copies its active flag, and the hub, the drain
# and the reset keep one register per tile for values that all tiles share.
set fanout_copies {
  xte_tile {
    {{_copy\[\d+\]\$} "*_copy registers of the tile"}
  }
  xte_top {
    {{^u_kernel\.(mu_copy|tag_from_a)\[} "kernel mu_copy and tag_from_a by slice"}
    {{^u_drain\.select\[} "drain select by slice"}
    {{^u_capture\.port_owner\$} "capture port_owner, a copy of active"}
    {{^(tile_rst_n|u_hub\.feed_(valid|first|hold|live)|u_drain\.(drain_index|cfg_scale))\[} "one register per tile"}
  }
}
# Stages that run timing repair, by level
# The tile's placement runs no timing repair. Its rebuffer cells come from the slew, capacitance
# and fanout repair inside timing-driven placement, so they count as design-rule buffers.
set timing_stages {
  xte_tile {cts route eco}
  xte_top {place cts route eco}
}
if {![dict exists $fanout_copies $level] || ![dict exists $timing_stages $level]} {
  check::abort "no rules for level $level"
}
set timing_stages [dict get $timing_stages $level]

# Drop the escapes that DEF and odb put in names
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc share {part whole} {
  return [format "%.1f%%" [expr {$whole ? 100.0 * $part / $whole : 0.0}]]
}

# Read the cells of a DEF as name and master
proc def_cells {path} {
  if {![file readable $path]} {
    check::abort "layout $path not found"
  }
  set channel [open $path]
  set cells [dict create]
  set declared ""
  while {[gets $channel line] >= 0} {
    if {$declared eq ""} {
      regexp {^COMPONENTS (\d+) ;} $line -> declared
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      dict set cells [plain_name $name] $master
    } elseif {![regexp {^\s*\+} $line]} {
      close $channel
      check::abort "$path: unparsed line in COMPONENTS: $line"
    }
  }
  close $channel
  if {$declared eq "" || [dict size $cells] != $declared} {
    check::abort "$path: read [dict size $cells] cells of [expr {$declared eq "" ? "no" : $declared}] declared"
  }
  return $cells
}

# Read the synthesized netlist's instances
set synth_path $stages_dir/synth/synth.v
if {![file readable $synth_path]} {
  check::abort "synthesized netlist $synth_path not found"
}
set synthesized [dict create]
set channel [open $synth_path]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z_]\w*)\s+\\?(\S+)\s+\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $channel
puts "read [grouped [dict size $synthesized]] instances from $synth_path"

# Read the registers of a functional ECO's synthesis
# An ECO copies the cones of its changed registers from its own synthesis, so its new registers keep
# their names there, and its copied gates are named eco_*.
set eco_registers [dict create]
if {[check::option eco] ne ""} {
  if {![file readable [check::option eco]]} {
    check::abort "ECO netlist [check::option eco] not found"
  }
  set channel [open [check::option eco]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(DFF\w*)\s+\\?(\S+)\s+\($} $line -> master name] && ![dict exists $synthesized $name]} {
      dict set eco_registers $name $master
    }
  }
  close $channel
  puts "read [dict size $eco_registers] new registers from [check::option eco]"
}

# Check the netlist against the floorplan, which adds only taps
set floorplan [dict filter [def_cells $stages_dir/floorplan/floorplan.def] script {name master} {
  expr {![regexp {^TAPCELL} $master]}
}]
set disagree 0
dict for {name master} $floorplan {
  if {![dict exists $synthesized $name] || [dict get $synthesized $name] ne $master} {
    incr disagree
  }
}
if {$disagree || [dict size $floorplan] != [dict size $synthesized]} {
  check::abort "the synthesized netlist and the floorplan disagree on $disagree cells\
    ([dict size $synthesized] against [dict size $floorplan])"
}

# Read the stage layouts in flow order
set stage_cells [dict create]
foreach stage {floorplan pdn scan place cts route eco} {
  set path $stages_dir/$stage/$stage.def
  if {[file exists $path]} {
    dict set stage_cells $stage [def_cells $path]
    puts "read [grouped [dict size [dict get $stage_cells $stage]]] cells of stage $stage"
  } elseif {$stage in {place cts route eco}} {
    check::abort "stage layout $path not found"
  }
}
set stage_names [concat [dict keys $stage_cells] final]

# Return the first stage that holds a cell
proc first_stage {name} {
  dict for {stage cells} $::stage_cells {
    if {[dict exists $cells $name]} {
      return $stage
    }
  }
  return final
}

set block [check::read_design]

# Collect the placed cells
# Spare cells are a class of their own, counted apart from the level's own logic.
set placed {}
set spares {}
set spare_clusters [dict create]
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr macros
  } elseif {[check::is_physical_only $master]} {
    incr physical
  } elseif {[check::is_spare $inst] && ![dict exists $synthesized [plain_name [$inst getName]]]} {
    lappend spares $inst
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      dict incr spare_clusters $cluster
    }
  } else {
    lappend placed $inst
  }
}
puts "[grouped [llength $placed]] placed cells, [grouped [llength $spares]] spare cells in\
  [dict size $spare_clusters] clusters, $macros macros, [grouped $physical] taps and fill left out"

proc is_added {inst} {
  return [expr {![dict exists $::synthesized [plain_name [$inst getName]]]}]
}

proc is_buffer_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Walk the scan enable tree
# Only added buffers and inverters count, and the walk goes on through hold and port buffers too.
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  check::abort "no net on port $scan_enable_port"
}
set enable_tree [dict create]
set pending [list [$enable_term getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_added $inst] || ![is_buffer_cell $inst] ||
        [dict exists $enable_tree [$inst getName]]} {
      continue
    }
    dict set enable_tree [$inst getName] 1
    lappend pending {*}[output_nets $inst]
  }
}
puts "$scan_enable_port reaches [dict size $enable_tree] added buffers and inverters"

# Return the base cell without its threshold voltage
proc base_cell {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "" base
  return $base
}

# Return the scan twin of a plain flop, as the scan swap makes it
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return $master
}

# Classify one placed cell as {class rule}
# Rules are tried in order and the first that fits wins.
proc classify {inst stage} {
  set name [plain_name [$inst getName]]
  set master [[$inst getMaster] getName]

  # Synthesized cells
  if {[dict exists $::synthesized $name]} {
    set original [dict get $::synthesized $name]
    if {[regexp {^ICG} $master]} {
      return {"clock tree" "clock gates of the RTL"}
    }
    if {[regexp {^TIE} $master]} {
      return {"tie cells" "tie cells of synthesis"}
    }
    foreach rule [dict get $::fanout_copies $::level] {
      lassign $rule pattern label
      if {[regexp $pattern $name]} {
        return [list "RTL fanout copies" $label]
      }
    }
    if {$master eq $original || $master eq [scan_twin $original]} {
      return {"everything else" "synthesized cells as synthesized"}
    }
    if {[base_cell $master] eq [base_cell [scan_twin $original]]} {
      return {"resized cells" "threshold voltage changed"}
    }
    return {"resized cells" "drive or function changed"}
  }

  # Cells of a functional ECO
  if {[dict exists $::eco_registers $name]} {
    return {"ECO cells" "registers of the ECO's synthesis"}
  }
  if {[dict size $::eco_registers] && [regexp {^eco_\d+$} $name]} {
    return {"ECO cells" "eco_* gates copied from the ECO's synthesis"}
  }

  # Cells that the layout added
  if {[regexp {^(clkbuf_|aclk_trunk|aclk_delay|sram_clock)} $name -> prefix]} {
    return [list "clock tree" "${prefix}* buffers"]
  }
  if {[regexp {^hold\d+$} $name]} {
    return {"hold buffers" "hold*"}
  }
  if {[regexp {^input_delay\d*$} $name]} {
    return {"hold buffers" "input_delay* on snapshot inputs"}
  }
  if {[regexp {^(input|output)\d+$} $name -> prefix]} {
    return [list "port buffers" "${prefix}* on ports"]
  }
  if {[regexp {^output_buffer_\d+$} $name]} {
    return {"port buffers" "output_buffer_* at outputs that gates drive"}
  }
  if {[regexp {^(scan_mode_buffer|scan_out_driver_)} $name -> prefix]} {
    return [list "port buffers" "${prefix}* of the scan scripts"]
  }
  if {[dict exists $::enable_tree [$inst getName]]} {
    return [list "scan_en tree" "buffers and inverters from $::scan_enable_port"]
  }
  if {[regexp {^TIE} $master]} {
    return {"tie cells" "tie copies by repair"}
  }
  if {[regexp {^(load_slew|wire|max_length)\d+$} $name -> prefix]} {
    return [list "design-rule buffers" "${prefix}*"]
  }
  if {[regexp {^rebuffer\d+$} $name] && $stage ni $::timing_stages} {
    return [list "design-rule buffers" "rebuffer* of stage $stage"]
  }
  if {[regexp {^(rebuffer|split)\d+$} $name -> prefix]} {
    return [list "timing-repair buffers" "${prefix}*"]
  }
  if {[regexp {^remap\d+$} $name]} {
    return {"gates rebuilt by repair" "remap*"}
  }
  return {}
}

# Classify every placed cell
set class_order {
  "clock tree" "hold buffers" "port buffers" "scan_en tree" "tie cells" "design-rule buffers"
  "timing-repair buffers" "gates rebuilt by repair" "RTL fanout copies" "resized cells" "everything else"
}
if {[dict size $eco_registers]} {
  set class_order [linsert $class_order end-1 "ECO cells"]
}
set counts [dict create]
foreach class $class_order {
  dict set counts $class 0
}
set rules [dict create]
set unclassified {}
set cell_class [dict create]
foreach inst $placed {
  set stage [expr {[is_added $inst] ? [first_stage [plain_name [$inst getName]]] : "synthesis"}]
  set result [classify $inst $stage]
  if {$result eq {}} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName], first in stage $stage)"
    continue
  }
  lassign $result class rule
  dict incr counts $class
  dict incr rules [list $class $rule $stage]
  dict set cell_class [$inst getName] $class
}

# Stop on cells that no rule takes
if {[llength $unclassified]} {
  foreach cell [lrange $unclassified 0 19] {
    puts "unclassified: $cell"
  }
  check::fail "[llength $unclassified] placed cells fit no rule, such as [lindex $unclassified 0]"
  check::finish "no report written"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total != [llength $placed]} {
  check::abort "the classes hold $total cells, not the [llength $placed] placed"
}
puts "every placed cell is in exactly one class"

# Check that every added cell on a clock net is in the tree
foreach inst $placed {
  if {![is_added $inst] || [dict get $cell_class [$inst getName]] eq "clock tree"} {
    continue
  }
  foreach net [output_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} {
      check::fail "[$inst getName] drives clock net [$net getName] but is counted as\
        [dict get $cell_class [$inst getName]]"
    }
  }
}

# Return the kind of endpoint behind a pin
proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return [expr {[$master getName] eq "xte_tile" ? "tile pin" : "SRAM pin"}]
  }
  if {[check::is_register $master]} {
    switch -- $pin {
      SI {return "scan input SI"}
      D {return "flop D"}
      SE {return "scan enable SE"}
      default {return "flop $pin"}
    }
  }
  if {[regexp {^ICG} [$master getName]]} {
    return "clock gate $pin"
  }
  return "logic input"
}

# Tell whether a cell is fed from an input port through added buffers alone
proc fed_from_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_added $driver] || ![is_buffer_cell $driver]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Return the pad group of a hold buffer from its endpoints
# A buffer fed from an input port counts there whatever it pads, and an SRAM data pin outranks
# a scan input, so each buffer is in exactly one group.
set hold_groups {"input ports" "SRAM data pins" "scan inputs (SI)" "other paths"}
proc hold_group {from_port pins} {
  if {$from_port} {
    return "input ports"
  }
  if {[lsearch -regexp $pins {^SRAM pin wd_in}] >= 0} {
    return "SRAM data pins"
  }
  if {[lsearch -glob $pins "scan input SI *"] >= 0} {
    return "scan inputs (SI)"
  }
  return "other paths"
}

# Find the endpoints that each hold buffer pads
# The walk goes on through added buffers and inverters, which can stand between a hold buffer and its
# endpoint. A hold buffer in front of several kinds of endpoint is counted once, in a row that names them
# all, and a row marks the buffers that an input port feeds through buffers alone.
set hold_buffers [dict create]
set hold_endpoints [dict create]
set hold_group_counts [dict create]
set hold_group_endpoints [dict create]
set hold_group_of [dict create]
foreach inst $placed {
  if {[dict get $cell_class [$inst getName]] ne "hold buffers"} {
    continue
  }
  set stage [first_stage [plain_name [$inst getName]]]
  set kinds {}
  set pins {}
  set endpoints {}
  set pending [output_nets $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend kinds "output port"
        lappend endpoints [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$sink getName]]} {
        continue
      }
      dict set seen [$sink getName] 1
      if {[is_added $sink] && [is_buffer_cell $sink]} {
        lappend pending {*}[output_nets $sink]
        continue
      }
      set kind [endpoint_kind $iterm]
      lappend kinds $kind
      lappend pins "$kind [[$iterm getMTerm] getName]"
      lappend endpoints "[$sink getName]/[[$iterm getMTerm] getName]"
    }
  }
  set kinds [lsort -unique $kinds]
  if {$kinds eq {}} {
    set kinds {"no endpoint"}
  }
  set row [join $kinds " + "]
  set from_port [fed_from_port $inst]
  if {$from_port} {
    append row ", from an input port"
  }
  dict incr hold_buffers [list $row $stage]
  foreach endpoint $endpoints {
    dict set hold_endpoints $row $endpoint 1
  }

  # Count the buffer in its pad group
  set group [hold_group $from_port $pins]
  dict set hold_group_of [$inst getName] $group
  dict incr hold_group_counts [list $group $stage]
  foreach endpoint $endpoints {
    dict set hold_group_endpoints $group $endpoint 1
  }
}

# Keep the layout stages from placement on, and any other stage that holds cells
proc used_stages {counts candidates} {
  set used {}
  foreach stage $candidates {
    if {$stage in {place cts route eco}} {
      lappend used $stage
      continue
    }
    foreach key [dict keys $counts] {
      if {[lindex $key end] eq $stage} {
        lappend used $stage
        break
      }
    }
  }
  return $used
}

# Sum the counts whose key starts with a prefix and ends with a stage
proc count_of {counts prefix stage} {
  set sum 0
  dict for {key count} $counts {
    if {[lrange $key 0 end-1] eq $prefix && ($stage eq "total" || [lindex $key end] eq $stage)} {
      incr sum $count
    }
  }
  return $sum
}

# Class table
set lines {}
lappend lines "Placed cells of $level by class, from [check::option def]"
lappend lines ""
lappend lines [format "%-24s %8s %7s" class cells share]
foreach class $class_order {
  lappend lines [format "%-24s %8s %7s" $class [grouped [dict get $counts $class]] \
    [share [dict get $counts $class] $total]]
}
lappend lines [format "%-24s %8s %7s" "placed cells" [grouped $total] [share $total $total]]
lappend lines ""
set added [llength [lsearch -all -exact [lmap inst $placed {is_added $inst}] 1]]
set synthesized_cells [expr {[dict size $synthesized] - $macros}]
set removed [expr {$synthesized_cells - ($total - $added)}]
lappend lines "Synthesized cells [grouped $synthesized_cells], of which [grouped [expr {$total - $added}]] are placed\
  and [grouped $removed] were removed by repair. Added cells [grouped $added]."
lappend lines "Left out: $macros macros and [grouped $physical] taps and fill."
lappend lines ""
lappend lines [format "%-24s %8s   %s" "spare cells" [grouped [llength $spares]] \
  "in [dict size $spare_clusters] clusters, apart from the placed cells and every other class"]

# Rule table by first stage
set columns [used_stages $rules [concat synthesis $stage_names]]
lappend lines ""
lappend lines "Rules in the order tried, by the stage whose layout first holds the cell"
set row [format "%-24s %-38s" class rule]
foreach stage [concat $columns total] {
  append row [format " %9s" $stage]
}
lappend lines $row
foreach class $class_order {
  foreach key [lsort -unique [lmap key [dict keys $rules] {lrange $key 0 1}]] {
    if {[lindex $key 0] ne $class} {
      continue
    }
    set row [format "%-24s %-38s" {*}$key]
    foreach stage [concat $columns total] {
      append row [format " %9s" [grouped [count_of $rules $key $stage]]]
    }
    lappend lines $row
  }
}

# Hold buffer table by endpoint and stage
set hold_columns [used_stages $hold_buffers $stage_names]
lappend lines ""
lappend lines "Hold buffers by the endpoints that they pad and by the stage that added them"
set hold_rows [lsort -unique [lmap key [dict keys $hold_buffers] {lindex $key 0}]]
set width [tcl::mathfunc::max 16 {*}[lmap kind $hold_rows {string length $kind}]]
set row [format "%-*s" $width endpoint]
foreach stage [concat $hold_columns total] {
  append row [format " %7s" $stage]
}
append row [format " %9s" endpoints]
lappend lines $row
foreach kind $hold_rows {
  set row [format "%-*s" $width $kind]
  foreach stage [concat $hold_columns total] {
    append row [format " %7s" [grouped [count_of $hold_buffers [list $kind] $stage]]]
  }
  set padded [expr {[dict exists $hold_endpoints $kind] ? [dict size [dict get $hold_endpoints $kind]] : ""}]
  append row [format " %9s" [grouped $padded]]
  lappend lines $row
}
set row [format "%-*s" $width "all hold buffers"]
foreach stage [concat $hold_columns total] {
  set sum 0
  dict for {key count} $hold_buffers {
    if {$stage eq "total" || [lindex $key end] eq $stage} {
      incr sum $count
    }
  }
  append row [format " %7s" [grouped $sum]]
}
lappend lines $row

# Hold buffer table by pad group and stage
lappend lines ""
lappend lines "Hold buffers by the path that they pad, in the order tried, and by the stage that added them"
set width [tcl::mathfunc::max 16 {*}[lmap group $hold_groups {string length $group}]]
set row [format "%-*s" $width group]
foreach stage [concat $hold_columns total] {
  append row [format " %7s" $stage]
}
append row [format " %9s" endpoints]
lappend lines $row
foreach group $hold_groups {
  set row [format "%-*s" $width $group]
  foreach stage [concat $hold_columns total] {
    append row [format " %7s" [grouped [count_of $hold_group_counts [list $group] $stage]]]
  }
  set padded [expr {[dict exists $hold_group_endpoints $group] ? [dict size [dict get $hold_group_endpoints $group]] : 0}]
  append row [format " %9s" [grouped $padded]]
  lappend lines $row
}
set row [format "%-*s" $width "all hold buffers"]
foreach stage [concat $hold_columns total] {
  set sum 0
  foreach group $hold_groups {
    incr sum [count_of $hold_group_counts [list $group] $stage]
  }
  append row [format " %7s" [grouped $sum]]
}
lappend lines $row

# Write the report
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts $line
}
puts "wrote $report_path"

# Write one line per placed cell
# Names are written without the escapes of DEF, as the timer's reports give them. A hold buffer
# carries its pad group in a fourth column.
if {[check::option cells] ne ""} {
  set cells_path [check::option cells]
  file mkdir [file dirname $cells_path]
  set channel [open $cells_path w]
  foreach inst $spares {
    dict set cell_class [$inst getName] "spare cells"
  }
  foreach inst [concat $placed $spares] {
    set fields [list [plain_name [$inst getName]] [[$inst getMaster] getName] [dict get $cell_class [$inst getName]]]
    if {[dict exists $hold_group_of [$inst getName]]} {
      lappend fields [dict get $hold_group_of [$inst getName]]
    }
    puts $channel [join $fields "\t"]
  }
  close $channel
  puts "wrote [grouped [expr {[llength $placed] + [llength $spares]}]] cells to $cells_path"
}
check::finish "[grouped $total] placed cells of $level in [llength $class_order] classes,\
  [grouped [llength $spares]] spare cells apart"
