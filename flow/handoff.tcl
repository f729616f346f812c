# ------------------------------------------------------------------------------
# handoff.tcl : abstract, timing model and parasitics of the block
# ------------------------------------------------------------------------------

# HANDOFF_VIEW is abstract, or the corner of a timing model (slow_1p08V_125C)
set view   $::env(HANDOFF_VIEW)
set prefix $::env(HANDOFF_DIR)/$::env(DESIGN)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is closed over its whole outline, so the top
# reaches it only at the edge pins and the TopMetal1 supply straps.
if {$view eq "abstract"} {
  read_db $::env(STAGE_IN)
  write_abstract_lef -bloat_occupied_layers $prefix.lef
  exit
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

source flow/corners.tcl
set corner [lindex [split $view _] 0]
set ::clock_tree_built 1

# The constraints are read with set_driving_cell skipped. A model can count
# the clock port's driving cell into every arc, and the top gives the block
# drivers of its own.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
load_corners $::env(STAGE_IN) [list $corner]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(PNR_HOOKS)
hook_table_timing

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Capacitance is scaled through the SPEF's capacitance unit at the slow and
# fast corners, as in the fix stage. The typical corner has no factor.
set spef ${prefix}_$view.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
set scale_name [string toupper $corner]_CAP_SCALE
if {[info exists ::env($scale_name)]} {
  exec sed -i -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $::env($scale_name) PF/" $spef
}
read_spef $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN_TOP) ${prefix}_$view.lib
