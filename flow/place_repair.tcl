# Supply pins of new cells
# Cells added by repair come without supply connections, so the global rules are applied again.
global_connect

# Repair after legalization
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

detailed_placement
optimize_mirroring
global_connect
utl::info FLW 940 "Placement violations [check_placement -verbose]."

# Placed timing
# With both corners loaded, the worst setup slack is the slow corner's.
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
close $report
report_worst_slack -max
report_tns -max
