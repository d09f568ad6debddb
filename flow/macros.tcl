# each column is listed north to south as role, master and instance pattern. The pattern must match
# exactly one instance of that master.
set west_column {
  C0 RM_IHPSG13_1P_256x64_c2_bm_bist {u_wave.u_coef.g_page\[0\].g_half\[0\].*}
  C2 RM_IHPSG13_1P_256x64_c2_bm_bist {u_wave.u_coef.g_page\[1\].g_half\[0\].*}
  H0 RM_IHPSG13_2P_256x32_c2_bm_bist {u_wave.u_hist.g_bank\[0\].*}
  T0 RM_IHPSG13_1P_64x64_c2_bm_bist {u_tone.u_coef.u_crosstalk.*}
  T1 RM_IHPSG13_1P_64x64_c2_bm_bist {u_tone.u_coef.u_cubic.*}
}
set east_column {
  C1 RM_IHPSG13_1P_256x64_c2_bm_bist {u_wave.u_coef.g_page\[0\].g_half\[1\].*}
  C3 RM_IHPSG13_1P_256x64_c2_bm_bist {u_wave.u_coef.g_page\[1\].g_half\[1\].*}
  H1 RM_IHPSG13_2P_256x32_c2_bm_bist {u_wave.u_hist.g_bank\[1\].*}
  H2 RM_IHPSG13_2P_256x32_c2_bm_bist {u_wave.u_hist.g_bank\[2\].*}
  H3 RM_IHPSG13_2P_256x32_c2_bm_bist {u_wave.u_hist.g_bank\[3\].*}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set channel [expr {round($::env(XPC_CHANNEL) * $dbu)}]

proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

set band [expr {round($::env(XPC_CAPTURE_BAND) * $dbu)}]

# stack each column from the north edge, one channel under every macro
set channels {}
foreach {side column} [list west $west_column east $east_column] {
  set top [$core yMax]
  set upper {}
  foreach {role master pattern} $column {
    set inst [find_macro $block $master $pattern]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$side eq "west"} {
      set x [$core xMin]
    } else {
      set x [snap_down [expr {[$core xMax] - $width}] [$core xMin] $site_width]
    }
    set y [snap_down [expr {$top - $height}] [$core yMin] $row_height]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 902 "$role [$inst getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) R0"
    if {$upper ne ""} {
      lassign $upper upper_role upper_x0 upper_x1 upper_y
      lappend channels $upper_role $upper_x0 [expr {$y + $height}] $upper_x1 $upper_y
    }
    set upper [list $role $x [expr {$x + $width}] $y]
    set top [snap_down [expr {$y - $channel}] [$core yMin] $row_height]
  }
  lassign $upper upper_role upper_x0 upper_x1 upper_y
  lappend channels $upper_role $upper_x0 [expr {$upper_y - $band}] $upper_x1 $upper_y
}

# the channels, and the capture band under the lowest macro of each column, are kept free of logic in global
# placement. Lane logic placed in the dead-end channels overflowed their mouths at global route (run 6), and
# lane logic in the capture bands pushed SRAM pin cells out of them at legalization (run 11). The blockages
# are soft, so the SRAM pin cells, the clock sub-trees and repair can still use the rows.
foreach {role x0 y0 x1 y1} $channels {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  utl::info FLW 905 "channel under $role blocked from [expr {double($y0) / $dbu}] to [expr {double($y1) / $dbu}]"
}

set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    utl::warn FLW 903 "macro [$inst getName] has no place in the floorplan"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 904 "$unplaced macros left unplaced"
}
