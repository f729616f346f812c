# ------------------------------------------------------------------------------
# load.tcl : libraries, database, constraints and wire models
# ------------------------------------------------------------------------------

proc load_design {db} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_SLOW_LIB)
  read_db $db
  read_sdc $::env(FUNC_SDC)
  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}
