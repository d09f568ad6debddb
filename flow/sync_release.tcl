source $::env(XPC_ROOT)/flow/synchronizers.tcl

foreach pair [synchronizer_pairs [ord::get_db_block]] {
  foreach inst [lrange $pair 1 2] { $inst setPlacementStatus PLACED }
}

# spares stay where legalization put them, through the tree, repair and the ECO
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
