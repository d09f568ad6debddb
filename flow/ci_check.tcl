source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XPC_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
sta::redirect_string_begin
set read_error [catch {source $::env(XPC_GRADE_SDC); source $::env(XPC_CHECK_SDC)} message]
set read_log [sta::redirect_string_end]
puts $read_log
if {$read_error} {
  lappend failures "constraints stop: $message"
}
foreach line [split $read_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} { lappend failures "constraints: $line" }
}

# unclocked registers, loops and unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  puts $setup_log
  lappend failures "check_setup: [lindex [split $setup_log "\n"] 0]"
}

# the timer lists an endpoint reached only from an asynchronous input as unconstrained, though a
# set_max_delay bounds it, so such an endpoint passes when a bounded path to it is reported.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set unbounded {}
foreach line [split $setup_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
  sta::redirect_string_begin
  report_checks -to [get_pins $endpoint] -format end
  if {![regexp {max_delay} [sta::redirect_string_end]]} { lappend unbounded $endpoint }
}
if {[llength $unbounded]} {
  lappend failures "[llength $unbounded] unconstrained endpoints, [lindex $unbounded 0] first"
}

# macros placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# supplies: every supply pin on its net, and the grid joined to every macro
# standard cells are not on their rows yet after global placement, so the grid check leaves them out.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  utl::error FLW 931 "[llength $failures] landing checks failed for [file tail $::env(XPC_CHECK_SDC)]"
}
puts "landing checks passed for [file tail $::env(XPC_CHECK_SDC)]"
