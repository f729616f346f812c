# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc microns {value} {
  upvar #0 dbu dbu
  expr {$value / double($dbu)}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set macros {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set target $::env(CORE_UTILIZATION)
puts [format "utilization   %.1f %% (target %s %%, placed cells over the core less the macros)" $utilization $target]

# A miss stands as an open item under PENDING_KEY in PENDING_FILE, and an item
# that is met must go
set key    $::env(PENDING_KEY)
set listed 0
set pending [open $::env(PENDING_FILE)]
foreach line [split [read $pending] "\n"] {
  if {[string index [string trim $line] 0] ne "#" && [lindex $line 0] eq $key} { set listed 1 }
}
close $pending
set missed [expr {abs($utilization - $target) > $::env(UTILIZATION_TOLERANCE)}]
if {$missed && !$listed} {
  fail [format "utilization %.1f %% is more than %s points from %s %%, and %s is not listed as open" \
    $utilization $::env(UTILIZATION_TOLERANCE) $target $key]
} elseif {$missed} {
  puts [format "open          utilization %.1f %% is more than %s points from %s %%, listed as %s" \
    $utilization $::env(UTILIZATION_TOLERANCE) $target $key]
} elseif {$listed} {
  fail "utilization is within [set ::env(UTILIZATION_TOLERANCE)] points of $target %, so the open item $key must go"
}

set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "outline       %.1f x %.1f um, height over width %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {abs($aspect - 0.75) > 0.05} { fail [format "outline height over width %.3f is not near 3:4" $aspect] }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set channel $::env(CHANNEL_WIDTH)
set channels {}
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  if {$orient ni {R0 MX}} { fail "macro $name is placed $orient, not R0 or MX" }
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
    fail "macro $name stands in no column at the west or east core edge"
  }

  # The pin edge (south in R0, north in MX) faces a free channel
  if {$orient eq "MX"} {
    set lower [$box yMax]
    set upper [expr {$lower + round($channel * $dbu)}]
  } else {
    set upper [$box yMin]
    set lower [expr {$upper - round($channel * $dbu)}]
  }
  set span [list [$box xMin] $lower [$box xMax] $upper]
  lappend channels $span
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$far xMin] < [lindex $span 2] && [$far xMax] > [lindex $span 0] &&
        [$far yMin] < [lindex $span 3] && [$far yMax] > [lindex $span 1]} {
      fail "macro $name has [$other getName] within $channel um of its pin edge"
    }
  }
  if {$lower < [$core yMin] || $upper > [$core yMax]} { fail "macro $name has no channel inside the core" }
}
puts "macros        [llength $macros], [llength $channels] pin edges"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Every channel is under a soft blockage, and only capture registers, SRAM
# hold cells and tie cells stand in it
set blockages [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach span $channels {
  lassign $span x1 y1 x2 y2
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $bx2 >= $x2 && $by1 <= $y1 + $dbu && $by2 >= $y2 - $dbu} { set covered 1 }
  }
  if {!$covered} { fail "channel at y [microns $y1] to [microns $y2] has no soft blockage" }
}

# A capture register takes an SRAM output straight into its D pin
proc capture_register {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

set intruders 0
set captures 0
set strays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set capture [capture_register $inst]
  set box [$inst getBBox]
  set inside 0
  foreach blockage $blockages {
    lassign $blockage x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} { set inside 1 }
  }
  if {$capture && !$inside} {
    if {[incr strays] <= 5} { puts "      capture register [$inst getName] stands outside the channels" }
  } elseif {$capture} {
    incr captures
  } elseif {$inside && ![regexp {^sg13g2_(dlygate|tie)} [$master getName]]} {
    if {[incr intruders] <= 5} { puts "      [$inst getName] ([$master getName]) stands in a channel" }
  }
}
puts "channels      [llength $blockages] keep-outs, $captures capture registers in them"
if {$strays} { fail "$strays capture registers stand outside the channels" }
if {$intruders} { fail "$intruders other cells stand in the channels" }

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

set listed {}
set pin_file [open $::env(PIN_FILE)]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  dict lappend listed $edge $pin
}
close $pin_file

set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set placed_pins 0
dict for {edge pins} $listed {
  set last -1
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { fail "pin $pin of the pin list is no port"; continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set y [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$y} { fail "pin $pin is not on the $edge edge" }
    if {[$box xMin] <= $last} { fail "pin $pin is out of the pin list's order" }
    set last [$box xMin]
    if {[$layer getRoutingLevel] > $max_layer} { fail "pin $pin is on [$layer getName], above $::env(MAX_ROUTING_LAYER)" }
    incr placed_pins
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set found 0
  dict for {edge pins} $listed { if {[$bterm getName] in $pins} { set found 1 } }
  if {!$found} { fail "port [$bterm getName] is not in the pin list" }
}
puts "pins          $placed_pins on their edges in list order"

if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} { fail "signals may be routed on $::env(MAX_ROUTING_LAYER)" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
      fail "net [$net getName] has wire above $::env(MAX_ROUTING_LAYER)"
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan flops and lockup latches reached from a net, through the buffers,
# inverter pairs and hold cells of repair
proc next_stages {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {$master eq $::env(LOCKUP_CELL) && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master] && $pin eq "A"} {
      lappend found {*}[next_stages [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
      lappend found {*}[next_stages [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers and the test_mode gate
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_|and2_)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
      if {[$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops } }

set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set stages [next_stages $net]
  while {[llength $stages] == 1} {
    set inst [lindex $stages 0]
    if {[$inst findITerm SCD] ne "NULL"} { incr length }
    set net [[$inst findITerm Q] getNet]
    set stages [next_stages $net]
  }
  if {[llength $stages] > 1} { fail "chain $chain forks after $length flops" }
  if {![reaches_port $net "scan_out\[$chain\]"]} { fail "chain $chain does not reach scan_out\[$chain\]" }
  lappend lengths $length
}
puts "chains        [llength $lengths], lengths $lengths"
if {[llength $lengths] != $::env(SCAN_CHAINS)} { fail "[llength $lengths] chains, not $::env(SCAN_CHAINS)" }
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "the chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chain lengths differ by more than 2"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
