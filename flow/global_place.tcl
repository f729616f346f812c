# ------------------------------------------------------------------------------
# global_place.tcl : first global placement, which the scan chains follow
# ------------------------------------------------------------------------------

source flow/load.tcl
load_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_db $::env(STAGE_OUT)
