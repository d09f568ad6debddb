set ::xpc_band_unbuffer 1
source $::env(XPC_ROOT)/flow/capture_bands.tcl
unset ::xpc_band_unbuffer
# chains are stitched by location, so the synchronizer stages move first
source $::env(XPC_ROOT)/flow/sync_pairs.tcl
source $::env(XPC_ROOT)/flow/scan_stitch.tcl

# Spares come after the stitch, so that no chain takes them. The script runs at the global level, because its
# procs share its variables and hook scripts are sourced inside a proc.
uplevel #0 [list source $::env(XPC_ROOT)/flow/spares.tcl]

# port buffers, band buffers, the stitch and the spares add cells, which need their supplies
global_connect
