set mode $::env(XPC_MODE)
set corner $::env(XPC_CORNER)
set spef [expr {[info exists ::env(XPC_SPEF)] ? $::env(XPC_SPEF) : ""}]

# one corner's views
source scripts/sta_common.tcl
read_db $::env(XPC_ODB)
read_corner_views $corner

# mode constraints on the built tree
set ::clock_tree_built 1
source $::env(XPC_GRADE_SDC)
source constraints/xpc_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { error "clock [get_name $clock] is not propagated" }
}

# parasitics after the constraints, because an arrival asked for while the SDC is read keeps
# the net models of that moment.
if {$spef ne ""} {
  read_parasitics $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
sta::find_timing_cmd 1

proc write_rows {channel domain kind pin} {
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} {
    puts $channel [join [list $domain - $kind [get_full_name $pin] {} {}] \t]
  }
  dict for {clock times} $arrivals {
    lassign $times early late
    puts $channel [join [list $domain $clock $kind [get_full_name $pin] \
      [format %.4f $early] [format %.4f $late]] \t]
  }
}

proc sink_kind {pin} {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  return [expr {[$master isBlock] ? "macro" : "register"}]
}

# domain roots
set roots {
  wave u_clocks.u_occ_wave.u_mux.u_cell/X
  tone u_clocks.u_occ_tone.u_mux.u_cell/X
  ring u_clocks.u_ring_mux.u_cell/X
}

# register and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}

set channel [open $::env(XPC_ARRIVALS) w]
puts $channel [join {domain clock kind pin early_ns late_ns} \t]
set placed {}
dict for {domain root} $roots {
  set root_pin [get_pins $root]
  write_rows $channel $domain root $root_pin
  foreach pin [get_fanout -from $root_pin -flat -endpoints_only] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name] || [dict exists $placed $name]} continue
    dict set placed $name $domain
    write_rows $channel $domain [sink_kind $pin] $pin
  }
}

# sinks outside every domain, such as the clock controllers' own registers on the raw clocks
dict for {name pin} $sinks {
  if {[dict exists $placed $name]} continue
  write_rows $channel none [sink_kind $pin] $pin
}
close $channel

# the timer's own figure, for comparison
sta::redirect_string_begin
report_clock_skew -setup
set report [sta::redirect_string_end]
puts $report
foreach line [split $report \n] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> skew]} { puts "report_clock_skew $clock $skew" }
}
