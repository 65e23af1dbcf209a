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
# Ground and coupling capacitance take the same factor, so each net's total scales with them. The extractor ends
# resistor lines with a space.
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
    } elseif {[regexp {^(.*\s)(\S+)\s*$} $line -> head value]} {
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

# Time a routed layout in the open timer, one session a mode and corner, four side by side
# Each run is a corner, a SPEF and a name. The sessions write the constraints that they resolved and their worst
# slacks, which this returns as {name {mode {corner {setup hold}}}}.
proc time_corners {def runs} {
  set commands {}
  foreach run $runs {
    lassign $run corner spef name
    foreach mode {func shift} {
      lappend commands [format {env XTE_OUT=%s XTE_CORNER=%s XTE_MODE=%s XTE_NAME=%s XTE_DEF=%s XTE_SPEF=%s \
        openroad -no_splash -no_init -threads 1 -exit flow/sta_corner.tcl > %s/sta_%s_%s_%s.log 2>&1} \
        $::out_dir $corner $mode $name $def $spef $::out_dir $name $mode [string tolower $corner]]
    }
  }
  set list [open $::out_dir/sta_commands.txt w]
  puts $list [join $commands "\n"]
  close $list
  exec xargs -d "\n" -P 4 -I COMMAND sh -c COMMAND < $::out_dir/sta_commands.txt
  set figures {}
  foreach run $runs {
    lassign $run corner spef name
    foreach mode {func shift} {
      set summary $::out_dir/${name}_${mode}_[string tolower $corner].txt
      if {![file exists $summary]} {
        error "parasitics: the timer wrote no $summary"
      }
      set channel [open $summary]
      set line [string trim [read $channel]]
      close $channel
      if {![regexp "^sta: $mode +$corner setup (\\S+) ps, hold (\\S+) ps\$" $line -> setup hold]} {
        error "parasitics: unread line in $summary: $line"
      }
      dict set figures $name $mode $corner [list $setup $hold]
    }
  }
  return $figures
}
