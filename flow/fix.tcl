# ------------------------------------------------------------------------------
# fix.tcl : last fixes on the routed database, by script
# ------------------------------------------------------------------------------

# The repair rounds of the ECO stage stop where a round loses more in total
# slack than it gains. The misses that sign-off then reads are mended here in
# a few rounds, each timed on parasitics as sign-off extracts them, and only
# the touched nets are routed again.

source flow/corners.tcl
source flow/repair.tcl
set ::clock_tree_built 1
load_corners $::env(STAGE_IN)
source $::env(PNR_HOOKS)
hook_table_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
read_guides $::env(PNR_DIR)/8_global_route.guide

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------

# Sign-off's extraction counts capacitance 12% higher at the slow corner and
# 12% lower at the fast one (the capacitance unit of its SPEF files). On run
# 16 the slow corner's wire-heavy paths read 0.4 ns faster without it.
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(PNR_DIR)/11_fix_nominal.spef
  write_spef $nominal
  foreach corner {slow fast} {
    set scale $::env([string toupper $corner]_CAP_SCALE)
    set spef $::env(PNR_DIR)/11_fix_$corner.spef
    exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $nominal > $spef
    read_spef -corner $corner $spef
  }
  file delete $nominal
}

# Slew and load limits are counted with the test ports free, because sign-off
# reads the scan enable tree's slew in both modes
proc limit_violations {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $test_ports
  return $count
}

proc timing_summary {label} {
  puts [format "fix: %-8s setup %.3f ns, tns %.3f ns, hold %.3f ns, %d pins over slew or load limits" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [limit_violations]]
}

read_corner_parasitics
timing_summary start

# Each cell's master before the fixes, so that changed and new cells are known
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

remove_fillers

# ------------------------------------------------------------------------------
# Shift hold at the chain heads
# ------------------------------------------------------------------------------

# Run 15 missed hold in shift at the fast corner by 0.009 ns, from scan_in[1]
# through its two delay cells. Each scan input gets FIX_SCAN_IN_CELLS more,
# beside its chain head. Shift setup on these paths has over 4 ns to spare.
proc chain_head_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return $net }
    set net [[$inst findITerm X] getNet]
  }
}

global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [chain_head_net $bterm]
  set heads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set box [[lindex $heads 0] getBBox]
  set pins [lmap iterm $heads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  for {set cell 0} {$cell < $::env(FIX_SCAN_IN_CELLS)} {incr cell} {
    insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -load_pins $pins \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name scan_in_fix -net_name scan_in_fix
  }
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Sizing and buffering only, with no cell moved, so that the other paths'
# wires stay as they are. Only new and resized cells are legalized, new
# cells in the region where they stand, and their nets lose their wires and
# are routed again. The margins cover the
# difference between this extraction and sign-off's, which was up to
# 0.07 ns of setup slack on the register read nets of runs 17 to 19.
proc route_touched {before} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
      continue
    }
    lappend touched $inst
  }
  join_regions
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "fix: [llength $touched] cells new or resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(STAGE_OUT)]_route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}

# Slew and load by sizing alone: the driver of each pin over a limit takes
# the next larger cell of its function. Slew and load repair over the whole
# routed design also buffered 170 reset nets against crosstalk on run 19's
# layout and lost 2.4 ns of recovery time.
proc size_up_limit_drivers {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set_case_analysis 0 $test_ports

  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
  }

  set resized 0
  set fixed_size {}
  foreach inst [dict values $drivers] {
    set master [[$inst getMaster] getName]
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set area [get_property $lib_cell area]
    if {![regexp {^(.*)_[0-9]+$} $master -> family]} continue
    set next ""
    foreach cell [get_lib_cells */${family}_*] {
      set name [get_name $cell]
      if {![regexp "^${family}_\[0-9\]+\$" $name] || ![sta::equiv_cells $lib_cell $cell]} continue
      if {[lsearch -glob $::env(DONT_USE_CELLS) $name] >= 0} continue
      set cell_area [get_property $cell area]
      if {$cell_area > $area && ($next eq "" || $cell_area < $next_area)} {
        set next $name
        set next_area $cell_area
      }
    }
    if {$next eq "" || [$inst isDoNotTouch]} {
      lappend fixed_size $inst
      continue
    }
    replace_cell [$inst getName] $next
    incr resized
  }
  puts "fix: [dict size $drivers] drivers of pins over slew or load limits, $resized sized up"

  # A capture register in a macro channel keeps its size, so the loads of its
  # long output net, other than its scan neighbour, get a buffer beside it. On run 35 two log capture registers drove
  # 316 fF to the log readout, over the 300 fF limit.
  if {![info exists ::env(FIX_LIMIT_BUFFER)]} return
  foreach inst $fixed_size {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      set box [$inst getBBox]
      set pins [lmap load [$net getITerms] {
        expr {[$load isOutputSignal] || [[$load getInst] isDoNotTouch] ? [continue] : [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]}
      }]
      insert_buffer -buffer_cell $::env(FIX_STAGE_BUFFER) -load_pins $pins \
        -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
        -buffer_name limit_buffer -net_name limit_buffer
      puts "fix: [$inst getName] drives [$net getName] through a new buffer"
    }
  }
}

