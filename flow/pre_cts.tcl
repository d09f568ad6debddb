# the tree builder hangs the SRAM clock pins and the lane clock gates on one macro tree, so the gates
# were reached through leaves beside the SRAMs and balancing delayed every register to match. The
# SRAM pins are left off while the tree is built and join the register leaves in post_cts.tcl.
set block [ord::get_db_block]
set ::xpc_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::xpc_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::xpc_sram_clocks] sram clock pins held off the tree"

# the OCC's cells keep their places from here on, since the spare clusters stand 100 um clear of them
# (flow/spares.tcl) and the tree's root buffers pushed the tone gate's tie cell 48 um down the core
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.u_occ_(wave|tone)\.} [string map {\\ {}} [$inst getName]]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# clock sub-trees by SRAM channel
# The tree builder clusters sinks as if a wire could cross a macro, so a branch buffer in one channel fed
# leaves across the next macro (run 10: 284.6 ps of clock slew at typ below H3). Every clock net with sinks
# in a channel, or in the band under the lowest macro of a column, drives them through a buffer of its own
# at that region's mouth, just below the capture band, and the tree builder builds a sub-tree under each such
# buffer. The buffers keep the netlist source type, because the tree builder skips a net that already holds a
# timing buffer (CTS-0105).
source $::env(XPC_ROOT)/flow/sram_regions.tcl
set regions [sram_regions]
set dbu [$block getDbUnitsPerMicron]
set region_master [[ord::get_db] findMaster sg13g2_buf_16]
set mouth_inset [expr {10 * $dbu}]
set band [expr {round($::env(XPC_CAPTURE_BAND) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set pending {}
foreach root_name {u_clocks.u_occ_wave.u_mux.u_cell u_clocks.u_occ_tone.u_mux.u_cell u_clocks.u_ring_mux.u_cell} {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} { utl::error FLW 967 "no clock root cell $root_name" }
  lappend pending [[$root findITerm X] getNet]
}
set ::xpc_region_nets {}
set region_buffers 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  set home -1
  if {$driver ne "NULL"} { set home [region_of $regions {*}[inst_point [$driver getInst]]] }

  set groups {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
    set region [region_of $regions {*}[iterm_point $iterm]]
    if {$region >= 0 && $region != $home} { dict lappend groups $region $iterm }
  }

  dict for {region sinks} $groups {
    lassign [lindex $regions $region] macro side x0 y0 x1 y1
    set buffer [odb::dbInst_create $block $region_master clkbuf_region_$region_buffers]
    set region_net [odb::dbNet_create $block clknet_region_$region_buffers]
    $region_net setSigType CLOCK
    set width [[$buffer getMaster] getWidth]
    set x [expr {$side eq "west" ? $x1 - $mouth_inset - $width : $x0 + $mouth_inset}]
    $buffer setLocation $x [expr {max($y0, $y1 - $band - 2 * $row_height)}]
    $buffer setPlacementStatus PLACED
    foreach sink $sinks {
      $sink disconnect
      $sink connect $region_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $region_net
    dict set ::xpc_region_nets [list [$net getName] $macro] [$region_net getName]
    utl::info FLW 968 "[$net getName]: [llength $sinks] sinks under $macro driven from its mouth"
    incr region_buffers
  }
}
utl::info FLW 969 "$region_buffers clock sub-trees rooted at channel mouths"
