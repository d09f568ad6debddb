source $::env(XPC_ROOT)/flow/capture_bands.tcl
# chains are stitched by location, so the synchronizer stages move first
source $::env(XPC_ROOT)/flow/sync_pairs.tcl
source $::env(XPC_ROOT)/flow/scan_stitch.tcl

# port buffers, band buffers and the stitch add cells, which need their supplies
global_connect
