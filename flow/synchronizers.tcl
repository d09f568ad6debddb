# two-flop synchronizers by their stage names
# xpc_sync names its stages first and q, xpc_reset_sync first and second. Each OCC's capture_sync and
# capture_start also form one, for the release of the scan_en clear on the first stage.
# Each entry is the synchronizer's name, its first stage and its second stage, or "" where the second is missing.
proc synchronizer_pairs {block} {
  set stages {}
  foreach inst [$block getInsts] {
    # synthesis names the stages' reset ties after them
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\.(first|capture_sync)\$} $name -> stem]} {
      dict set stages $stem first $inst
    } elseif {[regexp {^(.*)\.(second|q|capture_start)\$} $name -> stem]} {
      dict set stages $stem second $inst
    }
  }

  set pairs {}
  dict for {stem found} $stages {
    if {![dict exists $found first]} continue
    set second ""
    if {[dict exists $found second]} { set second [dict get $found second] }
    lappend pairs [list $stem [dict get $found first] $second]
  }
  return [lsort -index 0 $pairs]
}

# distance between two cell centres, x plus y, in database units
proc stage_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2}]
}

proc stages_abut {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {[$a yMin] == [$b yMin] && ([$a xMax] == [$b xMin] || [$b xMax] == [$a xMin])}]
}
