# Parasitics of a routed level

# Extract a routed layout for timing
# The router's own extraction reads 7 to 11% more wire capacitance than the open extractor that sign-off runs,
# which put the flow's slack up to 10 ps off sign-off's. The flow therefore writes the layout as DEF and extracts
# it with that extractor and the same rules, in a session of its own.
proc extract_for_timing {name {def ""}} {
  set spef $::out_dir/$name.spef
  if {$def eq ""} {
    set def $::out_dir/$name.def
    write_def $def
  }
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $::synth_vt {
    lappend lefs $::platform/lef/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
  }
  lappend lefs {*}[expr {[info exists ::macro_lefs] ? $::macro_lefs : {}}]
  set ::env(XTE_EXTRACT_LEFS) $lefs
  set ::env(XTE_EXTRACT_DEF) $def
  set ::env(XTE_EXTRACT_SPEF) $spef
  set ::env(XTE_EXTRACT_RULES) $::platform/rcx_patterns.rules
  exec openroad -no_splash -no_init -threads 4 -exit flow/extract.tcl > $::out_dir/extract_$name.log 2>@1
  if {![file exists $spef]} {
    error "parasitics: the extraction of $def wrote no $spef"
  }
  return $spef
}

# Scale the values of a SPEF
# Ground and coupling capacitance take the same factor, so each net's total scales with them.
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
