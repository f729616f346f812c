# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ------------------------------------------------------------------------------

source flow/load.tcl
load_design $::env(STAGE_IN)

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Scan flops and their domains
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}

set port_domain {}
foreach cell [all_registers -cells -clock reg_clk] {
  dict set port_domain [get_full_name $cell] 1
}
proc domain {inst} {
  upvar #0 port_domain port_domain
  expr {[dict exists $port_domain [string map {\\ ""} [$inst getName]]] ? "reg_clk" : "clk"}
}

# The instance that drives a net, through buffers; empty for a port
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "" }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "NULL" }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# A synchronizer's first stage takes its data from another domain, or its
# reset straight from a pin. A chain must not end on one, because its tail
# would then leave the synchronizer.
proc first_stage {inst} {
  if {[source_of [[$inst findITerm RESET_B] getNet]] eq ""} { return 1 }
  set driver [source_of [[$inst findITerm D] getNet]]
  expr {$driver ni {"" NULL} && [$driver findITerm SCD] ne "NULL" && [domain $driver] ne [domain $inst]}
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Equal counts in vertical bands, west to east. Each chain runs south along
# the west half of its band and back north along the east half, so both ends
# lie near the scan pins on the north edge. Rows of 20 um are swept in turn.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sweep {insts descending} {
  set row [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed [lmap inst $insts {
    lassign [centre $inst] x y
    set band [expr {$y / $row}]
    if {$descending} { set band [expr {-$band}] }
    list $band [expr {$band % 2 ? -$x : $x}] $inst
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A first stage at the end of a list changes place with the last flop before
# it that is none
proc off_end {order} {
  set tail [llength $order]
  while {$tail > 1 && [first_stage [lindex $order [expr {$tail - 1}]]]} { incr tail -1 }
  if {$tail < [llength $order]} {
    set order [concat [lrange $order 0 [expr {$tail - 2}]] [lrange $order $tail end] \
                      [lrange $order [expr {$tail - 1}] [expr {$tail - 1}]]]
  }
  return $order
}

set by_x [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]
set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
set total [llength $by_x]

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set band  [lrange $by_x $first $last]
  set half  [expr {[llength $band] / 2}]
  set order [concat [sweep [lrange $band 0 [expr {$half - 1}]] 1] [sweep [lrange $band $half end] 0]]

  # reg_clk flops lead the chain, ahead of the lockup latch
  set port_flops {}
  set core_flops {}
  foreach inst $order {
    if {[domain $inst] eq "reg_clk"} { lappend port_flops $inst } else { lappend core_flops $inst }
  }

  # Each part ends on a flop that is no first stage: the chain's tail, and
  # the last reg_clk flop, which drives the lockup latch. Run 21's chain 3
  # had the register reset's first stage ahead of its lockup latch.
  lappend orders [concat [off_end $port_flops] [off_end $core_flops]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set group [$other getGroup]
  if {$group ne "NULL"} { $group addInst $inst }
}

set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set tie_master    [$db findMaster sg13g2_tiehi]
set and_master    [$db findMaster sg13g2_and2_1]
set test_mode     [$block findNet test_mode]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]

  # Whatever the RTL hung on the scan input now hangs on the chain tail
  set tail [pin_net [lindex $order end] Q]
  foreach iterm [$scan_in getITerms] {
    $iterm disconnect
    $iterm connect $tail
  }
  [[lindex $order 0] findITerm SCD] connect $scan_in

  # Where the RTL left the scan output constant, the tail reaches it through
  # an AND with test_mode
  set driver [source_of $scan_out]
  if {$driver ni {"" NULL} && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    [$driver findITerm [expr {[string match *tiehi* [[$driver getMaster] getName]] ? "L_HI" : "L_LO"}]] disconnect
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $scan_out
    place_beside $gate [lindex $order end]
  }

  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set current  [lindex $order $index]
    set data [pin_net $previous Q]

    # A lockup latch, open while reg_clk is low, holds the last reg_clk bit for
    # half a period, so the first clk flop cannot take it early
    if {[domain $previous] ne [domain $current]} {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high  [odb::dbNet_create $block "${name}_high"]
      set held  [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      place_beside $latch $previous
      place_beside $tie $previous
      set data $held
      incr lockups
    }
    [$current findITerm SCD] connect $data
  }
  puts [format "chain %d: %5d flops" $chain [llength $order]]
}
puts "scan_stitch: $lockups lockup latches"

global_connect

write_db $::env(STAGE_OUT)
