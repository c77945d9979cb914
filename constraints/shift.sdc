# Balonne-LLR scan shift mode. Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

set scan_period 10000.0

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 50.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Shift mode: both root muxes pass scan_clk, and scan_en opens every regional
# gate and selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# Scan chains, a quarter of scan_clk on each side
set scan_clock [at_mean_arrival scan_clk]
set tester_delay [expr {0.25 * $scan_period}]
set_input_delay {*}$scan_clock -max $tester_delay [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max $tester_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs
# while it shifts, and the specification gives these ports no budget in this
# mode. They keep a delay, so that no port is left without one, and their
# paths are cut.
set functional_inputs [get_ports {mac_tx_data[*] mac_tx_start mac_tx_valid pcs_tx_ready pcs_rx_* ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {mac_tx_ready mac_rx_* pcs_tx_data[*] pcs_tx_tag[*] pcs_tx_start pcs_tx_valid ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$scan_clock -max $tester_delay $functional_inputs
set_input_delay {*}$scan_clock -min 0.0 $functional_inputs
set_output_delay {*}$scan_clock -max $tester_delay $functional_outputs
set_output_delay {*}$scan_clock -min 0.0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# Port reset
# port_rst_n reaches only the recovery check of the reset synchronizer. It is
# bounded to a quarter of scan_clk and has no hold check, as it is no clocked
# input.
set_max_delay -ignore_clock_latency $tester_delay -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]
