{
  "top": "idx_port",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/index_unit.sv",
    "rtl/link_control.sv",
    "rtl/reset_sync.sv",
    "rtl/crc16_flit.sv",
    "rtl/rx_check.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_fifo_read.sv",
    "rtl/rx_fifo_write.sv",
    "rtl/rx_retry.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_queue.sv",
    "rtl/replay_ram.sv",
    "rtl/tx_retry.sv",
    "rtl/idx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gamboge_idx_tb",
    "files": [
      "rtl/csr_bridge.sv",
      "rtl/descriptor_queue.sv",
      "rtl/drain_control.sv",
      "rtl/egress_buffer.sv",
      "rtl/link_scheduler.sv",
      "rtl/read_rotator.sv",
      "rtl/register_file.sv",
      "rtl/reorder_ram.sv",
      "rtl/reorder_buffer.sv",
      "rtl/slot_control.sv",
      "rtl/write_crossbar_group.sv",
      "rtl/write_crossbar_sort.sv",
      "rtl/gamboge_idx.sv",
      "tb/gamboge_idx_ref.sv",
      "tb/gamboge_idx_tb_pkg.sv",
      "tb/far_die.sv",
      "tb/scratchpad_model.sv",
      "tb/csr_driver.sv",
      "tb/egress_scoreboard.sv",
      "tb/gamboge_idx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=galois +seed=2",
      "+test=link_errors +seed=3",
      "+test=far_errors +seed=13",
      "+test=skew +seed=4",
      "+test=skew +seed=10",
      "+test=resets +seed=5",
      "+test=reset_steps +seed=6",
      "+test=reset_steps +seed=12",
      "+test=registers +seed=7",
      "+test=drain +seed=8",
      "+test=link_drop +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gamboge_idx_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/idx_port/config.mk",
    "sdc": [
      "constraints/idx_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
