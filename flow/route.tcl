# ------------------------------------------------------------------------------
# route.tcl : detailed routing, extraction and the final DEF
# ------------------------------------------------------------------------------

source flow/corners.tcl
set ::clock_tree_built 1
load_corners $::env(STAGE_IN)

set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
read_guides [file rootname $::env(STAGE_IN)].guide

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set drc_report [file rootname $::env(STAGE_OUT)]_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT)

check_antennas
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $::env(STAGE_OUT)
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$::env(DESIGN).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN).v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set report [open [file rootname $::env(STAGE_OUT)].rpt w]
puts $report [format "cells          %d" [llength [$block getInsts]]]
puts $report [format "setup slack    %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns      %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold slack     %.3f ns" [sta::worst_slack -min]]
close $report

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
