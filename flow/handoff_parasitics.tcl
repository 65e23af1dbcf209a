# Hand-off parasitics

# Scale the values of a SPEF
# OpenROAD's adjust_rc does this to an extraction, but the router lacks it, so the written SPEF is scaled. Ground
# and coupling capacitance take the same factor, so each net's total scales with them.
proc scale_spef {source target resistance_factor capacitance_factor} {
  set input [open $source r]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
      if {$section eq "*D_NET" && [regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head total]} {
        set line $head[format %.6g [expr {$total * $capacitance_factor}]]
      }
    } elseif {[regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set fields [regexp -all {\S+} $line]
      if {$section eq "*CAP" && $fields in {3 4}} {
        set line $head[format %.6g [expr {$value * $capacitance_factor}]]
      } elseif {$section eq "*RES" && $fields == 4} {
        set line $head[format %.6g [expr {$value * $resistance_factor}]]
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

# Load the routed level
set ::clock_tree_built 1
source flow/load.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${synth_top}_nominal.spef

# Scale to the RC corners
# The kit's rules hold one corner, so maximum and minimum RC are the nominal extraction scaled by
# XTE_RC_MAX and XTE_RC_MIN, each a pair of factors for resistance and capacitance.
foreach {corner factors} [list max $::env(XTE_RC_MAX) min $::env(XTE_RC_MIN)] {
  lassign $factors resistance_factor capacitance_factor
  scale_spef $out_dir/${synth_top}_nominal.spef $out_dir/${synth_top}_$corner.spef \
    $resistance_factor $capacitance_factor
  puts "parasitics: wrote ${synth_top}_$corner.spef, resistance x$resistance_factor, capacitance x$capacitance_factor"
}
