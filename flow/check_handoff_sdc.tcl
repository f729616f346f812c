# ------------------------------------------------------------------------------
# check_handoff_sdc.tcl : one SDC read back on the hand-off views
# ------------------------------------------------------------------------------

# CHECK_SDC is read at CHECK_CORNER (slow or fast). CHECK_SOURCE=1 marks a
# source SDC of constraints/, which is read as sign-off reads it.
set corner $::env(CHECK_CORNER)
set upper  [string toupper $corner]
set prefix $::env(HANDOFF_DIR)/$::env(DESIGN)
set source_sdc [expr {[info exists ::env(CHECK_SOURCE)] && $::env(CHECK_SOURCE)}]

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

read_liberty $::env(${upper}_LIB)
read_liberty $::env(SRAM_${upper}_LIB)
read_verilog $prefix.v
link_design $::env(DESIGN_TOP)

set spef [glob ${prefix}_${corner}_*.spef]
if {[llength $spef] != 1} { error "check_handoff_sdc: expected one SPEF at $corner, found [llength $spef]" }
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every object query of the SDC that finds nothing is recorded. The timer
# warns of a name that matches nothing, but not of an empty list handed on.
set empty {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 checked_QUERY]]
    if {![llength $found]} { lappend ::empty "QUERY $args" }
    return $found
  }]
}

# A hand-off SDC must stand alone, so any file that it sources fails it.
if {!$source_sdc} {
  rename source checked_source
  proc source {args} { error "the SDC sources [lindex $args end]" }
}

# The source SDC counts its port delays from the mean clock arrival of the
# built tree, as in sign-off.
if {$source_sdc} { set ::clock_tree_built 1 }

sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set messages [sta::redirect_string_end]

if {!$source_sdc} {
  rename source {}
  rename checked_source source
}
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}

if {$source_sdc} { set_propagated_clock [all_clocks] }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set result [open $::env(CHECK_RESULT) w]
if {$failed} { puts $result "error [list $message]" }
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} { puts $result "message [list $line]" }
}
foreach query $empty { puts $result "empty [list $query]" }

# Slacks in ns, rounded to 0.1 ps
proc slack_text {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e29} { return none }
  format %.4f $value
}

puts $result "setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $result "hold [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Reference register of each clock's port delays and its clock arrival. The
# source asks the sign-off helper again, the hand-off SDC names it.
set references {}
if {$source_sdc && [info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} { lappend references [get_name $clock] [get_full_name [lindex $words $at+1]] }
  }
} elseif {!$source_sdc} {
  set file [open $::env(CHECK_SDC)]
  set text [read $file]
  close $file
  foreach {match clock pin} [regexp -all -inline -line -- \
      {-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {![dict exists $references $clock]} { dict set references $clock $pin }
  }
}
dict for {clock name} $references {
  set pin [get_pins $name]
  puts $result "reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# Worst slack at every port, which a changed port delay moves
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  puts $result "port $name [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}
close $result
