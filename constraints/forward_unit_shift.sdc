set period 10000
set port_share 0.30

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift, as the specification defines it: test mode and scan enable both
# high. The capture cycle is no sign-off mode; its paths are timed in func,
# and the flow repairs hold with scan enable free.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM model is typical only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# BOUNDARY ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival core_clk]

set control_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set pixel_inputs [get_ports {pixel_valid pixel_data[*] pixel_first frame_abort}]
set config_inputs [get_ports {config_column_offset[*] config_row_offset[*]}]
set pixel_outputs [get_ports {pixel_ready}]
set spectrum_outputs [get_ports {spectrum_write spectrum_address[*] spectrum_data[*] spectrum_done}]
set scan_outputs [get_ports {scan_out[*]}]

foreach inputs [list $control_inputs $pixel_inputs $config_inputs] {
  set_input_delay {*}$boundary -max [expr {$port_share * $period}] $inputs
  set_input_delay {*}$boundary -min 0 $inputs
}
foreach outputs [list $pixel_outputs $spectrum_outputs $scan_outputs] {
  set_output_delay {*}$boundary -max [expr {$port_share * $period}] $outputs
  set_output_delay {*}$boundary -min 0 $outputs
}
