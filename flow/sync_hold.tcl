source $::env(XPC_ROOT)/flow/sync_pairs.tcl

# The placement improver that follows legalization in this step pulls each first stage back towards its
# driver in the other domain, so the stages of every abutting pair are held FIRM for the step and released
# after it.
foreach pair [synchronizer_pairs [ord::get_db_block]] {
  lassign $pair name first second
  if {![stages_abut $first $second]} continue
  $first setPlacementStatus FIRM
  $second setPlacementStatus FIRM
}
