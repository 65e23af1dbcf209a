# Hand-off timing views

# Drop the driving cells from the hand-off constraints of the mode
# A driving cell on the clock port would be counted into every arc of the timing model.
set mode $::env(XTE_MODE)
set corner_name [string tolower $::env(XTE_CORNER)]
set view_dir $::env(XTE_OUT)/$mode
file mkdir $view_dir
set input [open $::env(XTE_SDC)]
set output [open $view_dir/views_$corner_name.sdc w]
while {[gets $input line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
set ::env(XTE_SDC) $view_dir/views_$corner_name.sdc

# Load the routed level at one corner
# Each view has a session of its own, because with several corners loaded every view would get the slow
# corner's clock to output.
set ::clock_tree_built 1
source flow/load.tcl

# Read the parasitics of the corner
set rc_corner [dict get {SS max TT nominal FF min} $corner]
read_spef $::env(XTE_PARASITICS)/${synth_top}_$rc_corner.spef

# Write the timing model
set view_name ${synth_top}_${mode}_$corner_name
set view $view_dir/${synth_top}_$corner_name.lib
write_timing_model -library_name $view_name -cell_name $synth_top $view
puts "views: wrote $view_name as $view, $rc_corner RC"

# Mark a view that rests on the SRAM model as an estimate
if {[info exists sram_master]} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set note "Arcs through the $sram_master SRAMs rest on a typical-only Liberty with a 10% derate, so they are estimates."
  set text [regsub {\n(library \([^\n]*\{)\n} $text "\n/* $note */\n\\1\n"]
  set text [regsub {\n(\s*)comment : "";} $text "\n\\1comment : \"$note\";"]
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "views: marked $view_name as an estimate"
}
