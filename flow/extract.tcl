# Parasitics for timing

# Read the layout
foreach lef $::env(XTE_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(XTE_EXTRACT_DEF)

# Set the via resistance
# The extraction takes each cut's resistance from the technology layer, which the kit's LEF leaves empty. These are
# the platform's values for timing estimates, in ohms a cut.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(XTE_EXTRACT_RULES)
write_spef $::env(XTE_EXTRACT_SPEF)
puts "extract: wrote $::env(XTE_EXTRACT_SPEF)"
