# ECO stage of a functional ECO, with the base locked

# Lock every cell of the base while the ECO stage repairs
# The stage's design-rule repair also moves buffers of the base that it finds near a block edge, which
# moved five base buffers by up to 0.16 um. Locked, the base keeps its places, and only the cells that the
# patch and the repair add are placed.
set ::base_locked {}
rename read_db base_read_db
proc read_db {args} {
  base_read_db {*}$args
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::base_locked $inst
    }
  }
  puts "eco_locked: [llength $::base_locked] base cells locked for the ECO stage"
}

source flow/eco.tcl

# Free the base cells again and save the checkpoint
foreach inst $::base_locked {
  $inst setPlacementStatus PLACED
}
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
