# ------------------------------------------------------------------------------
# shift_slack.tcl : scan shift slack of the fixed database
# ------------------------------------------------------------------------------

# The layout stages time the functional constraints only, in which the scan
# inputs have no hold check. This session reads SHIFT_SDC on the fix stage's
# database and its last parasitics, at the slow and fast corners.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  read_liberty -corner $corner $::env(${upper}_LIB)
  read_liberty -corner $corner $::env(SRAM_${upper}_LIB)
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PNR_HOOKS)
hook_table_timing

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The fix stage extracts once more after it writes its database, with each
# corner's capacitance scale, and leaves those files beside it. A file older
# than the database belongs to an earlier run.
foreach corner $corners {
  set spef [file rootname $::env(STAGE_IN)]_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(STAGE_IN)]} {
    error "shift_slack: no parasitics of $::env(STAGE_IN) at the $corner corner ($spef)"
  }
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------------------

# Worst path of one corner and side, as slack, startpoint and endpoint
proc worst_path {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return {none - -} }
  set path [lindex $paths 0]
  list [format "%.3f ns" [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set lines {}
set paths {}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    lassign [worst_path $corner $side] slack start end
    lappend lines [format "%-12s %-5s %s" "$check slack" $corner $slack]
    lappend paths [format "%-12s %-5s %s to %s" "$check path" $corner $start $end]
  }
}

set report [open $::env(STAGE_OUT) w]
puts $report [format "%-18s %s" constraints $::env(SHIFT_SDC)]
puts $report [join $lines \n]
puts $report [join $paths \n]
close $report

# ------------------------------------------------------------------------------
# Tool reports
# ------------------------------------------------------------------------------

foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end
  report_checks -scenes $corner -path_delay min_max -fields {input_pin slew capacitance}
}
