# Partition views

# Drop the driving cells from the constraints
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the views are written from a copy without them.
set corner $::env(XTE_CORNER)
set source_channel [open $::env(XTE_SDC) r]
set text [string map [list "\\\n" " "] [read $source_channel]]
close $source_channel
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
file mkdir $::env(XTE_OUT)
set view_sdc $::env(XTE_OUT)/views_[string tolower $corner].sdc
set view_channel [open $view_sdc w]
puts $view_channel [join $kept "\n"]
close $view_channel
set ::env(XTE_SDC) $view_sdc

# Load the routed level with its tree
set ::clock_tree_built 1
source flow/load.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out_dir/views_[string tolower $corner].spef
write_spef $spef
read_spef $spef

# Write timing model of this corner
set view_name ${synth_top}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $synth_top $out_dir/$view_name.lib
puts "views: wrote $view_name.lib"

# Write abstract once, from the slow corner session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$synth_top.lef
  puts "views: wrote $synth_top.lef"
}
