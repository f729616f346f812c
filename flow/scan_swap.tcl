# ------------------------------------------------------------------------------
# scan_swap.tcl : flops swapped for their scan versions
# ------------------------------------------------------------------------------

source flow/load.tcl
load_design $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# Plain flop and its scan version, pin for pin but for SCD and SCE
set scan_versions {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The scan flop has two pins more, so each flop is built anew under its own
# name, on its own nets and in its own region.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_versions $plain]} continue
  set master [$db findMaster [dict get $scan_versions $plain]]
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

write_db $::env(STAGE_OUT)
