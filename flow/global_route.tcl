# ------------------------------------------------------------------------------
# global_route.tcl : global routes, repair on them, antennas and fill
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/repair.tcl
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
load_corners $::env(STAGE_IN)

set block [ord::get_db_block]
set guides [file rootname $::env(STAGE_OUT)].guide
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

# Metal2 and Metal3 keep more room for the detailed router, which slows down
# most where the lower layers are crowded. The macro channels are judged on
# the congestion report.
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(ROUTE_MAX_LAYER) $::env(LAYER_ADJUST_UPPER)

global_route -congestion_report_file [file rootname $::env(STAGE_OUT)]_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# No repair of slew and load here: on global routes it strung dozens of
# buffers along the lane reset nets and lost over 3 ns of recovery time
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
join_regions
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The margin leaves room for the wires that detailed routing lengthens
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
join_regions
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Final global routes
# ------------------------------------------------------------------------------

# The incremental routes of the repair left 65 gcell edges over the adjusted
# capacity on run 18, in the middle of the spine; routing all nets again on
# the final placement left one.
# The hook counts the gcell edges that stay over the adjusted capacity, which
# the report below gives, since the congestion report file may stand from an
# earlier pass. The earlier calls' file goes first.
set congestion [file rootname $::env(STAGE_OUT)]_congestion.rpt
file delete $congestion
set overflow_edges [hook_global_route_overflow -congestion_report_file $congestion]
write_guides $guides
check_antennas

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open [file rootname $::env(STAGE_OUT)].rpt w]
puts $report [format "cells          %d" [llength [$block getInsts]]]
puts $report [format "setup slack    %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns      %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold slack     %.3f ns" [sta::worst_slack -min]]
puts $report [format "overflow       %d edges" $overflow_edges]
close $report

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
