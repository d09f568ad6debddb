# wire capacitance per layer, fitted to the kit's extraction rules on the routed block of run 7
# (9,769 nets over 50 um, median error 11%). The platform's Metal5 figure was half the extracted one,
# so global-route repair missed the long detours round the SRAMs on Metal5. Sign-off scales the
# nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one, and so does this file.
# Resistances stay the platform's, because set_layer_rc zeroes any that is not given.
set layer_rc {
  Metal2 2.53519E-03 1.417E-04
  Metal3 1.54329E-03 1.578E-04
  Metal4 6.31424E-04 1.437E-04
  Metal5 6.84051E-04 1.783E-04
}
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
}
