# A spare flip-flop on the wrong clock for the floorplan check: the flip-flop of the first group under C0, a
# clk_wave macro, moves to the clk_tone root. Run before the clock tree with openroad -exit, XPC_ODB and
# XPC_EDITED_ODB set.
read_db $::env(XPC_ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_gC0a_dff_0]
if {$inst eq "NULL"} { error "no spare_gC0a_dff_0 in $::env(XPC_ODB)" }
set root [[[$block findInst u_clocks.u_occ_tone.u_mux.u_cell] findITerm X] getNet]
[$inst findITerm CLK] disconnect
[$inst findITerm CLK] connect $root
puts "spare_gC0a_dff_0 moved to [$root getName]"

write_db $::env(XPC_EDITED_ODB)
