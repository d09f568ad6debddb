source $::env(XPC_ROOT)/flow/capture_bands.tcl
source $::env(XPC_ROOT)/flow/scan_stitch.tcl

# port buffers, band buffers and the stitch add cells, which need their supplies
global_connect
