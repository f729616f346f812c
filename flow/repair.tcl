# ------------------------------------------------------------------------------
# repair.tcl : slew and load repair of the placement and clock tree stages
# ------------------------------------------------------------------------------

# Slew and load repair with the test ports free. Under the functional case
# analysis their nets carry no slew, so repair left them alone: at run 14's
# placement 6,510 scan enable pins had over 0.5 ns of slew, and sign-off read
# up to 3.2 ns. The new buffers join the region of their loads.
proc repair_design_with_test_ports {} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design
  set_case_analysis 0 $ports
  join_regions
}

# Repair buffers join no region, and legalization puts them in the gaps
# between regions. With the scan enable trees built, run 15's first placement
# had 4,900 more buffers there, and a reset path strung 50 of them over the
# south half of the die (recovery -3.0 ns). A buffer or inverter whose loads
# all lie in one region joins that region, from the leaves of a tree up.
proc join_regions {} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
      set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set groups {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL"} { set groups {}; break }
        dict set groups [$group getName] $group
      }
      if {[dict size $groups] != 1} continue
      [lindex [dict values $groups] 0] addInst $inst
      incr joined
    }
    incr total $joined
    if {!$joined} break
  }
  puts "join_regions: $total buffers joined the region of their loads"
}
