# ------------------------------------------------------------------------------
# repair.tcl : slew and load repair of the placement and clock tree stages
# ------------------------------------------------------------------------------

# Slew and load repair with the test ports free. Under the functional case
# analysis their nets carry no slew, so repair left them alone: at run 14's
# placement 6,510 scan enable pins had over 0.5 ns of slew, and sign-off read
# up to 3.2 ns.
proc repair_design_with_test_ports {} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design
  set_case_analysis 0 $ports
  join_regions
}

# Repair cells join no region, or the region of the unit they were sized in,
# wherever they stand. Legalization then pulls a region's cells back into it
# and pushes the others out, so run 22's placement moved 6,900 cells by over
# 100 um, up to 1.96 mm, and undid the repair of the register read bus
# (+0.27 ns before legalization, -8.1 ns after). Each cell that stands in a
# region joins it, and a cell in the space between regions leaves its group,
# so that legalization has only short moves left.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  set left   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set target "NULL"
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set target $group; break }
    }
    set current [$inst getGroup]
    if {$current eq "NULL" && $target eq "NULL"} continue
    if {$current ne "NULL" && $target ne "NULL" && [$current getName] eq [$target getName]} continue
    if {$current ne "NULL"} { $current removeInst $inst }
    if {$target ne "NULL"} {
      $target addInst $inst
      incr joined
    } else {
      incr left
    }
  }
  puts "join_regions: $joined cells joined the region they stand in, $left left their region"
}

# The macro channels, which the soft blockages mark
proc channel_boxes {} {
  lmap blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} continue
    $blockage getBBox
  }
}

# Movable cells in a channel, other than those that KEEP names, move to its
# mouth on the core side
proc clear_channels {{keep {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels [channel_boxes]
  set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set kept 0
    foreach pattern $keep { if {[string match $pattern [$master getName]]} { set kept 1 } }
    if {$kept} continue
    set cell [$inst getBBox]
    foreach box $channels {
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
          [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        if {[$box xMin] < $middle} {
          $inst setLocation [expr {[$box xMax] + 5 * $dbu}] [$cell yMin]
        } else {
          $inst setLocation [expr {[$box xMin] - 5 * $dbu - [$master getWidth]}] [$cell yMin]
        }
        incr moved
        break
      }
    }
  }
  puts "clear_channels: $moved cells moved out of the channels"
}
