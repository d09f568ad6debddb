source $::env(XPC_ROOT)/flow/synchronizers.tcl

foreach pair [synchronizer_pairs [ord::get_db_block]] {
  foreach inst [lrange $pair 1 2] { $inst setPlacementStatus PLACED }
}