# A stage on a late path whose driver has no larger size and takes longer
# than FIX_SLOW_STAGE gets a buffer beside the driver, which then drives only
# the buffer, and the buffer the wire. On run 22's layout a nand2b_2 and a
# nor2_2 of the register read decode took 1.0 and 1.2 ns on 0.27 and 0.14 pF
# into lane 7's tracker clock gate, and setup repair, which buffers and sizes
# on estimated wires, left that path at -0.175 ns.
proc larger_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_[0-9]+$} $master -> family]} { return "" }
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set area [get_property $lib_cell area]
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_\[0-9\]+\$" $name] || ![sta::equiv_cells $lib_cell $cell]} continue
    if {[lsearch -glob $::env(DONT_USE_CELLS) $name] >= 0} continue
    if {[get_property $cell area] > $area} { return $name }
  }
  return ""
}

proc buffer_slow_stages {} {
  set block [ord::get_db_block]
  set buffered {}
  set sized {}
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
              -slack_max $::env(FIX_SETUP_MARGIN) -sort_by_slack]
  foreach end $ends {
    set arrival ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      set late [expr {$arrival ne "" && $time - $arrival > $::env(FIX_SLOW_STAGE)}]
      set arrival $time
      if {!$late || [get_property $pin direction] ne "output"} continue
      set inst [db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      # A slow stage that has a larger size takes it. On run 36 setup repair
      # left two inv_1 on the 2 mm of an event word from lane 0 to the
      # correlator, at 1.2 and 1.7 ns, and sign-off read -0.036 ns there.
      set next [larger_size $inst]
      if {$next ne ""} {
        if {[info exists ::env(FIX_SLOW_STAGE_SIZE)] && ![dict exists $sized [$inst getName]]} {
          dict set sized [$inst getName] $next
          replace_cell [$inst getName] $next
        }
        continue
      }
      # Delay cells are slow on purpose, for hold
      if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      if {[dict exists $buffered [$net getName]]} continue
      # A net that a slow-stage buffer already drives from an earlier round
      # gets no second one: on run 35 five rounds stacked five buffers
      # beside one nand2 of the engine's command path.
      if {[info exists ::env(FIX_SLOW_STAGE_ONCE)] && [llength [$net getITerms]] == 2} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]} }]
        if {[string match slow_stage* [[lindex $loads 0] getName]]} continue
      }
      set box [$inst getBBox]
      dict set buffered [$net getName] [$inst getName]
      insert_buffer -buffer_cell $::env(FIX_STAGE_BUFFER) -net [get_nets [$net getName]] \
        -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
        -buffer_name slow_stage -net_name slow_stage
    }
  }
  dict for {name master} $sized { puts "fix: $name sized up to $master" }
  dict for {net driver} $buffered { puts "fix: $driver drives $net through a new buffer" }
  puts "fix: [dict size $buffered] slow stages buffered"
}

for {set round 1} {$round <= $::env(FIX_ROUNDS)} {incr round} {
  if {$round > 1} {
    read_corner_parasitics
    timing_summary "round $round"
    if {[sta::worst_slack -max] >= $::env(FIX_SETUP_MARGIN) && [sta::worst_slack -min] >= 0
        && [limit_violations] == 0} break
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    global_route -start_incremental
  }
  size_up_limit_drivers
  buffer_slow_stages
  repair_timing -setup -sequence size,buffer -setup_margin $::env(FIX_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  route_touched $before
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas
check_placement -verbose

# The router's checker over the final wiring, fill included
drt::check_drc -output_file [file rootname $::env(STAGE_OUT)]_drc.rpt

write_db $::env(STAGE_OUT)
write_def $::env(FINAL_DIR)/$::env(DESIGN).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN).v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

read_corner_parasitics
timing_summary final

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
