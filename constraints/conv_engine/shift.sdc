# SCAN CLOCKS
# The tester drives one 25 MHz clock into all three clock ports, so the domains are timed together
# and the chains cross between them through lockup latches.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pix_clk -period 40.0 [get_ports cam_pclk]
create_clock -name fab_clk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: scan flops take their scan inputs and clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the raw reset ports reach the registers.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
source /opt/signoff/sdc.tcl

# PORT BUDGETS
set budget [expr {0.25 * 40.0}]
foreach {clock inputs outputs} {
    core_clk {core_rst_n scan_en test_mode scan_in[*] res_ready} {scan_out[*] res_data[*] res_parity[*] res_last res_valid}
    pix_clk {cam_rst_n cam_vsync cam_href cam_data[*]} {}
    fab_clk {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready} {hreadyout hresp hrdata[*] irq}
} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}
