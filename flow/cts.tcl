# ------------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock advance and timing repair
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/repair.tcl
load_corners $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Slew and load
# ------------------------------------------------------------------------------

# Repaired ahead of the tree: behind it, this repair moved the arrivals of
# whole gated branches by up to 1 ns, even with the tree's own cells kept
estimate_parasitics -placement
repair_design_with_test_ports
clear_channels {sg13g2_tie*}
join_regions
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder balances a macro clock pin against the registers, so the
# SRAMs are taken off the clock here and joined to their own earlier branch
# once the trees stand.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
foreach sram $srams { [$sram findITerm A_CLK] disconnect }

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Both clocks enter at the north edge. No skew is spent on purpose, so that
# port registers stay near the mean arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------------------

# The clock slew limit holds at the typical corner, where run 13 had 17
# register pins between 150 and 165 ps. A leaf buffer whose sinks see more
# than CLOCK_LEAF_SLEW at the slow corner, about 0.75 of the typical slew
# later, is given the next size, before the SRAM leads are set.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    set size [lsearch $buffer_sizes [$master getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::env(CLOCK_LEAF_SLEW)} {
      replace_cell [get_cells [[$driver getInst] getName]] [lindex $buffer_sizes [expr {$size + 1}]]
      incr resized
    }
  }
  puts "cts: leaf slew round $round, $resized buffers resized"
  if {!$resized} break
  estimate_parasitics -placement
}
join_regions
detailed_placement

# The capture registers keep their size and place from here on, so that the
# SRAM outputs keep their short wires
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { $inst setDoNotTouch 1 }
  }
}

# ------------------------------------------------------------------------------
# SRAM clock advance
# ------------------------------------------------------------------------------

# Free-running tree nets above a register, from the lowest up to the root,
# each with the arrival at its driver. Nets below a clock gate are dropped,
# because the SRAM clock must never stop.
proc free_branches {register} {
  set branches {}
  set iterm [$register findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend branches [list $net $inst [$driver getMTerm]]
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL"} {
      set branches {}
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} break
  }
  lmap branch $branches {
    lassign $branch net inst mterm
    list $net [clock_arrival [get_pins [$inst getName]/[$mterm getName]]] $inst
  }
}

# The SRAM clock buffer stands beside the branch driver, so that the branch
# sees a short stub, and drives the wire to the macro. The branch is picked
# with 0.35 ns for the buffers on the way, and delay cells ahead of the last
# buffer make up the rest.
set buffer_delay 0.35
set advance      $::env(SRAM_CLOCK_ADVANCE)
set tolerance    $::env(SRAM_ADVANCE_TOLERANCE)

proc lead {sram} {
  expr {[mean_arrival [dict get $::joined $sram]] - [clock_arrival [get_pins [$sram getName]/A_CLK]]}
}

# Takes the cell just ahead of a pin out again
proc remove_trim {clock_pin} {
  set output [$clock_pin getNet]
  set cell   [[$output getFirstOutput] getInst]
  set input  [[$cell findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $clock_pin connect $input
}

# Delays an SRAM clock toward the middle of its band: each round tries every
# trim cell ahead of the buffer at the pin, which keeps the edge sharp, and
# keeps the one that brings the lead nearest the aim, while one does. Run 21,
# which took the largest cells that kept the lead inside the band, left lane
# 3's lead at 0.600 ns, and legalization took it to 0.596 ns.
proc trim {sram} {
  set name   [$sram getName]
  set driver [[[[$sram findITerm A_CLK] getNet] getFirstOutput] getInst]
  set input  [$driver findITerm A]
  set box    [$driver getBBox]
  set place  [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  set cells 0
  while {$cells < 6 && [lead $sram] > $::advance} {
    set error [expr {abs([lead $sram] - $::advance)}]
    set best ""
    foreach cell $::env(CLOCK_TRIM_CELLS) {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/A] \
        -location $place -buffer_name sram_clock_trim -net_name sram_clock_trim
      estimate_parasitics -placement
      set trial [expr {abs([lead $sram] - $::advance)}]
      remove_trim $input
      estimate_parasitics -placement
      if {$trial < $error} {
        set error $trial
        set best $cell
      }
    }
    if {$best eq ""} break
    insert_buffer -buffer_cell $best -load_pins [get_pins [$driver getName]/A] \
      -location $place -buffer_name sram_clock_trim -net_name sram_clock_trim
    estimate_parasitics -placement
    incr cells
  }
  puts [format "cts: %-40s leads its %d registers by %.3f ns, %d trim cells added" \
    $name [llength [dict get $::joined $sram]] [lead $sram] $cells]
}

set joined {}
foreach sram $srams {
  dict set joined $sram [joined_registers $sram]
  set target [expr {[mean_arrival [dict get $joined $sram]] - $advance}]
  set capture [lindex [lsort [lmap inst [dict get $joined $sram] {
    expr {[string match *capture* [$inst getName]] ? [$inst getName] : [continue]}
  }]] 0]

  set chosen ""
  foreach branch [free_branches [$block findInst $capture]] {
    lassign $branch net time driver
    if {$time eq "" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
    set chosen $branch
    if {$time + $buffer_delay <= $target} break
  }
  lassign $chosen net time driver

  # One buffer beside the branch driver takes the wire, one at the macro
  # drives its pin
  [$sram findITerm A_CLK] connect $net
  foreach box [list [$driver getBBox] [[$sram findITerm A_CLK] getBBox]] {
    insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins [get_pins [$sram getName]/A_CLK] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
  }
}
estimate_parasitics -placement
foreach sram $srams { trim $sram }
join_regions
detailed_placement

# ------------------------------------------------------------------------------
# Tree held through repair
# ------------------------------------------------------------------------------

# Repair resizes, buffers and moves the cells of the tree unless they are
# kept, which moved whole units by up to 1.5 ns and undid the SRAM leads.
# Every clock net and its driver stay as built and where they stand, in this
# stage and the later ones.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    [$iterm getInst] setDoNotTouch 1
    [$iterm getInst] setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------

# In shift the scan inputs may change at the clock edge, and the chain heads
# see the clock after the tree's insertion delay: run 13 missed hold there by
# 0.037 ns at the fast corner, and run 14, with one delay cell, by 0.056 ns.
# The functional constraints leave these paths out of hold repair, so each
# scan input gets SCAN_IN_DELAY_CELLS delay cells beside its chain head,
# behind its port buffer, which stays at the port (run 14 put the delay cell
# ahead of it, and the port lost its buffer).
proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set net [[[lindex $iterms 0] getInst] findITerm X]
    set net [$net getNet]
  }
  set loads [input_loads $net]
  set box [[lindex [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : $iterm}
  }] 0] getBBox]
  for {set cell 0} {$cell < $::env(SCAN_IN_DELAY_CELLS)} {incr cell} {
    insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -load_pins $loads \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name scan_in_delay -net_name scan_in_delay
  }
}
join_regions
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------------------------

# The port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers stay beside their leaf buffers, which keeps the clock edges at
# the registers as the tree left them
repair_timing -setup -skip_cell_moves

# Setup repair puts buffers in the macro channels, whose nets then climb
# round the macros at the die edge. Ties and the SRAM hold cells stay there.
clear_channels {sg13g2_tie*}
estimate_parasitics -placement

# Hold into the SRAMs needs a margin, and the fast corner binds
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
join_regions
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $::env(PNR_DIR)/7_cts.rpt w]
puts $report [format "cells          %d" [llength [$block getInsts]]]
puts $report [format "setup slack    %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns      %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold slack     %.3f ns" [sta::worst_slack -min]]
close $report

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
