/^set_max_delay -ignore_clock_latency\\$/{
N
N
/u_lock_sync\.stage1/d
}
