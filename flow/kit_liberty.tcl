# Kit libraries for the open timer

# Find a kit library, with the clock gates' arcs made unconditional in the sequential ones
# The kit's clock gates pass the clock only while ENA or SE is 1, a condition on their clock arcs. Where case
# analysis holds those pins, the open timer clocks no register behind a gate, and those registers drop out of the mean
# arrival that picks each port's reference register. Sign-off times the gates' arcs without the condition, so these
# sessions read a copy without it, written into folder.
proc kit_library {platform group vt corner folder} {
  set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] end]
  if {$group ne "SEQ"} {
    return $library
  }
  set channel [open $library r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  foreach line $lines {
    if {[string trim $line] ne {when : "(ENA) + (!ENA * SE)";}} {
      lappend kept $line
    }
  }
  set count [expr {[llength $lines] - [llength $kept]}]
  if {$count == 0} {
    error "kit_library: no clock gate condition found in $library"
  }
  file mkdir $folder
  # Write under a name of this process, then rename, because sessions run side by side share the folder
  set copy $folder/[file tail $library]
  set partial $copy.[pid]
  set channel [open $partial w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  file rename -force $partial $copy
  puts "kit_library: [file tail $library] with $count clock gate conditions removed"
  return $copy
}
