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

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# cells of failing paths out of the channels, before repair
source $::env(XPC_ROOT)/flow/channel_escape.tcl
set path_insts {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[$pin instance] eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set path_insts $inst 1 }
  }
}
set moves [channel_strays $channels [dict keys $path_insts]]
move_to_mouths $channels $moves
utl::info FLW 972 "[expr {[llength $moves] / 2}] cells of failing paths moved to their channel mouths"

# Design rules are left to the flow. repair_design placed its wire buffers on the straight-line tree of the
# history write bus, across the SRAMs, and the routed detours then broke the slew limit at seven SRAM inputs
# (trial on the run 8 database).
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# The router reads back some of its own jogs at the SRAM pins as diagonal wires and stops (DRT-1010), so every
# signal wire is removed and the whole block is routed again along its guides.
set block [ord::get_db_block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 970 "$rerouted nets routed again"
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
