# ------------------------------------------------------------------------------
# clock_report.tcl : skew, insertion delay and SRAM clock advance
# ------------------------------------------------------------------------------

source flow/corners.tcl
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
load_corners $::env(STAGE_IN) $corner

set block  [ord::get_db_block]
set report [open $::env(STAGE_OUT) w]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc spread {times} {
  set times [lsort -real $times]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Registers only: clock gates and macros are no sinks of the tree
set arrivals {}
foreach clock {clk reg_clk} {
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[db_inst $cell] getMaster] isBlock]} continue
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} { dict set arrivals $clock [get_full_name $cell] $time }
  }
}

puts $report "Clock arrival at the registers, $corner corner, midway between early and late (ns)"
puts $report [format "%-8s %8s %8s %8s %8s %8s" clock registers min mean max spread]
dict for {clock times} $arrivals {
  lassign [spread [dict values $times]] low mean high
  puts $report [format "%-8s %8d %8.3f %8.3f %8.3f %8.3f" $clock [dict size $times] $low $mean $high [expr {$high - $low}]]
  set means($clock) $mean
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that a timed port reaches, or that reach one, against the mean
# arrival that the port budgets count from
set inputs  [get_ports -quiet {smp_* intg_* rpt_ready log_ready reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports -quiet {intg_ready rpt_valid rpt_data* log_valid log_last log_data* reg_ack reg_rdata*}]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
  lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]

puts $report ""
puts $report "Port registers against the mean arrival of their clock (ns)"
puts $report [format "%-8s %8s %8s %8s %10s" clock registers early late "over 0.3"]
dict for {clock times} $arrivals {
  set early 0.0
  set late  0.0
  set over  0
  set count 0
  foreach name $port_registers {
    if {![dict exists $times $name]} continue
    set offset [expr {[dict get $times $name] - $means($clock)}]
    set early  [expr {min($early, $offset)}]
    set late   [expr {max($late, $offset)}]
    if {abs($offset) > 0.3} { incr over }
    incr count
  }
  puts $report [format "%-8s %8d %8.3f %8.3f %10d" $clock $count $early $late $over]
}

# ------------------------------------------------------------------------------
# SRAM clock advance
# ------------------------------------------------------------------------------

puts $report ""
puts $report "SRAM clock lead over the registers joined to each macro (ns)"
set outside 0
puts $report [format "%-40s %9s %8s %8s %8s" macro registers mean sram lead]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set registers [joined_registers $inst]
  set mean [mean_arrival $registers $corner]
  set sram [clock_arrival [get_pins [$inst getName]/A_CLK] $corner]
  set lead [expr {$mean - $sram}]
  set low  [expr {$::env(SRAM_CLOCK_ADVANCE) - $::env(SRAM_ADVANCE_TOLERANCE)}]
  set high [expr {$::env(SRAM_CLOCK_ADVANCE) + $::env(SRAM_ADVANCE_TOLERANCE)}]
  set band [expr {$lead >= $low && $lead <= $high ? "" : "  outside"}]
  if {$band ne ""} { incr outside }
  puts $report [format "%-40s %9d %8.3f %8.3f %8.3f%s" [$inst getName] [llength $registers] $mean $sram $lead $band]
}
puts $report [format "SRAM leads outside %.2f to %.2f ns: %d" $low $high $outside]
close $report

# ------------------------------------------------------------------------------
# Tool reports
# ------------------------------------------------------------------------------

report_clock_skew
report_clock_latency

# Clock pin slew against the 150 ps limit of the typical corner
set_max_transition 0.150 -clock_path [all_clocks]
report_check_types -max_slew -max_fanout -violators
