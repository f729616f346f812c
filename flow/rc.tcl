# ------------------------------------------------------------------------------
# rc.tcl : wire and via parasitics for estimates and extraction
# ------------------------------------------------------------------------------

source $::env(PLATFORM_RC_FILE)

# Via resistance from the technology LEF
#
# The platform's figures give every via 2 ohms, the technology LEF 20 ohms
# for Via1 to Via4, and sign-off's extraction takes the LEF's. Run 16's
# register read nets to lane 8 crossed 130 to 160 vias each, and at 2 ohms a
# via the router read that path 1.3 ns faster than it did with the LEF's
# figure. The LEF is read again because the platform's figures, once set,
# are kept in the database in place of the LEF's.
set lef_file [open $::env(TECH_LEF)]
set lef [read $lef_file]
close $lef_file

set via_ohms {}
set name ""
foreach line [split $lef \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set cut 0; continue }
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1; continue }
  if {$name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set via_ohms $name $ohms
  }
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} { set name "" }
}

foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "CUT" || ![dict exists $via_ohms $name]} continue
  set below [$layer getLowerLayer]
  if {$below eq "NULL" || [$below getType] ne "ROUTING"} continue
  set_layer_rc -via $name -resistance [expr {[dict get $via_ohms $name] / 1000.0}]
}
