set block [ord::get_db_block]
set chain_count 8
set band [expr {50 * [$block getDbUnitsPerMicron]}]

# functional clock port behind a register's clock pin, through gates and the test muxes
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
}

# scan cells by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { utl::error FLW 941 "no clock port behind [$inst getName]" }
  dict lappend domains $root $inst
}

# chains for each domain in proportion to its scan cells, at least one each
set total 0
dict for {root cells} $domains { incr total [llength $cells] }
set shares {}
set given 0
dict for {root cells} $domains {
  set share [expr {max(1, int(double([llength $cells]) * $chain_count / $total))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $chain_count} {
  set longest ""
  dict for {root cells} $domains {
    set length [expr {double([llength $cells]) / [dict get $shares $root]}]
    if {$longest eq "" || $length > $best} { set longest $root; set best $length }
  }
  dict incr shares $longest
  incr given
}

# order each domain in horizontal bands, snaking
proc snake_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# A synchronizer's first stage may drive nothing but its second, so the second stage follows it on
# the chain, and a chain never ends on a first stage.
proc pair_stages {ordered} {
  set seconds {}
  foreach inst $ordered {
    if {[regexp {^(.*)\.(second|q)\$} [plain_name $inst] -> stem]} { dict set seconds $stem $inst }
  }
  set firsts {}
  foreach inst $ordered {
    if {[regexp {^(.*)\.first\$} [plain_name $inst] -> stem] && [dict exists $seconds $stem]} {
      dict set firsts $inst [dict get $seconds $stem]
    }
  }
  set partners [dict values $firsts]
  set paired {}
  foreach inst $ordered {
    if {$inst in $partners} continue
    lappend paired $inst
    if {[dict exists $firsts $inst]} { lappend paired [dict get $firsts $inst] }
  }
  return $paired
}

# the scan output follows its chain's last Q in every mode, so a chain that ended on a synchronizer
# stage gave that stage a second load outside its domain (run 7). The trailing synchronizer cells move
# to the head of the chain, in their order.
proc end_on_plain_register {chain} {
  set tail [llength $chain]
  while {$tail > 0 && [regexp {\.(first|second|q)\$} [plain_name [lindex $chain [expr {$tail - 1}]]]]} {
    incr tail -1
  }
  if {$tail == 0} { utl::error FLW 932 "a scan chain holds only synchronizer stages" }
  return [concat [lrange $chain $tail end] [lrange $chain 0 [expr {$tail - 1}]]]
}

# cut each domain into chains of equal length
set chains {}
dict for {root cells} $domains {
  set keyed [lmap inst $cells {list {*}[snake_key $inst $band] $inst}]
  set ordered [pair_stages [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]]
  set parts [dict get $shares $root]
  set length [expr {int(ceil(double([llength $ordered]) / $parts))}]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {$part == $parts - 1 ? [llength $ordered] - 1 : $start + $length - 1}]
    if {$part < $parts - 1 && [string match {*.first$*} [plain_name [lindex $ordered $end]]]} { incr end -1 }
    set chain [lrange $ordered $start $end]
    set chain [end_on_plain_register $chain]
    lappend chains $root $chain
    set start [expr {$end + 1}]
  }
}

# a port buffer beside the pin, for the scan ports that the flow left without one because the RTL
# does not use them
proc port_buffer {block bterm name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] > 0 ? [$box yMin] - 20000 : 20000}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set buffer [port_buffer $block $bterm "[string map {[ _ ] {}} $name]_buffer"]
  set output [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

proc output_net {block inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# the RTL ties each scan output low, so the tie is cut away from the port and the chain's last Q takes its place.
proc drive_scan_out {block name source} {
  set net [[$block findBTerm $name] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set bterm [$block findBTerm $name]
    set buffer [port_buffer $block $bterm "[string map {[ _ ] {}} $name]_buffer"]
    set output [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

set index 0
foreach {root chain} $chains {
  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }
  drive_scan_out $block "scan_out\[$index\]" $previous
  utl::info FLW 942 "scan chain $index: $root, [llength $chain] cells"
  incr index
}
