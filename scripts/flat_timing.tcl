#!/usr/bin/env tclsh
# Flat timing of xte_top

# Start the timer when run from the shell
# The options travel in the environment, because the timer passes no arguments to its script.
if {[info commands link_design] eq ""} {
  set threads 4
  if {[set at [lsearch -exact $argv -threads]] >= 0} {
    set threads [lindex $argv $at+1]
  }
  set ::env(XTE_FLAT_ARGV) $argv
  set status [catch {exec sta -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr}]
  exit [expr {$status ? 1 : 0}]
}

proc fail {message} {
  puts "flat: FAILED: $message"
  exit 1
}

proc progress {message} {
  puts "flat: $message"
  flush stdout
}

# Parse options
set options [dict create \
  corner "" mode "" out "" paths 5 worst 100 search 1000 threads 4 sdc constraints/xte_top.sdc \
  top_netlist build/xte_top/final/final.v tile_netlist build/xte_tile/final/final.v \
  top_parasitics "" tile_parasitics "" tiles 8 unannotated_limit 200]
set arguments [expr {[info exists ::env(XTE_FLAT_ARGV)] ? $::env(XTE_FLAT_ARGV) : {}}]
while {[llength $arguments]} {
  set key [string range [lindex $arguments 0] 1 end]
  if {![string match -* [lindex $arguments 0]] || ![dict exists $options $key] || [llength $arguments] < 2} {
    fail "bad argument '[lindex $arguments 0]'"
  }
  dict set options $key [lindex $arguments 1]
  set arguments [lrange $arguments 2 end]
}
dict with options {}
if {$corner ni {SS FF}} {
  fail "give -corner SS or -corner FF"
}
if {$mode ni {func shift}} {
  fail "give -mode func or -mode shift"
}
if {$out eq ""} {
  set out build/flat/${corner}_$mode
}
file mkdir $out
set check [expr {$corner eq "SS" ? "max" : "min"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]

# Choose the parasitics
# A parasitics folder holds one SPEF per corner (SS.spef), as sign-off writes them.
proc parasitics_file {folder default} {
  if {$folder eq ""} {
    return $default
  }
  return [file join $folder $::corner.spef]
}
set top_spef [parasitics_file $top_parasitics [file join [file dirname $top_netlist] final.spef]]
set tile_spef [parasitics_file $tile_parasitics [file join [file dirname $tile_netlist] final.spef]]
foreach path [list $sdc $top_netlist $tile_netlist $top_spef $tile_spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
progress "corner $corner, mode $mode, $check_name check"

# Read the cell and SRAM Liberty of the corner
# The tile gets no Liberty view here, so that its module comes from its netlist.
set platform $::env(FLOW_HOME)/platforms/asap7
# The sequential libraries are read as sign-off reads them (flow/kit_liberty.tcl).
source flow/kit_liberty.tcl
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    if {[catch {kit_library $platform $group $vt $corner $out/liberty} library]} {
      fail "cannot copy the $group $vt library: $library"
    }
    lappend libraries $library
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
progress "reading [llength $libraries] Liberty files"
suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
set_cmd_units -time ps

# Read both netlists and link the top hierarchically
progress "reading $top_netlist"
if {[catch {read_verilog $top_netlist} message]} {
  fail "cannot read $top_netlist: $message"
}
progress "reading $tile_netlist"
if {[catch {read_verilog $tile_netlist} message]} {
  fail "cannot read $tile_netlist: $message"
}
progress "linking xte_top"
if {[catch {link_design xte_top} message] || [catch {current_design} design] || $design ne "xte_top"} {
  fail "cannot link xte_top"
}

# Check that every tile is its netlist
for {set tile 0} {$tile < $tiles} {incr tile} {
  set cell [get_cells -quiet u_tile_$tile]
  if {$cell eq ""} {
    fail "u_tile_$tile is missing from the top"
  }
  if {[get_property $cell ref_name] ne "xte_tile" || ![get_property $cell is_hierarchical]} {
    fail "u_tile_$tile is not linked to the xte_tile netlist"
  }
}

# Check that only physical cells stay without a timing model
set leaf_count 0
set unresolved [dict create]
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    dict incr unresolved [get_property $instance ref_name]
  }
}
$iterator finish
dict for {master count} $unresolved {
  if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    fail "$count instances of $master have no Liberty cell"
  }
}
progress "linked $leaf_count leaf instances, [tcl::mathop::+ 0 {*}[dict values $unresolved]] of them filler and tap cells"

