# ------------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clocks at 25 MHz in one phase, so the chains may pass
# from reg_clk to clk flops through a lockup latch.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# clk ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs [get_ports {rst_n smp_* intg_valid intg_station* intg_time* intg_sync
                            rpt_ready log_ready scan_in*}]
set core_outputs [get_ports {intg_ready rpt_valid rpt_data* log_valid log_last log_data* scan_out*}]

# Every port has a quarter of the tester period
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set port [at_mean_arrival reg_clk]

set port_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$port -max 10.0 $port_inputs
set_input_delay  {*}$port -min 0.0  $port_inputs
set_output_delay {*}$port -max 10.0 $port_outputs
set_output_delay {*}$port -min 0.0  $port_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------

# Registers of the register port clocked by one clock
proc port_registers {clock} {
  set names {}
  foreach cell [all_registers -cells -clock $clock] {
    set name [get_full_name $cell]
    if {[string match {u_reg_port.*} $name]} { lappend names $name }
  }
  get_cells $names
}

set front_end [port_registers reg_clk]
set core_side [port_registers clk]

# The functional crossings keep their synchronizer bound in this mode too,
# because the two clock trees are not balanced against each other.
set_max_delay 6.25 -ignore_clock_latency -from $front_end -to [get_clocks clk]
# No hold check on the functional crossing into clk.
set_false_path -hold -from $front_end -to [get_clocks clk]

# The same bound on the crossing into reg_clk.
set_max_delay 6.25 -ignore_clock_latency -from $core_side -to [get_clocks reg_clk]
# No hold check on the functional crossing into reg_clk.
set_false_path -hold -from $core_side -to [get_clocks reg_clk]
