# ------------------------------------------------------------------------------
# corners.tcl : timing corners, clock arrivals and SRAM neighbours
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both. A stage behind the
# clock tree sets ::clock_tree_built first, so that the port delays of the SDC
# count from the mean clock arrival.
proc load_corners {db {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(${upper}_LIB)
    read_liberty -corner $corner $::env(SRAM_${upper}_LIB)
  }
  read_db $db
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Rising clock arrival at a pin, midway between early and late, as the port
# budgets count it
proc clock_arrival {pin {corner slow} {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# The database instance of a timer instance, whose name has no escapes
proc db_inst {inst} {
  [ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $inst]]
}

# Registers joined to a macro: its capture registers and those launching into
# its inputs
proc joined_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[[$load getInst] findITerm CLK] ne "NULL" && [$load isInputSignal]} { lappend registers [$load getInst] }
      }
    }
  }
  set inputs [lmap iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    get_pins [$sram getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]
  }]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set inst [db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} { lappend registers $inst }
  }
  lsort -unique $registers
}

proc mean_arrival {insts {corner slow}} {
  set times {}
  foreach inst $insts {
    set time [clock_arrival [get_pins [$inst getName]/CLK] $corner]
    if {$time ne ""} { lappend times $time }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
