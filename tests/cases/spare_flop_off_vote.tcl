# A cluster's first spare flip-flop against its vote for the floorplan check: that of the first cluster, in
# the south-west tone logic, moves to the clk_ring root, whose registers stand at the ring node in the north.
# Run before the clock tree with openroad -exit, XPC_ODB and XPC_EDITED_ODB set.
read_db $::env(XPC_ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_c00_dff_0]
if {$inst eq "NULL"} { error "no spare_c00_dff_0 in $::env(XPC_ODB)" }
set root [[[$block findInst u_clocks.u_ring_mux.u_cell] findITerm X] getNet]
[$inst findITerm CLK] disconnect
[$inst findITerm CLK] connect $root
puts "spare_c00_dff_0 moved to [$root getName]"

write_db $::env(XPC_EDITED_ODB)
