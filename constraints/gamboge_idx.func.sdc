# Times in ps and loads in fF, as the kit's Liberty.
source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
set shift [expr {$::sdc_mode eq "shift"}]
set period [expr {$shift ? 10000 : 1000}]
set reg_period [expr {$shift ? 10000 : 4000}]
set ports {0 1 2 3}

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
foreach p $ports {
  create_clock -name rx_clk$p -period $period [get_ports rx_clk$p]
}

# Each forwarded clock leaves with its transmit lanes, whose data are timed
# against this pin.
foreach p $ports {
  create_generated_clock -name tx_clk$p -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk$p]
}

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

# The reorder SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The timing views are written without drivers, because write_timing_model
# adds a clock port's driver to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set scratchpad_inputs [get_ports {sp_in_valid sp_in_data* sp_out_ready}]
set scratchpad_outputs [get_ports {sp_in_ready sp_out_valid sp_out_data*}]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]

# Chains 0 and 2 + 2p shift on core_clk, 1 on reg_clk, 3 + 2p on rx_clk p.
set chain_clocks [list core_clk reg_clk]
foreach p $ports {
  lappend chain_clocks core_clk rx_clk$p
}

if {$shift} {
  # SCAN SHIFT PORTS
  # Every port gets a fifth of the 10 ns period against its own clock.
  set budget [expr {$period / 5}]
  foreach p $ports {
    set rx [at_mean_arrival rx_clk$p]
    set_input_delay {*}$rx -max $budget [get_ports rx_data$p*]
    set_input_delay {*}$rx -min 0 [get_ports rx_data$p*]
  }
  # The partitions' capture flops load their scan input while scan_en is
  # high and do not sample rx_data, which drives nothing else, so its paths
  # are not timed in shift.
  set_false_path -from [get_ports rx_data*]
  set_input_delay {*}$core -max $budget $scratchpad_inputs
  set_input_delay {*}$core -min 0 $scratchpad_inputs
  set_output_delay {*}$core -max $budget [concat $scratchpad_outputs [get_ports tx_data*]]
  set_output_delay {*}$core -min 0 [concat $scratchpad_outputs [get_ports tx_data*]]
  set_input_delay {*}$reg -max $budget $register_inputs
  set_input_delay {*}$reg -min 0 $register_inputs
  set_output_delay {*}$reg -max $budget $register_outputs
  set_output_delay {*}$reg -min 0 $register_outputs
} else {
  # PHY RECEIVE, RX_CLK0 TO RX_CLK3
  # Center aligned, each lane valid 260 ps either side of the rx_clk edge at
  # the pins.
  foreach p $ports {
    set_input_delay -clock rx_clk$p -max 740 [get_ports rx_data$p*]
    set_input_delay -clock rx_clk$p -min 260 [get_ports rx_data$p*]
  }

  # PHY TRANSMIT, TX_CLK0 TO TX_CLK3
  # Edge aligned: each lane changes within 80 ps of its tx_clk edge at the
  # pins.
  foreach p $ports {
    set_output_delay -clock tx_clk$p -max -80 [get_ports tx_data$p*]
    set_output_delay -clock tx_clk$p -min 80 [get_ports tx_data$p*]
  }

  # Data and forwarded clock leave on the same core_clk edge, so setup and
  # hold are both checked against that edge. This tightens the default
  # checks to the +/-80 ps window and removes none. The lane report
  # measures the same window bit by bit at SS and FF.
  set_multicycle_path -setup 0 -to [get_ports tx_data*]
  set_multicycle_path -hold -1 -to [get_ports tx_data*]

  # SCRATCHPAD, CORE_CLK
  set_input_delay {*}$core -max 400 $scratchpad_inputs
  set_input_delay {*}$core -min 0 $scratchpad_inputs
  set_output_delay {*}$core -max 400 $scratchpad_outputs
  set_output_delay {*}$core -min 0 $scratchpad_outputs

  # REGISTER PORT, REG_CLK
  set_input_delay {*}$reg -max 2000 $register_inputs
  set_input_delay {*}$reg -min 0 $register_inputs
  set_output_delay {*}$reg -max 2000 $register_outputs
  set_output_delay {*}$reg -min 0 $register_outputs
}

# SCAN
# A fifth of each chain's clock period, in both modes.
for {set chain 0} {$chain < 10} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set budget [expr {[get_property [get_clocks $clock] period] / 5}]
  set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Asserted asynchronously and released through a reset synchronizer in each
# domain, the partitions' own included, so only the assertion is timed,
# within one period.
set reset_inputs [get_ports {core_rst_n reg_rst_n rx_rst_n*}]
set_max_delay $period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS, REG_CLK TO CORE_CLK
# The csr request into its two-flop synchronizer, a level of the four-phase
# handshake.
set request_sync [get_cells u_csr_bridge.u_request_sync.stage1*]
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Address and write data are held from before the request rises until after
# the acknowledge, so one core period bounds their skew.
set csr_held [get_cells {u_csr_bridge.core_write* u_csr_bridge.core_address*}]
set_max_delay $period -ignore_clock_latency -from $csr_held -to [get_clocks core_clk]
set_false_path -hold -from $csr_held -to [get_clocks core_clk]

# CROSSINGS, CORE_CLK TO REG_CLK
# The core acknowledge into its two-flop synchronizer.
set acknowledge_sync [get_cells u_csr_bridge.u_acknowledge_sync.stage1*]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# Read data are held in core registers from before the acknowledge rises
# until the request falls, and sampled only once the acknowledge has been
# synchronized.
set read_held [get_cells u_csr_bridge.csr_rdata*]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $read_held
set_false_path -hold -from [get_clocks core_clk] -to $read_held

unset ::sdc_mode
