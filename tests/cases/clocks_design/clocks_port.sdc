# Times in ps, as the kit's Liberty.
set period 1000

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_clk -period $period [get_ports rx_clk]
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]
set_clock_groups -asynchronous -group {core_clk tx_clk} -group {rx_clk}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# RECEIVE
set_input_delay -clock rx_clk -max [expr {$period - 260}] [get_ports rx_data*]
set_input_delay -clock rx_clk -min 260 [get_ports rx_data*]

# TRANSMIT
# Edge aligned with the forwarded clock, so both checks are on one edge.
set_output_delay -clock tx_clk -max -80 [get_ports tx_data*]
set_output_delay -clock tx_clk -min 80 [get_ports tx_data*]
set_multicycle_path -setup 0 -to [get_ports tx_data*]
set_multicycle_path -hold -1 -to [get_ports tx_data*]

# CORE SIDE
set_input_delay -clock core_clk 300 [get_ports core_in*]
set_output_delay -clock core_clk 300 [get_ports core_out*]
