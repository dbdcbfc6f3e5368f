# Gated pair, scan shift mode

create_clock -name clk -period 1000.0 [get_ports clk]
set_propagated_clock [all_clocks]

# Hold the clock gate bypass on, as the shift constraints do
set_case_analysis 1 [get_ports test_mode]

# Port budgets
set_input_delay -clock clk 100.0 [get_ports {enable data_in}]
set_output_delay -clock clk 100.0 [get_ports data_out]
