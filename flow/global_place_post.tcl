# After global placement
source $::env(PROJECT_ROOT)/flow/tie_share.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
