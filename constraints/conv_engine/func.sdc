# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name pix_clk -period 20.0 [get_ports cam_pclk]
create_clock -name fab_clk -period 16.667 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan flops take their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every domain takes its reset from its own synchronizer.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
source /opt/signoff/sdc.tcl

# PIXEL AND CORE CROSSING
# The pixel FIFO's Gray pointers and held words cross here. One core period bounds the skew between
# the bits of a pointer, and hold is not checked between unrelated clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
# Hold between the unrelated pixel and core clocks has no meaning.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
# The read pointer and the core reset cross into the pixel domain through two-flop synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
# Hold between the unrelated core and pixel clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# FABRIC AND CORE CROSSING
# The request, the acknowledge and the interrupt cross through two-flop synchronizers, and address
# and data are held while the request is up. One core period bounds each path.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between the unrelated fabric and core clocks has no meaning.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The acknowledge, read data and interrupt cross back under the same handshake.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold between the unrelated core and fabric clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# RESET PORTS INTO OTHER DOMAINS
# The raw camera reset clears the pixel FIFO's write pointer at once and reaches the core side only
# through a two-stage synchronizer, while the pointer passes four. The reset must therefore reach its
# synchronizer within two core periods of the pointer's change. The bound counts from the port's own
# 9 ns budget, so 11 ns remain.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cam_rst_n] -to [get_clocks core_clk]

# CAMERA PORT
# Timed against the pixel clock at the pin, as the camera launches from that edge.
set camera_inputs [get_ports {cam_vsync cam_href cam_data[*] cam_rst_n}]
set_input_delay -clock pix_clk -max 9.0 $camera_inputs
set_input_delay -clock pix_clk -min 0.0 $camera_inputs

# REGISTER PORT
set fabric [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 7.5 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 8.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# RESULT STREAM
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.8 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_data[*] res_parity[*] res_last res_valid}]
set_output_delay {*}$core -max 3.3 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# RESET AND TEST PORTS
set test_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {0.25 * 8.333}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max [expr {0.25 * 8.333}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
