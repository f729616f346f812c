# ------------------------------------------------------------------------------
# func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is off: the flops take their functional data and the reset synchronizers
# are in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their enables and the scan chains are idle.
set_case_analysis 0 [get_ports scan_en]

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

# Sample ingress
set_input_delay {*}$core -max 2.2 [get_ports {smp_valid smp_channel* smp_i* smp_q*}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_channel* smp_i* smp_q*}]

# Interrogation events
set_input_delay  {*}$core -max 3.1 [get_ports {intg_valid intg_station* intg_time* intg_sync}]
set_input_delay  {*}$core -min 0.0 [get_ports {intg_valid intg_station* intg_time* intg_sync}]
set_output_delay {*}$core -max 3.1 [get_ports intg_ready]
set_output_delay {*}$core -min 0.0 [get_ports intg_ready]

# Reports
set_input_delay  {*}$core -max 3.4 [get_ports rpt_ready]
set_input_delay  {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max 3.4 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data*}]

# Log readout
set_input_delay  {*}$core -max 2.8 [get_ports log_ready]
set_input_delay  {*}$core -min 0.0 [get_ports log_ready]
set_output_delay {*}$core -max 2.8 [get_ports {log_valid log_last log_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {log_valid log_last log_data*}]

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set port [at_mean_arrival reg_clk]

# Register port
set_input_delay  {*}$port -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$port -min 0.0  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$port -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port -min 0.0  [get_ports {reg_ack reg_rdata*}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the core reset
# synchronizer, so its wire to the synchronizer is bounded by one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release on its own edge, so there is no hold
# relation with the pin.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is released through the register port's own synchronizer and is
# bounded like rst_n.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold relation with the pin, as for rst_n.
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------

# scan_in has no budget outside shift and only reaches idle scan inputs of the
# chain heads here, so it is bounded like an asynchronous input.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports scan_in*]
# No hold relation while the chains are idle.
set_false_path -hold -from [get_ports scan_in*]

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

# The request enters clk through a synchronizer and the request bundle is held
# stable under it, so these paths only need to settle within one core period.
set_max_delay 6.25 -ignore_clock_latency -from $front_end -to [get_clocks clk]
# The two clocks have no phase relation, so no hold check applies.
set_false_path -hold -from $front_end -to [get_clocks clk]

# The acknowledge enters reg_clk through a synchronizer and the read data are
# held stable under it, with the same bound as the request.
set_max_delay 6.25 -ignore_clock_latency -from $core_side -to [get_clocks reg_clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from $core_side -to [get_clocks reg_clk]
