# Cell moved for the ECO self-test

source flow/load.tcl
set block [ord::get_db_block]

# Find the one cell that the pattern names
set cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(XTE_MOVE_CELL) [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] != 1} {
  error "move_cell: FAIL [llength $cells] cells match $::env(XTE_MOVE_CELL)"
}
set cell [lindex $cells 0]

# Move it along its row and keep its wires
lassign [$cell getLocation] x y
set new_x [ord::microns_to_dbu $::env(XTE_MOVE_X)]
$cell setLocation $new_x $y
set die [$block getDieArea]
puts [format "move_cell: %s (%s) from x %.3f to %.3f um, right edge %.3f um, die edge %.3f um" [$cell getName] \
  [[$cell getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $new_x] \
  [ord::dbu_to_microns [[$cell getBBox] xMax]] [ord::dbu_to_microns [$die xMax]]]

write_db $out_dir/route.odb
