# Balonne-LLR functional mode. Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

set port_period 888.9
set fabric_period 2000.0

# clk_port
create_clock -name clk_port -period $port_period [get_ports clk_port]
set_clock_uncertainty -setup 25.0 [get_clocks clk_port]
set_clock_uncertainty -hold 8.0 [get_clocks clk_port]

# hclk
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 50.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Functional mode: the clock muxes pass clk_port and hclk, and every regional
# gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# MAC interface, clk_port
set port_clock [at_mean_arrival clk_port]
set mac_inputs [get_ports {mac_tx_data[*] mac_tx_start mac_tx_valid}]
set mac_outputs [get_ports {mac_tx_ready mac_rx_data[*] mac_rx_tag[*] mac_rx_start mac_rx_valid}]
set_input_delay {*}$port_clock -max 360.0 $mac_inputs
set_input_delay {*}$port_clock -min 0.0 $mac_inputs
set_output_delay {*}$port_clock -max 360.0 $mac_outputs
set_output_delay {*}$port_clock -min 0.0 $mac_outputs

# PCS interface, clk_port
set pcs_inputs [get_ports {pcs_tx_ready pcs_rx_data[*] pcs_rx_tag[*] pcs_rx_start pcs_rx_valid pcs_rx_uncorrectable}]
set pcs_outputs [get_ports {pcs_tx_data[*] pcs_tx_tag[*] pcs_tx_start pcs_tx_valid}]
set_input_delay {*}$port_clock -max 400.0 $pcs_inputs
set_input_delay {*}$port_clock -min 0.0 $pcs_inputs
set_output_delay {*}$port_clock -max 400.0 $pcs_outputs
set_output_delay {*}$port_clock -min 0.0 $pcs_outputs

# AHB-Lite and interrupt, hclk
# The fabric releases ahb_hresetn in step with hclk, so it is timed as an
# ordinary AHB input and the register block uses it as a synchronous reset.
set fabric_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric_clock -max 1000.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1000.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# Port reset
# port_rst_n is asserted at any time and released through the two-flop reset
# synchronizer, whose recovery check it reaches. It is bounded to one clk_port
# period and has no hold check, as it is no clocked input.
set_max_delay -ignore_clock_latency $port_period -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]

# Scan ports
# The chains carry no functional data, and the specification gives their
# ports a budget in the shift mode alone. Here they are bounded as
# asynchronous ports are, to one clk_port period without clock latency and
# with no hold check. Each chain's ports keep a delay on the clock of its
# flops, so that none is left without one and none makes a crossing: chains
# 0 to 14 hold clk_port flops and chain 15 the hclk flops.
set port_scan_inputs {}
set port_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend port_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend port_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$port_clock -max 0.0 $port_scan_inputs
set_input_delay {*}$port_clock -min 0.0 $port_scan_inputs
set_output_delay {*}$port_clock -max 0.0 $port_scan_outputs
set_output_delay {*}$port_clock -min 0.0 $port_scan_outputs
set_input_delay {*}$fabric_clock -max 0.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 0.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[15]}]

# Scan ports bounded as asynchronous ports, with no hold check
set_max_delay -ignore_clock_latency $port_period -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $port_period -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings between clk_port and hclk
# Every crossing is a two-flop synchronizer or a request and acknowledge
# handshake whose data is held stable until the far side has taken it. Each
# path is bounded by one clk_port period, measured without clock latency, so
# a synchronized word arrives within one cycle of the fastest clock. The hold
# check has no meaning between asynchronous clocks and is cut.
set_max_delay -ignore_clock_latency $port_period -from [get_clocks clk_port] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $port_period -from [get_clocks hclk] -to [get_clocks clk_port]
set_false_path -hold -from [get_clocks clk_port] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_port]
