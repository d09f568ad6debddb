source $::env(XPC_ROOT)/flow/sram_regions.tcl

# SRAM pin cells into the capture band
# Each read data pin's capture register, and the driver of each input pin, stands in the band under its
# macro, within one band depth of the pin along the edge. A driver that also feeds other loads (a write bus
# shared by several macros) gets a buffer of its own in the band, so that no SRAM pin net leaves its band.
# Cells already in place stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(XPC_CAPTURE_BAND) * $dbu)}]
set band_buffer [[ord::get_db] findMaster sg13g2_buf_2]
if {![info exists ::xpc_band_buffers]} { set ::xpc_band_buffers 0 }

# in the band and no further from its pin along the edge than the band is deep
proc in_band {inst pin macro_box band} {
  lassign [inst_point $inst] x y
  lassign [iterm_point $pin] pin_x
  return [expr {$x >= [$macro_box xMin] && $x <= [$macro_box xMax] && abs($x - $pin_x) <= $band
    && $y >= [$macro_box yMin] - $band && $y <= [$macro_box yMin]}]
}

# the legalizer spreads the cells of the end pins, so their targets keep clear of the macro's ends
proc move_to_band {inst pin macro_box band} {
  set width [[$inst getMaster] getWidth]
  set clear [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [iterm_point $pin] x
  set x [expr {min(max($x - $width / 2, [$macro_box xMin] + $clear), [$macro_box xMax] - $clear - $width)}]
  $inst setLocation $x [expr {[$macro_box yMin] - $band / 2}]
  $inst setPlacementStatus PLACED
}

set moved 0
set buffered 0
set unbuffered 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        # A buffer that placement's repair put between a read data pin and its one capture register left the
        # register free to drift, 1,283 um in run 26 (C3's rdata[48]). At placement the register takes the pin
        # again and the buffer goes.
        if {[info exists ::xpc_band_unbuffer] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set buffer_net [[$inst findITerm X] getNet]
          set sinks [lsearch -all -inline -not -exact [$buffer_net getITerms] [$inst findITerm X]]
          if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isSequential]} {
            set sink [lindex $sinks 0]
            $sink disconnect
            $sink connect $net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $buffer_net
            set inst [$sink getInst]
            incr unbuffered
          }
        }
        if {[in_band $inst $pin $macro_box $band]} continue
        move_to_band $inst $pin $macro_box $band
        incr moved
      }
      continue
    }

    set driver [$net getFirstOutput]
    set shared [expr {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"}]
    if {!$shared} {
      set inst [$driver getInst]
      if {[$inst isFixed] || [in_band $inst $pin $macro_box $band]} continue
      move_to_band $inst $pin $macro_box $band
      incr moved
      continue
    }

    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 981 "tie cell [[$driver getInst] getName] drives [llength [$net getITerms]] pins, left in place"
      continue
    }
    set buffer [odb::dbInst_create $block $band_buffer sram_band_buffer_$::xpc_band_buffers]
    set pin_net [odb::dbNet_create $block sram_band_net_$::xpc_band_buffers]
    incr ::xpc_band_buffers
    $pin disconnect
    $pin connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setSourceType TIMING
    move_to_band $buffer $pin $macro_box $band
    incr buffered
  }
}
utl::info FLW 980 "$moved SRAM pin cells moved into their capture bands, $buffered band buffers added, $unbuffered read buffers removed"
