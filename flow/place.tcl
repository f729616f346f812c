# ------------------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legalization
# ------------------------------------------------------------------------------

source flow/load.tcl
source flow/repair.tcl
load_design $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Nothing may stand between an SRAM output and its capture register, so the
# output nets are kept from buffering.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# Every port but the clocks meets logic through a buffer of its own.
# buffer_ports leaves out the ports that case analysis holds and the reset;
# run 14 reached sign-off with 18 such ports unbuffered. Those get one each
# here, at the port.
buffer_ports -inputs -outputs
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk reg_clk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $loads -location $place \
      -buffer_name port_buffer -net_name port_buffer
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] -location $place \
      -buffer_name port_buffer -net_name port_buffer
  }
  incr buffered
}
puts "place: $buffered ports buffered besides buffer_ports"

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

# Each SRAM output bit goes straight into its capture register, which stands
# in the channel in front of the pin. The registers of a macro fill the rows
# nearest its pin edge in the order of the pins and are fixed there, so that
# legalization moves neither them nor other cells onto them. Four sites
# between them leave room for a larger size.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_ly [[$block getCoreArea] yMin]
set margin [expr {5 * $dbu}]

# The site at or left of a place, on the rows' grid
set core_lx [[$block getCoreArea] xMin]
proc on_site {x} {
  upvar #0 core_lx core_lx site_width site_width
  expr {$core_lx + ($x - $core_lx) / $site_width * $site_width}
}

set row_orient {}
foreach row [$block getRows] { dict set row_orient [[$row getBBox] yMin] [$row getOrient] }

set by_macro {}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set pin [$iterm getBBox]
      dict lappend by_macro [[$iterm getInst] getName] [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
    }
  }
}

set captures {}
dict for {name entries} $by_macro {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first [expr {$core_ly + int(ceil(double([$box yMax] + $margin - $core_ly) / $row_height)) * $row_height}]
    set step $row_height
  } else {
    set first [expr {$core_ly + int(floor(double([$box yMin] - $margin - $core_ly) / $row_height)) * $row_height - $row_height}]
    set step [expr {-$row_height}]
  }
  set cursors {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry centre inst
    set width [[$inst getMaster] getWidth]
    set last   [on_site [expr {[$box xMax] - $margin - $width}]]
    set wanted [on_site [expr {min($centre - $width / 2, $last)}]]
    for {set row 0} {$row < 8} {incr row} {
      if {$row >= [llength $cursors]} { lappend cursors [on_site [expr {[$box xMin] + $margin + $site_width}]] }
      set x [expr {max($wanted, [lindex $cursors $row])}]
      if {$x <= $last} break
    }
    if {$row == 8} { error "place: no room for the capture registers of $name" }
    set y [expr {$first + $row * $step}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset cursors $row [expr {$x + $width + 4 * $site_width}]
    lappend captures $inst
  }
}
puts "place: [llength $captures] capture registers fixed in their channels"

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en and test_mode are held by case analysis here, yet need buffer trees
repair_design_with_test_ports
detailed_placement

# Legalization may leave repair buffers in a channel, where only capture
# registers, SRAM hold cells and ties belong. Those move to the channel mouth,
# and hard blockages close the channels to them until placement ends.
set closures [lmap box [channel_boxes] {
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
clear_channels

estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement

# Legalization moves some drivers far from their loads, so slew is repaired
# once more on the legal places and timing by sizing alone, since new buffer
# chains there string out along the channel mouths
estimate_parasitics -placement
repair_design_with_test_ports
repair_timing -setup -sequence size
join_regions
detailed_placement

# The capture registers stay fixed in front of their pins. Left free, later
# legalization moved upsized ones up to 500 um away (run 13), which put 97 fF
# on an SRAM output whose limit is 64 fF.
foreach blockage $closures { odb::dbBlockage_destroy $blockage }
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Utilization as the specification defines it: placed standard cells, before
# the clock tree and without fill, over the core less the macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set report [open $::env(PNR_DIR)/6_place.rpt w]
puts $report [format "cells          %d" [llength [$block getInsts]]]
puts $report [format "cell area      %.0f um2" $cell_area]
puts $report [format "macro area     %.0f um2" $macro_area]
puts $report [format "core area      %.0f um2" $core_area]
puts $report [format "utilization    %.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Slack at the slow corner with ideal clocks, recovery and removal included
estimate_parasitics -placement
puts $report [format "setup slack    %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns      %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold slack     %.3f ns" [sta::worst_slack -min]]
close $report

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
