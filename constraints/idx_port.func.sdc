# Times in ps and loads in fF, as the kit's Liberty.
source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
set shift [expr {$::sdc_mode eq "shift"}]
set period [expr {$shift ? 10000 : 1000}]

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_clk -period $period [get_ports rx_clk]

# Forwarded with the transmit lanes, so its data are timed against this pin.
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift holds scan_en and test_mode high, the functional mode low.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The replay SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# The timing views for the top are written without drivers, because
# write_timing_model adds a clock port's driver to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]
set core_inputs [get_ports {port_id* cfg_timeout* tx_flit_valid tx_flit_start tx_flit_data* rx_tile_ok rx_desc_* scan_in[0]}]
set core_outputs [get_ports {tx_flit_ready rx_tile_start rx_tile_skip rx_tile_abort rx_write_* status_* event_* scan_out[0]}]

if {$shift} {
  # SCAN SHIFT PORTS
  # Every port gets a fifth of the 10 ns period against its own clock.
  set budget [expr {$period / 5}]
  set_input_delay {*}$rx -max $budget [get_ports {rx_data* scan_in[1]}]
  set_input_delay {*}$rx -min 0 [get_ports {rx_data* scan_in[1]}]
  # The capture flops load their scan input while scan_en is high and do
  # not sample rx_data, which drives nothing else, so its paths are not
  # timed in shift.
  set_false_path -from [get_ports rx_data*]
  set_output_delay {*}$rx -max $budget [get_ports {scan_out[1]}]
  set_output_delay {*}$rx -min 0 [get_ports {scan_out[1]}]
  set_input_delay {*}$core -max $budget $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max $budget [concat $core_outputs [get_ports tx_data*]]
  set_output_delay {*}$core -min 0 [concat $core_outputs [get_ports tx_data*]]
} else {
  # PHY RECEIVE, RX_CLK
  # Center aligned, each lane valid 260 ps either side of the rx_clk edge at
  # the pins.
  set_input_delay -clock rx_clk -max 740 [get_ports rx_data*]
  set_input_delay -clock rx_clk -min 260 [get_ports rx_data*]

  # PHY TRANSMIT, TX_CLK
  # Edge aligned: each lane changes within 80 ps of the tx_clk edge at the
  # pins.
  set_output_delay -clock tx_clk -max -80 [get_ports tx_data*]
  set_output_delay -clock tx_clk -min 80 [get_ports tx_data*]

  # Data and forwarded clock leave on the same core_clk edge, so setup and
  # hold are both checked against that edge. This tightens the default
  # checks to the +/-80 ps window and removes none. The lane report
  # measures the same window bit by bit at SS and FF.
  set_multicycle_path -setup 0 -to [get_ports tx_data*]
  set_multicycle_path -hold -1 -to [get_ports tx_data*]

  # PORTS TO THE TOP, CORE_CLK
  # Both sides register these ports. An output leaves a partition flop
  # through its port buffer, under 150 ps at SS, so the partition keeps
  # 300 ps and the top gets 700 ps for the corridor and crossbar stage 1.
  # Inputs reached the partition pins up to 470 ps after the partition's
  # mean register clock at SS in the top's layout (run final_gamboge_idx_4),
  # wire included. Configuration and slot control go straight into
  # registers at the pins and leave the top 650 ps. The transmit flits feed
  # the queue's logic and leave the top 500 ps. The port number, tied at the
  # top, and the scan input keep 300 ps.
  set_input_delay {*}$core -max 650 [get_ports {cfg_timeout* rx_tile_ok rx_desc_*}]
  set_input_delay {*}$core -max 500 [get_ports {tx_flit_valid tx_flit_start tx_flit_data*}]
  set_input_delay {*}$core -max 300 [get_ports {port_id* scan_in[0]}]
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 700 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$rx -max 300 [get_ports {scan_in[1]}]
  set_input_delay {*}$rx -min 0 [get_ports {scan_in[1]}]
  set_output_delay {*}$rx -max 700 [get_ports {scan_out[1]}]
  set_output_delay {*}$rx -min 0 [get_ports {scan_out[1]}]
}

# RESETS
# Asserted asynchronously and released through a reset synchronizer in each
# domain, so only the assertion is timed, within one period.
set reset_inputs [get_ports {core_rst_n rx_rst_n}]
set_max_delay $period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS, RX_CLK TO CORE_CLK
# Gray write pointer into its two-flop synchronizer: one bit changes at a
# time, so its skew is held within one period.
set write_gray [get_cells u_fifo_write.write_gray*]
set write_sync [get_cells u_fifo_read.u_write_pointer_sync.stage1*]
set_max_delay $period -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold -from $write_gray -to $write_sync

# FIFO words are read two core edges after the write pointer moves past
# them at the earliest, so one period bounds the storage to read path.
set storage [get_cells u_fifo_write.storage*]
set_max_delay $period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
set_false_path -hold -from $storage -to [get_clocks core_clk]

# Lane lock into its synchronizer, a level that changes only in training.
set_max_delay $period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells u_lock_sync.stage1]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells u_lock_sync.stage1]

# CROSSINGS, CORE_CLK TO RX_CLK
# Gray read pointer into its two-flop synchronizer, as the write pointer.
set read_gray [get_cells u_fifo_read.read_gray*]
set read_sync [get_cells u_fifo_write.u_read_pointer_sync.stage1*]
set_max_delay $period -ignore_clock_latency -from $read_gray -to $read_sync
set_false_path -hold -from $read_gray -to $read_sync

# Retrain request into its synchronizer, a level held until lock falls.
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_retrain_sync.stage1]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_retrain_sync.stage1]

unset ::sdc_mode
