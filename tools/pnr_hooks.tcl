# ------------------------------------------------------------------------------
# pnr_hooks.tcl : router commands beyond OpenROAD's, for the layout stages
# ------------------------------------------------------------------------------

# Sourced by the layout stages that call them. Each procedure stands for one
# step that OpenROAD has no command for.

# ------------------------------------------------------------------------------
# Timing as sign-off reads it
# ------------------------------------------------------------------------------

# After the constraints: timing by the tables alone, as sign-off's timer reads
# a SPEF file, with no factor on late data and no coupling on top of the
# extracted capacitance. Runs 14 to 16 aimed late data 2% high with coupling,
# which stood in for the via resistance that the platform's figures leave out.
proc hook_table_timing {} {
  set_signoff_aim -placed
}

# ------------------------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------------------------

# Setup, hold, slew and load on extracted wires, in rounds that route and
# extract again and are undone where they lose
proc hook_routed_repair {hold_margin route_args} {
  repair_routed_timing \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args  [list -case_ports] \
    -route_args   $route_args
}

# ------------------------------------------------------------------------------
# Global route overflow
# ------------------------------------------------------------------------------

# A full global route with the given options. Returns the number of gcell
# edges left over the adjusted capacity, read from the router's final
# congestion table and its overflow message; the congestion report file may
# hold an earlier pass. An output that has no final table is an error.
proc hook_global_route_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route -verbose {*}$args} message]
  set text [utl::teeStringEnd]
  if {$failed} { error $message }
  set number {[0-9]+}
  if {![regexp -line "^Total\\s+$number\\s+$number\\s+\[0-9.\]+%\\s+($number)\\s*/\\s*($number)\\s*/\\s*($number)\\s*$" \
          $text -> horizontal vertical total]} {
    error "hook_global_route_overflow: the router printed no final congestion table"
  }
  if {$total == 0} { return 0 }
  if {![regexp "($number) gcell edges exceed the adjusted capacity" $text -> edges]} {
    error "hook_global_route_overflow: congestion $total with no count of gcell edges"
  }
  return $edges
}
