source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XPC_ECO_IN)

# one mode's constraints on the built tree
set ::clock_tree_built 1
source $::env(XPC_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(XPC_ROOT)/flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics, scaled by corner as sign-off scales them
set spef_dir [file dirname $::env(XPC_ECO_OUT)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_dir/eco_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_dir/eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $spef_dir/eco_fast.spef
foreach corner {slow typ fast} {
  read_spef -corner $corner $spef_dir/eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# cells and connections before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {$::env(XPC_ECO_HOLD_ONLY)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# the router keeps every wire it finds, so the nets of new, moved or resized cells and every net whose
# pins changed lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 970 "[dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -save_guide_updates -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -save_guide_updates -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(XPC_ECO_OUT)
