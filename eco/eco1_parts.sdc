# CORE CLOCK
create_clock -name core_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# PORTS
# The parts join registers and released logic inside the core domain. The released next values
# arrive late in the cycle and the new values go straight to register inputs.
set_input_delay -clock core_clk 2.0 [all_inputs -no_clocks]
set_input_delay -clock core_clk 5.0 [get_ports -quiet {*_d *_d[*]}]
set_output_delay -clock core_clk 0.5 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
