# ------------------------------------------------------------------------------
# handoff.tcl : abstract, timing models, parasitics and SDC of the block
# ------------------------------------------------------------------------------

# HANDOFF_VIEW is abstract, sdc, or the corner of a timing model
# (slow_1p08V_125C)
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
# Constraints of one mode
# ------------------------------------------------------------------------------

# HANDOFF_SDC is the mode's source (constraints/func.sdc). Its port delays
# count from the register nearest the mean clock arrival, which the sign-off
# helper picks while the SDC is read. The hand-off copy names that register.
if {$view eq "sdc"} {
  set corners {slow fast}
  define_corners {*}$corners
  foreach corner $corners {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(${upper}_LIB)
    read_liberty -corner $corner $::env(SRAM_${upper}_LIB)
  }
  read_db $::env(STAGE_IN)

  # The register is picked on the hand-off parasitics of both corners, so it
  # lies near the mean at each. A session of one corner picks its own
  # register, a few ps away in arrival (Integration Notes, section 5.4).
  foreach corner $corners {
    read_spef -corner $corner [glob ${prefix}_${corner}_*.spef]
  }
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # With two corners loaded, write_sdc names the slow library in every
  # set_driving_cell, which a session with other libraries cannot find. The
  # name is taken out, so the cell is found in the libraries of the reader.
  set sdc $::env(HANDOFF_DIR)/[file tail $::env(HANDOFF_SDC)]
  write_sdc -no_timestamp $sdc
  exec sed -i -e {s/^set_driving_cell -library [^ ]* /set_driving_cell /} $sdc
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
