# Fill, extraction and final timing

set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save checkpoint
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_stage final $out_dir/reports
