# ------------------------------------------------------------------------------
# synth.tcl : synthesis of the flat block to kit cells
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set sources  $::env(DESIGN_FILES)
set sdc      $::env(SYNTH_SDC)
set netlist  $::env(SYNTH_NETLIST)
set threads  $::env(THREADS)

set_thread_count $threads

# Slow corner; the macro's view comes last because the first file sets the units
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)

# Without the technology LEF the wire load model of the Liberty is used, which
# doubles the area of a block of this size.
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(SRAM_LEF)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Tri-state, bus-hold and antenna cells serve no logic. The clock gates stay
# barred from inference; the instantiated ones are kept as written.
set_dont_use {sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
              sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Design rules and register policy
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal registers
# stay, so that the sign-off comparison with the RTL pairs every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimized across module borders and then grouped back into its
# modules, so that the flat netlist names every cell by its unit's path.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
link_design $top

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

# The estimate of the layout counts the 5% late derate of the constraints, so
# that slack is not traded for area that placement then has to win back.
set_layout_estimate -figures {derate 0.05}

# The inner stages guide the equivalence check of the placed netlist
synthesize -effort medium -stages [file join [file dirname $netlist] stages]
report_cell_usage -flat
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 -format end
write_netlist -flat -paths $netlist
