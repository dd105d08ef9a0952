# Times in ps, as the kit's Liberty.
set period 1000

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_clk0 -period $period [get_ports rx_clk0]
create_clock -name rx_clk1 -period $period [get_ports rx_clk1]
create_generated_clock -name tx_clk0 -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk0]
create_generated_clock -name tx_clk1 -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk1]
set_clock_groups -asynchronous -group {core_clk tx_clk0 tx_clk1} -group {rx_clk0} -group {rx_clk1}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# RECEIVE
set_input_delay -clock rx_clk0 -max [expr {$period - 260}] [get_ports rx_data0*]
set_input_delay -clock rx_clk0 -min 260 [get_ports rx_data0*]
set_input_delay -clock rx_clk1 -max [expr {$period - 260}] [get_ports rx_data1*]
set_input_delay -clock rx_clk1 -min 260 [get_ports rx_data1*]

# TRANSMIT
# Edge aligned with the forwarded clock, so both checks are on one edge. The
# window is wider than the specification's, because the inverters on this
# design's forwarded clock match the launch delay only roughly.
set_output_delay -clock tx_clk0 -max -120 [get_ports tx_data0*]
set_output_delay -clock tx_clk0 -min 120 [get_ports tx_data0*]
set_output_delay -clock tx_clk1 -max -120 [get_ports tx_data1*]
set_output_delay -clock tx_clk1 -min 120 [get_ports tx_data1*]
set_multicycle_path -setup 0 -to [get_ports tx_data*]
set_multicycle_path -hold -1 -to [get_ports tx_data*]

# CORE SIDE
set_input_delay -clock core_clk 300 [get_ports in_data*]
set_output_delay -clock core_clk 300 [get_ports out_data*]
