# marfik_cpi, scan shift

# clocks, both at the shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]

# With test mode on, the clock gates are open, the resets come straight from
# their ports and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_mode]

# Every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# The resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n apb_presetn}]

source constraints/marfik_cpi.boundary.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# core_clk ports: pilot, results, chains 0 to 6
set core_inputs [get_ports {pilot_valid pilot_start pilot_gap[*] pilot_i[*] pilot_q[*] result_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pilot_ready result_valid result_kind[*] result_block[*] result_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# apb_pclk ports: APB, chain 7
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

source constraints/marfik_cpi.crossings.sdc
