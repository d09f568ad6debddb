# A channel group taken out for the floorplan check: every cell and tie net of the second group under C0,
# which leaves about 390 um between its neighbours. Run with openroad -exit, XPC_ODB and XPC_EDITED_ODB set.
read_db $::env(XPC_ODB)
set block [ord::get_db_block]

set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_gC0b_*]
if {![llength $cells]} { error "no group gC0b in $::env(XPC_ODB)" }
set nets {}
foreach net [$block getNets] {
  if {[string match spare_gC0b_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach name $cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets { odb::dbNet_destroy $net }
puts "group gC0b removed: [llength $cells] cells, [llength $nets] tie nets"

write_db $::env(XPC_EDITED_ODB)
