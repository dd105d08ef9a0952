# CROSSINGS INSIDE EACH PARTITION
# The partition's own SDC times its clock crossings by these exceptions, which
# the top's SDC does not carry. They are applied to every copy, with the copy's
# receive clock.
set period [get_property [get_clocks core_clk] period]
foreach instance $::instances {
  regexp {(\d+)$} $instance -> index
  set rx_clock [get_clocks rx_clk$index]

  set write_gray [get_cells $instance/u_fifo_write.write_gray*]
  set write_sync [get_cells $instance/u_fifo_read.u_write_pointer_sync.stage1*]
  set_max_delay $period -ignore_clock_latency -from $write_gray -to $write_sync
  set_false_path -hold -from $write_gray -to $write_sync

  set storage [get_cells $instance/u_fifo_write.storage*]
  set_max_delay $period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
  set_false_path -hold -from $storage -to [get_clocks core_clk]

  set_max_delay $period -ignore_clock_latency -from $rx_clock -to [get_cells $instance/u_lock_sync.stage1]
  set_false_path -hold -from $rx_clock -to [get_cells $instance/u_lock_sync.stage1]

  set read_gray [get_cells $instance/u_fifo_read.read_gray*]
  set read_sync [get_cells $instance/u_fifo_write.u_read_pointer_sync.stage1*]
  set_max_delay $period -ignore_clock_latency -from $read_gray -to $read_sync
  set_false_path -hold -from $read_gray -to $read_sync

  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $instance/u_retrain_sync.stage1]
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells $instance/u_retrain_sync.stage1]
}