# Read the parasitics, the top first and then each tile copy
progress "reading top parasitics $top_spef"
if {[catch {read_spef $top_spef} message] || $message == 0} {
  fail "cannot read $top_spef"
}
for {set tile 0} {$tile < $tiles} {incr tile} {
  progress "reading tile parasitics $tile_spef for u_tile_$tile"
  if {[catch {read_spef -path u_tile_$tile $tile_spef} message] || $message == 0} {
    fail "cannot read $tile_spef for u_tile_$tile"
  }
}

# Read the constraints of the mode
# The clocks are propagated, as after the tree.
progress "reading $sdc in $mode mode"
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# Count nets without parasitics
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set annotation [read $channel]
close $channel
foreach line [split $annotation \n] {
  if {[string match Found* $line]} {
    progress "parasitics: [string trimright $line .]"
  }
}

# Stop on parasitics of another layout
# The routed netlists leave about 60 drivers without wires (unused adder carry outputs and a tie cell), while a
# SPEF of another layout leaves thousands.
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}

# Set aside the open outputs of spare gates
# Every spare gate's output is left without a net until an ECO uses it, so it has no wire to annotate.
set spare_outputs [regexp -all -line {^\s*(\S+/)?spare_[0-9]+_[a-z0-9]+_[0-9]+/Y$} $annotation]
if {$spare_outputs > $unannotated} {
  fail "$spare_outputs spare outputs counted among $unannotated unannotated drivers"
}
set unannotated [expr {$unannotated - $spare_outputs}]
progress "parasitics: $spare_outputs open outputs of spare gates set aside, $unannotated other drivers unannotated"
if {$unannotated + $partial > $unannotated_limit} {
  fail "$unannotated drivers have no parasitics and $partial only some, more than $unannotated_limit"
}

# Report slack and violating endpoints
progress "timing"
set wns [worst_slack -$check]
set tns [total_negative_slack -$check]
set violations [sta::endpoint_violation_count $check]
report_tns -$check -digits 1 > $out/summary.rpt
report_wns -$check -digits 1 >> $out/summary.rpt

# Count registers that no clock reaches
# A clock gate whose enables case analysis holds can pass no clock edge here, so the registers behind it would
# drop out of the count of checked endpoints.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro] && ![sta::is_clock $pin]} {
    incr unclocked
  }
}

# Classify the worst paths by where their data pins lie
proc region {pin} {
  if {[regexp {^u_tile_([0-9]+)/} [get_full_name $pin] -> tile]} {
    return tile$tile
  }
  return top
}

proc path_regions {end} {
  set regions {}
  foreach point [get_property $end points] {
    set name [region [get_property $point pin]]
    if {$name ni $regions} {
      lappend regions $name
    }
  }
  return $regions
}

proc path_row {end} {
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [join [path_regions $end] " > "] [get_property $end endpoint]
}

# Keep rows and endpoint pins only. The next path search frees these path ends, and the timer crashed on reading
# them afterwards.
set searched [lrange [find_timing_paths -path_delay $check -group_path_count $search -endpoint_path_count 1 \
  -sort_by_slack] 0 [expr {$search - 1}]]
set crossing 0
set rows {}
set inside_row {}
foreach end $searched {
  set regions [path_regions $end]
  if {[llength $rows] < $worst} {
    if {[llength $regions] > 1} {
      incr crossing
    }
    lappend rows [path_row $end]
  }
  if {![llength $inside_row] && [llength $regions] == 1 && $regions ne "top"} {
    set inside_row [path_row $end]
  }
}
set ends [llength $rows]

