# Procedures shared by the own timing scripts (clock targets, worst paths, scan enable), each of which runs in an
# openroad session of its own with one corner loaded.

# the standard cells' and the macros' Liberty views of one corner (slow or fast), once the database is read
proc read_corner_views {corner} {
  set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_corner.lib
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
  }
  foreach macro [dict keys $macros] {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
}

# sign-off writes | as the divider when flat names hold a slash
proc read_parasitics {spef} {
  set divider /
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# {clock {early late}} in ns for the rising edge of each clock at a pin
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $found $clock]} { dict set found $clock {1e9 -1e9} }
      lassign [dict get $found $clock] early late
      if {$side eq "min"} {
        set early [expr {min($early, $time)}]
      } else {
        set late [expr {max($late, $time)}]
      }
      dict set found $clock [list $early $late]
    }
    $paths finish
  }
  return $found
}
