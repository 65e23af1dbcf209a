# Hand-off parasitics

# Load the routed level
set ::clock_tree_built 1
source flow/load.tcl
source flow/parasitics.tcl

# Extract the routed wires
# The extraction is the one that the flow's routed stages and sign-off time with.
set nominal [extract_for_timing ${synth_top}_nominal]

# Scale to the RC corners
# The kit's rules hold one corner, so maximum and minimum RC are the nominal extraction scaled by
# XTE_RC_MAX and XTE_RC_MIN, each a pair of factors for resistance and capacitance.
foreach {corner factors} [list max $::env(XTE_RC_MAX) min $::env(XTE_RC_MIN)] {
  lassign $factors resistance_factor capacitance_factor
  scale_spef $nominal $out_dir/${synth_top}_$corner.spef $resistance_factor $capacitance_factor
  puts "parasitics: wrote ${synth_top}_$corner.spef, resistance x$resistance_factor, capacitance x$capacitance_factor"
}
