# After global placement: scan chains by location, then the outer engines'
# nets from the spine
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/ldpc_top/link_nets.tcl
