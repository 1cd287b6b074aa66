# rdo_lane functional constraints

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Mode
# Hold scan_en low so that the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The two-port SRAM has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
# Timing views are written without a driver on clk, because write_timing_model adds its delay to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port budgets
# The budgets file derives every lane port's budget from the top-level wire plan. Until it exists, the stream
# and rate ports take the top's 380 ps and 420 ps plus 60 ps of port buffer and wire, and every other port 400 ps.
set budgets [file join [file dirname [info script]] lane_budgets.tcl]
if {[file exists $budgets]} {
  source $budgets
} else {
  set_input_delay {*}$outside -max 440 [get_ports {se_valid se_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {se_valid se_data[*]}]
  set_output_delay {*}$outside -max 480 [get_ports {se_ready rate_valid rate_value[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {se_ready rate_valid rate_value[*]}]
  set east_inputs [get_ports {rst_n scan_en scan_in[*] fork_* commit_valid commit_addr[*] cmd_done nbr_req_ready nbr_rsp_*}]
  set east_outputs [get_ports {scan_out[*] commit_data[*] lane_idle nbr_req_valid nbr_req_data[*] cu_record[*] bin_costed}]
  set_input_delay {*}$outside -max 400 $east_inputs
  set_input_delay {*}$outside -min 0 $east_inputs
  set_output_delay {*}$outside -max 400 $east_outputs
  set_output_delay {*}$outside -min 0 $east_outputs
}
