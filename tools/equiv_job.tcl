#!/usr/bin/env tclsh
# Equivalence job writer

# Usage: tclsh tools/eqcheck_job.tcl WORK_DIR TOP NETLIST HINTS_DIR CLOCKS CONSTANTS REMOVED_PORTS LIBS...
# WORK_DIR must be a real path. The reference is expected in WORK_DIR/in/ref.v.
lassign $argv work_dir top netlist hints_dir clocks constants removed_ports
set libs [lrange $argv 7 end]
if {[llength $argv] < 8} {
  puts stderr "eqcheck_job: too few arguments"
  exit 2
}
if {[file normalize $work_dir] ne [file dirname [file normalize $work_dir/in]]} {
  puts stderr "eqcheck_job: $work_dir is not a real path"
  exit 2
}
file mkdir $work_dir/in
if {![file exists $work_dir/in/ref.v]} {
  puts stderr "eqcheck_job: no reference at $work_dir/in/ref.v"
  exit 2
}

# Copy the netlist without the removed ports and the tap cells
set channel [open $netlist r]
set text [read $channel]
close $channel
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed_ports {
  regsub -all "\\m$port\\M\\s*,\\s*" $header "" header
  regsub -all ",\\s*\\m$port\\M\\s*\\)" $header ")" header
  regsub -all "(^|\n)(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $body "\\1\\2wire\\3 $port;" body
}
regsub -all {\n\s*TAPCELL_\S+\s+\S+\s*\(\);} $body "" body
set channel [open $work_dir/in/net.v w]
puts -nonewline $channel "$header$body"
close $channel
puts "eqcheck_job: wrote $work_dir/in/net.v without ports: $removed_ports"

# Copy the hints below the work folder
if {$hints_dir ne "" && [file isdirectory $hints_dir]} {
  file delete -force $work_dir/in/hints
  file copy $hints_dir $work_dir/in/hints
}

# Let an open bit of the reference take any value
# The reference leaves some values open (for example a read past the end of an
# array), and the netlist may hold anything there, so such a job needs dont_care.
set golden_x free
if {[file exists $work_dir/in/ref.v.found]} {
  set channel [open $work_dir/in/ref.v.found r]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      set golden_x dont_care
      puts "eqcheck_job: the reference has open values ($line)"
    }
  }
  close $channel
}

# Write the job
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
if {[llength $constants]} {
  puts $channel "constants: \{[join [lmap {name value} $constants {string cat $name ": " $value}] {, }]\}"
}
if {[llength $clocks] > 1} {
  puts $channel "control_rule: off"
}
if {[file isdirectory $work_dir/in/hints]} {
  puts $channel "hints: \['in/hints'\]"
}
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
close $channel
puts "eqcheck_job: wrote $work_dir/job.yaml"
