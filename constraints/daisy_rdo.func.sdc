# daisy_rdo functional constraints

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AXI clock
# The flow's repair sessions load both corners, where OpenSTA mixes the corners in a generated clock's latency.
# They set flow_core_clock_only and time the AXI registers by core_clk through the divider's gate instead.
set axi_clock_defined [expr {![info exists ::flow_core_clock_only] || !$::flow_core_clock_only}]
if {$axi_clock_defined} {
  set axi_gate [get_pins -hierarchical *u_clock_divider*u_icg/GCLK]
  # The divider's gate passes every second rising edge of clk with its high phase, so axi_clk is high for 471.5 ps of 1,886 ps.
  # The clock is defined on the gate output, because the tree builder stops at one defined on the enable register.
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate
  set_clock_uncertainty -setup 30 [get_clocks axi_clk]
  set_clock_uncertainty -hold 10 [get_clocks axi_clk]
}

# Mode
# Hold scan_en low so that the scan multiplexers and the divider gate see functional values only.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_2048x39}]
# The master table and neighbor SRAMs have only typical views, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written without a driver on clk, because write_timing_model adds its delay to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# AXI4-Lite slave
# Without axi_clk the budgets count from core_clk, whose next edge comes one core cycle before axi_clk's.
if {$axi_clock_defined} {
  set axi_outside [at_mean_arrival axi_clk]
  set axi_budget 1040
} else {
  set axi_outside $outside
  set axi_budget [expr {1040 - 943}]
}
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Mode decision, reset and scan ports
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match s_axi_* [get_full_name $port]]} {
    lappend core_inputs $port
  }
}
set core_outputs [get_ports * -filter "direction == output && name !~ s_axi_*"]
set_input_delay {*}$outside -max 380 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# Scan inputs in func
# scan_en is held low here, so scan_in reaches only the scan inputs that the multiplexers do not select, and the
# shift paths are timed in scan_shift. Setup from scan_in is false; its hold check stays. The shift simulation
# (scripts/signoff/scan_shift_sim.py) fails when a scan_in port reaches anything but a scan input.
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$outside -max 420 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
