# marfik_cpi, functional mode

# clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

# With test mode off, the clock gates follow their enables, the resets pass
# through their synchronizers and the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/marfik_cpi.boundary.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# pilot input, west, core_clk
set pilot_inputs [get_ports {pilot_valid pilot_start pilot_gap[*] pilot_i[*] pilot_q[*]}]
set_input_delay {*}$core -max 2.9 $pilot_inputs
set_input_delay {*}$core -min 0.0 $pilot_inputs
set_output_delay {*}$core -max 2.9 [get_ports pilot_ready]
set_output_delay {*}$core -min 0.0 [get_ports pilot_ready]

# results, east, core_clk
set result_outputs [get_ports {result_valid result_kind[*] result_block[*] result_data[*]}]
set_input_delay {*}$core -max 3.6 [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]
set_output_delay {*}$core -max 3.6 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# APB, north, apb_pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports, half a period of the chain's clock (chains 0 to 6 core_clk, chain 7 apb_pclk)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.571 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.571 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

source constraints/marfik_cpi.crossings.sdc
