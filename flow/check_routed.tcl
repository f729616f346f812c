# ------------------------------------------------------------------------------
# check_routed.tcl : routed database against supply, wiring and macro rules
# ------------------------------------------------------------------------------

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set drc_report $::env(DRC_REPORT)
set failures {}

proc fail {kind text} {
  global failures
  puts "FAIL  $text"
  lappend failures $kind
}

# ------------------------------------------------------------------------------
# Self-test faults
# ------------------------------------------------------------------------------

# With CHECK_FAULTS set, one fault of each kind is planted in the database as
# read, and the run passes only if every kind is then reported.
set planted {}
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} { $iterm disconnect; break }
    }
    lappend planted supply
    break
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} continue
    odb::dbWire_destroy [$net getWire]
    lappend planted wiring
    break
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
    lappend planted macro
    break
  }
  set drc_report [file rootname $drc_report]_planted.rpt
  set planted_file [open $drc_report w]
  puts $planted_file "violation type: Short"
  puts $planted_file "\tsrcs: net:planted"
  puts $planted_file "\tbbox = (0.0, 0.0) - (1.0, 1.0) on Layer Metal2"
  close $planted_file
  lappend planted drc
  puts "planted       $planted"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] is on no $type net" }
    }
  }
}
puts "supplies      $open_supplies supply pins off their nets"
if {$open_supplies} { fail supply "$open_supplies supply pins are not connected" }

foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} message]} { fail supply "grid of $name: $message" }
}

# ------------------------------------------------------------------------------
# Signal wiring
# ------------------------------------------------------------------------------

set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {[incr unrouted] <= 5} { puts "      net [$net getName] has no wire" }
  } else {
    incr routed
  }
}
puts "wiring        $routed nets routed, $unrouted without wire"
if {$unrouted} { fail wiring "$unrouted nets are not routed" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macro "macro $name lies outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { fail macro "macro $name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail macro "macro $name is [$inst getPlacementStatus], not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$far xMin] < [$box xMax] && [$far xMax] > [$box xMin] && [$far yMin] < [$box yMax] && [$far yMax] > [$box yMin]} {
      fail macro "macro $name overlaps [$other getName]"
    }
  }
}
puts "macros        [llength $macros] checked"

# ------------------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------------------

if {![file exists $drc_report]} {
  fail drc "no router violation report $drc_report"
} else {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "router        $violations violations in $drc_report"
  if {$violations} { fail drc "$violations router violations" }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $planted]} {
  set missed [lmap kind $planted { if {$kind in $failures} continue; set kind }]
  if {[llength $missed]} {
    puts "check_routed: planted faults not found: $missed"
    exit 1
  }
  puts "check_routed: every planted fault found"
  exit 0
}
if {[llength $failures]} {
  puts "check_routed: [llength $failures] failures"
  exit 1
}
puts "check_routed: pass"
