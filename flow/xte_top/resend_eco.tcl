# ECO stage of the resend change

# Lock every cell of the base while the ECO stage repairs
# The stage's design-rule repair also moves buffers of the base that it finds near a block edge, which
# moved five base buffers by up to 0.16 um. Locked, the base keeps its places, and only the cells that the
# patch and the repair add are placed.
set ::resend_locked {}
rename read_db resend_read_db
proc read_db {args} {
  resend_read_db {*}$args
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::resend_locked $inst
    }
  }
  puts "resend: [llength $::resend_locked] base cells locked for the ECO stage"
}

source flow/eco.tcl

# Free the base cells again and save the checkpoint
foreach inst $::resend_locked {
  $inst setPlacementStatus PLACED
}
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
