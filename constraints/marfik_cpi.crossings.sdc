# Asynchronous resets and the APB handshake between apb_pclk and core_clk. Each
# crossing is bounded by one period of the capturing clock and has no hold check.

set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_pclk] period]

# resets
# core_rst_n is asserted asynchronously and released through cpi_reset_sync
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# apb_presetn is asserted asynchronously and released through cpi_reset_sync
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn has no hold relation to apb_pclk
set_false_path -hold -from [get_ports apb_presetn]

# synchronizer first stages
set first_stages [get_pins -hierarchical {*u_first/D}]
# the request into the core, caught by the first stage of u_request_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to $first_stages
# the request has no hold relation to core_clk
set_false_path -hold -from [get_clocks apb_pclk] -to $first_stages
# acknowledge and core-reset status into the APB domain, caught by the first
# stages of u_acknowledge_sync and u_status_sync
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# acknowledge and status have no hold relation to apb_pclk
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# held words
# The bridge's address, data and direction stay still while the request is
# high, and the core copies them two edges after the request arrives.
set access [get_cells {u_apb_bridge.request_addr* u_apb_bridge.request_wdata* u_apb_bridge.request_write*}]
set_max_delay $core_period -ignore_clock_latency -from $access -to [get_clocks core_clk]
# the held access words have no hold relation to core_clk
set_false_path -hold -from $access -to [get_clocks core_clk]
# Read data and error stay still while the acknowledge is high, and the bridge
# takes them two edges after the acknowledge arrives.
set response [get_cells {u_regs.read_data* u_regs.read_error*}]
set_max_delay $apb_period -ignore_clock_latency -from $response -to [get_clocks apb_pclk]
# the held response has no hold relation to apb_pclk
set_false_path -hold -from $response -to [get_clocks apb_pclk]