# Find the worst path across a tile boundary
# Paths through the tiles' pins are searched apart, because the worst endpoints may hold none.
progress "searching paths across the tiles' pins"
set across_row {}
foreach end [find_timing_paths -path_delay $check -through [get_pins u_tile_*/*] -group_path_count 1 -sort_by_slack] {
  if {[llength [path_regions $end]] > 1} {
    set across_row [path_row $end]
    break
  }
}
foreach kind {across inside} {
  set ${kind}_slack [expr {[llength [set ${kind}_row]] ? [format %.1f [lindex [set ${kind}_row] 0]] : "none"}]
}

# Find the worst paths from scan_en in shift mode
# They time the scan_en tree from the pin through the top into every tile. A setup path gives how long before a
# clk edge at the registers scan_en must reach its pin, a hold path from when after that edge it may change there.
set scan_en_rows {}
if {$mode eq "shift"} {
  progress "searching paths from scan_en"
  set reference [mean_clock_arrival clk]
  set period [get_property [get_clocks clk] period]
  foreach edge {rise fall} {
    set end [lindex [find_timing_paths -path_delay $check -${edge}_from [get_ports scan_en] -group_path_count 1 \
      -sort_by_slack] 0]
    if {$end eq ""} {
      fail "no $check_name path from scan_en $edge"
    }
    set slack [get_property $end slack]
    set pin_arrival [get_property [lindex [get_property $end points] 0] arrival]
    if {$check eq "max"} {
      set margin [expr {$period + $reference - $pin_arrival - $slack}]
    } else {
      set margin [expr {$pin_arrival - $slack - $reference}]
    }
    lappend scan_en_rows [list $edge $slack $margin [get_full_name [get_property $end endpoint]] [get_property $end endpoint]]
  }
}

# Write the worst paths in full
file delete $out/paths.rpt
foreach row $scan_en_rows {
  report_checks -path_delay $check -[lindex $row 0]_from [get_ports scan_en] -to [lindex $row 4] \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $out/paths.rpt
}
foreach row [concat [lrange $rows 0 [expr {$paths - 1}]] [list $across_row $inside_row]] {
  if {[llength $row]} {
    report_checks -path_delay $check -to [lindex $row 4] -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $out/paths.rpt
  }
}

# Print the results
# Slack is printed only once every input has been read.
set unit ps
puts ""
puts "Flat $check_name timing of xte_top, corner $corner, mode $mode"
puts "  top netlist     $top_netlist"
puts "  tile netlist    $tile_netlist"
puts "  top parasitics  $top_spef"
puts "  tile parasitics $tile_spef (u_tile_0 to u_tile_[expr {$tiles - 1}])"
puts [format "  %s WNS %.1f %s, TNS %.1f %s, %d violating endpoints" $check_name $wns $unit $tns $unit $violations]
puts [format "  %d of the %d worst endpoints have a path across a tile boundary" $crossing $ends]
puts [format "  %d registers without a clock" $unclocked]
puts ""
puts [format "  %9s  %-50s  %-50s  %s" slack startpoint endpoint "data path"]
foreach row [lrange $rows 0 [expr {$paths - 1}]] {
  lassign $row slack start end regions
  puts [format "  %9.1f  %-50s  %-50s  %s" $slack $start $end $regions]
}
puts ""
foreach {label row} [list "Worst across a tile boundary" $across_row "Worst inside a tile" $inside_row] {
  if {[llength $row]} {
    lassign $row slack start end regions
    puts [format "  %s: %.1f %s, %s to %s (%s)" $label $slack $unit $start $end $regions]
  } elseif {$label eq "Worst inside a tile"} {
    puts "  $label: none among the $search worst endpoints"
  } else {
    puts "  $label: none found"
  }
}
foreach row $scan_en_rows {
  lassign $row edge slack margin end
  if {$check eq "max"} {
    puts [format "  scan_en %s: %.1f %s to %s, so it must reach its pin %.1f %s before the clk edge at the registers" \
      $edge $slack $unit $end $margin $unit]
  } else {
    puts [format "  scan_en %s: %.1f %s to %s, so it may change at its pin from %.1f %s after the clk edge at the registers" \
      $edge $slack $unit $end $margin $unit]
  }
}
if {[llength $scan_en_rows]} {
  set channel [open $out/scan_en.tsv w]
  foreach row $scan_en_rows {
    puts $channel [join [list $corner $check_name {*}[lrange $row 0 3]] \t]
  }
  close $channel
}
set channel [open $out/result.tsv w]
puts $channel [join [list $corner $mode $check_name [format %.1f $wns] [format %.1f $tns] $violations \
  $crossing $ends $unclocked $across_slack $inside_slack $top_spef $tile_spef] \t]
close $channel
progress "reports in $out"
exit 0
