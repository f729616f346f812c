# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

source flow/corners.tcl
set ::clock_tree_built 1
load_corners $::env(STAGE_IN)

# Timing by the tables on extracted wires, as sign-off's timer reads them.
# Runs 14 to 16 added coupling and a 2% share on late data here, which made
# up for vias counted at 2 ohms; with the LEF's via resistance (rc.tcl) that
# reading was 1.1 ns worse than sign-off's on the lane broadcast nets.
source $::env(PNR_HOOKS)
hook_table_timing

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

# Fill is taken out so that new and resized cells find room. Each round
# repairs setup, hold, slew and load, routes the changed nets again and
# extracts; extracted wires leave little to guess, so a smaller hold margin
# serves and costs fewer setup paths.
remove_fillers
hook_routed_repair $::env(ECO_HOLD_MARGIN) [list \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT)]

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
check_placement -verbose

# The router's checker over the final wiring, fill included
drt::check_drc -output_file [file rootname $::env(STAGE_OUT)]_drc.rpt

# The fix stage that follows writes the final DEF and netlist
write_db $::env(STAGE_OUT)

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
