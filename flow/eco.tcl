# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

source flow/corners.tcl
set ::clock_tree_built 1
load_corners $::env(STAGE_IN)

set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
read_guides $::env(PNR_DIR)/8_global_route.guide

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill is taken out so that new and resized cells find room, and only the
# nets whose pins change are routed again. Slew and load are not repaired
# here, because that repair strings buffers along the reset nets and cost
# 1.5 ns of recovery time.
remove_fillers
global_route -start_incremental
repair_timing -setup

# Extracted wires leave little to guess, so a smaller hold margin serves and
# costs fewer setup paths
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

detailed_route -output_drc [file rootname $::env(STAGE_OUT)]_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT)

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def $::env(FINAL_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN_TOP).v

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
