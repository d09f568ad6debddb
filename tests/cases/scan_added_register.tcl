# Chains after an ECO, for the scan shift simulation's comparison with the release netlist. One new
# register is stitched into chain 0, which the comparison accepts. With SCAN_CASE_MOVE set, a cell of
# chain 1 also moves into chain 0, which it must reject although every chain still flushes. Run with
# openroad -exit, SCAN_CASE_DB and SCAN_CASE_NETLIST set.
read_db $::env(SCAN_CASE_DB)
set block [ord::get_db_block]

proc scan_cell_behind {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return $inst }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc chain_cells {block index} {
  set cells {}
  set inst [scan_cell_behind [[$block findBTerm "scan_out\[$index\]"] getNet]]
  while {$inst ne "NULL"} {
    set cells [linsert $cells 0 $inst]
    set inst [scan_cell_behind [[$inst findITerm SCD] getNet]]
  }
  return $cells
}

proc put_in_front {cell next} {
  set scan_data [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$cell findITerm SCD] connect $scan_data
  [$next findITerm SCD] connect [[$cell findITerm Q] getNet]
  puts "[$cell getName] stitched in front of [$next getName]"
}

# chains 0 and 1 both belong to clk_tone
set first_chain [chain_cells $block 0]
set second_chain [chain_cells $block 1]
puts "chain 0 holds [llength $first_chain] cells, chain 1 [llength $second_chain]"

# new register, a copy of its successor's cell on the same clock, enable, reset and data
set next [lindex $first_chain 100]
set added [odb::dbInst_create $block [$next getMaster] scan_case_added]
foreach pin {CLK SCE RESET_B D} {
  set net [[$next findITerm $pin] getNet]
  if {$net ne "NULL"} { [$added findITerm $pin] connect $net }
}
[$added findITerm Q] connect [odb::dbNet_create $block scan_case_added_q]
$added setLocation {*}[$next getLocation]
$added setPlacementStatus PLACED
put_in_front $added $next

# a release cell moved between chains of one domain
if {[info exists ::env(SCAN_CASE_MOVE)]} {
  set moved [lindex $second_chain 200]
  set after [lindex $second_chain 201]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$moved findITerm SCD] getNet]
  [$moved findITerm SCD] disconnect
  put_in_front $moved [lindex $first_chain 300]
}

write_verilog $::env(SCAN_CASE_NETLIST)
