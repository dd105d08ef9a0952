/^set_propagated_clock \[get_clocks {rx_clk}\]/d
