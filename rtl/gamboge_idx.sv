// Gamboge-IDX top: four port partitions around the write crossbar, reorder buffer and drain.
module gamboge_idx (
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // PHY
  input  logic          rx_clk0,
  input  logic          rx_rst_n0,
  input  logic [159:0]  rx_data0,
  output logic          tx_clk0,
  output logic [159:0]  tx_data0,
  input  logic          rx_clk1,
  input  logic          rx_rst_n1,
  input  logic [159:0]  rx_data1,
  output logic          tx_clk1,
  output logic [159:0]  tx_data1,
  input  logic          rx_clk2,
  input  logic          rx_rst_n2,
  input  logic [159:0]  rx_data2,
  output logic          tx_clk2,
  output logic [159:0]  tx_data2,
  input  logic          rx_clk3,
  input  logic          rx_rst_n3,
  input  logic [159:0]  rx_data3,
  output logic          tx_clk3,
  output logic [159:0]  tx_data3,

  // SCRATCHPAD
  input  logic          sp_in_valid,
  input  logic [511:0]  sp_in_data,
  output logic          sp_in_ready,
  output logic          sp_out_valid,
  output logic [511:0]  sp_out_data,
  input  logic          sp_out_ready,

  // REGISTER PORT
  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [15:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,

  // SCAN
  input  logic          scan_en,
  input  logic          test_mode,
  // Chains 0 and 1 are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]    scan_out
);

  logic                  core_reset_n;

  // PARTITION PORTS
  logic [3:0]            tx_flit_valid;
  logic [3:0]            tx_flit_start;
  logic [3:0][127:0]     tx_flit_data;
  logic [3:0]            tx_flit_ready;
  logic [3:0]            rx_tile_ok;
  logic [3:0][11:0]      rx_desc_g;
  logic [3:0][11:0]      rx_desc_q0;
  logic [3:0][31:0]      rx_desc_q;
  logic [3:0]            rx_tile_start;
  logic [3:0]            rx_tile_skip;
  logic [3:0]            rx_tile_abort;
  logic [3:0]            rx_write_valid;
  logic [3:0][43:0]      rx_write_position;
  logic [3:0][127:0]     rx_write_data;
  logic [3:0]            status_link_up;
  logic [3:0]            status_locked;
  logic [3:0][1:0]       status_code;
  logic [3:0]            event_link_down;
  logic [3:0]            event_replay;
  logic [3:0]            event_crc_error;

  // WRITE CROSSBAR
  logic [3:0]            port_slot;
  logic [3:0]            sorted_valid;
  logic [3:0]            sorted_slot;
  logic [3:0][3:0][8:0]  sorted_position;     // [port][group]
  logic [3:0][3:0][31:0] sorted_data;         // [port][group]
  logic [3:0][3:0][8:0]  group_position;      // [group][port]
  logic [3:0][3:0][31:0] group_data;          // [group][port]
  logic [3:0][3:0]       group_write;         // [group][bank / 4]
  logic [3:0][3:0][6:0]  group_address;
  logic [3:0][3:0]       group_half;
  logic [3:0][3:0][31:0] group_write_data;

  // REORDER BUFFER
  logic [15:0]           bank_write;
  logic [15:0][6:0]      bank_write_address;
  logic [15:0]           bank_half;
  logic [15:0][31:0]     bank_write_data;
  logic                  bank_read;
  logic [15:0][6:0]      bank_read_address;
  logic [15:0][63:0]     bank_read_data;

  // SLOTS AND DRAIN
  logic                  queue_valid;
  logic [11:0]           queue_g;
  logic [11:0]           queue_q0;
  logic [31:0]           queue_q;
  logic                  queue_pop;
  logic [2:0]            queue_count;
  logic                  queue_overflow;
  logic [1:0]            slot_claimed;
  logic [1:0][10:0]      slot_offset;
  logic [1:0][6:0]       slot_pairs;
  logic [1:0][1:0]       slot_state;
  logic                  tile_drained;
  logic                  tile_drained_lost;
  logic [11:0]           drain_tile;
  logic                  drain_issue;
  logic                  drain_release;
  logic [15:0]           read_half;
  logic [3:0]            read_rotation;
  logic                  beat_space;
  logic                  beat_valid;
  logic [15:0][31:0]     beat_data;

  // REGISTERS
  logic                  core_request;
  logic                  core_write;
  logic [15:0]           core_address;
  logic [31:0]           core_write_data;
  logic                  core_acknowledge;
  logic [31:0]           core_read_data;
  logic [16:0]           desc_g;
  logic [31:0]           desc_q;
  logic [4:0]            desc_c;
  logic [2:0]            desc_log2m;
  logic                  desc_push;
  logic                  overflow_clear;
  logic [7:0]            tx_gap;
  logic [11:0]           replay_timeout;

  // CORE RESET
  // The partitions take core_rst_n as it is and release it themselves.
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // PORT PARTITIONS
  idx_port u_port0 (
    .rx_clk            (rx_clk0),
    .rx_rst_n          (rx_rst_n0),
    .rx_data           (rx_data0),
    .tx_clk            (tx_clk0),
    .tx_data           (tx_data0),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .port_id           (2'd0),
    .cfg_timeout       (replay_timeout),
    .tx_flit_valid     (tx_flit_valid[0]),
    .tx_flit_start     (tx_flit_start[0]),
    .tx_flit_data      (tx_flit_data[0]),
    .tx_flit_ready     (tx_flit_ready[0]),
    .rx_tile_ok        (rx_tile_ok[0]),
    .rx_desc_g         (rx_desc_g[0]),
    .rx_desc_q0        (rx_desc_q0[0]),
    .rx_desc_q         (rx_desc_q[0]),
    .rx_tile_start     (rx_tile_start[0]),
    .rx_tile_skip      (rx_tile_skip[0]),
    .rx_tile_abort     (rx_tile_abort[0]),
    .rx_write_valid    (rx_write_valid[0]),
    .rx_write_position (rx_write_position[0]),
    .rx_write_data     (rx_write_data[0]),
    .status_link_up    (status_link_up[0]),
    .status_locked     (status_locked[0]),
    .status_code       (status_code[0]),
    .event_link_down   (event_link_down[0]),
    .event_replay      (event_replay[0]),
    .event_crc_error   (event_crc_error[0])
  );

  idx_port u_port1 (
    .rx_clk            (rx_clk1),
    .rx_rst_n          (rx_rst_n1),
    .rx_data           (rx_data1),
    .tx_clk            (tx_clk1),
    .tx_data           (tx_data1),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .port_id           (2'd1),
    .cfg_timeout       (replay_timeout),
    .tx_flit_valid     (tx_flit_valid[1]),
    .tx_flit_start     (tx_flit_start[1]),
    .tx_flit_data      (tx_flit_data[1]),
    .tx_flit_ready     (tx_flit_ready[1]),
    .rx_tile_ok        (rx_tile_ok[1]),
    .rx_desc_g         (rx_desc_g[1]),
    .rx_desc_q0        (rx_desc_q0[1]),
    .rx_desc_q         (rx_desc_q[1]),
    .rx_tile_start     (rx_tile_start[1]),
    .rx_tile_skip      (rx_tile_skip[1]),
    .rx_tile_abort     (rx_tile_abort[1]),
    .rx_write_valid    (rx_write_valid[1]),
    .rx_write_position (rx_write_position[1]),
    .rx_write_data     (rx_write_data[1]),
    .status_link_up    (status_link_up[1]),
    .status_locked     (status_locked[1]),
    .status_code       (status_code[1]),
    .event_link_down   (event_link_down[1]),
    .event_replay      (event_replay[1]),
    .event_crc_error   (event_crc_error[1])
  );

  idx_port u_port2 (
    .rx_clk            (rx_clk2),
    .rx_rst_n          (rx_rst_n2),
    .rx_data           (rx_data2),
    .tx_clk            (tx_clk2),
    .tx_data           (tx_data2),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .port_id           (2'd2),
    .cfg_timeout       (replay_timeout),
    .tx_flit_valid     (tx_flit_valid[2]),
    .tx_flit_start     (tx_flit_start[2]),
    .tx_flit_data      (tx_flit_data[2]),
    .tx_flit_ready     (tx_flit_ready[2]),
    .rx_tile_ok        (rx_tile_ok[2]),
    .rx_desc_g         (rx_desc_g[2]),
    .rx_desc_q0        (rx_desc_q0[2]),
    .rx_desc_q         (rx_desc_q[2]),
    .rx_tile_start     (rx_tile_start[2]),
    .rx_tile_skip      (rx_tile_skip[2]),
    .rx_tile_abort     (rx_tile_abort[2]),
    .rx_write_valid    (rx_write_valid[2]),
    .rx_write_position (rx_write_position[2]),
    .rx_write_data     (rx_write_data[2]),
    .status_link_up    (status_link_up[2]),
    .status_locked     (status_locked[2]),
    .status_code       (status_code[2]),
    .event_link_down   (event_link_down[2]),
    .event_replay      (event_replay[2]),
    .event_crc_error   (event_crc_error[2])
  );

  idx_port u_port3 (
    .rx_clk            (rx_clk3),
    .rx_rst_n          (rx_rst_n3),
    .rx_data           (rx_data3),
    .tx_clk            (tx_clk3),
    .tx_data           (tx_data3),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .port_id           (2'd3),
    .cfg_timeout       (replay_timeout),
    .tx_flit_valid     (tx_flit_valid[3]),
    .tx_flit_start     (tx_flit_start[3]),
    .tx_flit_data      (tx_flit_data[3]),
    .tx_flit_ready     (tx_flit_ready[3]),
    .rx_tile_ok        (rx_tile_ok[3]),
    .rx_desc_g         (rx_desc_g[3]),
    .rx_desc_q0        (rx_desc_q0[3]),
    .rx_desc_q         (rx_desc_q[3]),
    .rx_tile_start     (rx_tile_start[3]),
    .rx_tile_skip      (rx_tile_skip[3]),
    .rx_tile_abort     (rx_tile_abort[3]),
    .rx_write_valid    (rx_write_valid[3]),
    .rx_write_position (rx_write_position[3]),
    .rx_write_data     (rx_write_data[3]),
    .status_link_up    (status_link_up[3]),
    .status_locked     (status_locked[3]),
    .status_code       (status_code[3]),
    .event_link_down   (event_link_down[3]),
    .event_replay      (event_replay[3]),
    .event_crc_error   (event_crc_error[3])
  );

  // LINK SCHEDULER
  link_scheduler u_link_scheduler (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sp_in_valid (sp_in_valid),
    .sp_in_data  (sp_in_data),
    .sp_in_ready (sp_in_ready),
    .gap_cycles  (tx_gap),
    .flit_ready  (tx_flit_ready),
    .flit_valid  (tx_flit_valid),
    .flit_start  (tx_flit_start),
    .flit_data   (tx_flit_data)
  );

  // CROSSBAR STAGE 1
  write_crossbar_sort u_sort0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_valid     (rx_write_valid[0]),
    .write_position  (rx_write_position[0]),
    .write_data      (rx_write_data[0]),
    .write_slot      (port_slot[0]),
    .sorted_valid    (sorted_valid[0]),
    .sorted_slot     (sorted_slot[0]),
    .sorted_position (sorted_position[0]),
    .sorted_data     (sorted_data[0])
  );

  write_crossbar_sort u_sort1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_valid     (rx_write_valid[1]),
    .write_position  (rx_write_position[1]),
    .write_data      (rx_write_data[1]),
    .write_slot      (port_slot[1]),
    .sorted_valid    (sorted_valid[1]),
    .sorted_slot     (sorted_slot[1]),
    .sorted_position (sorted_position[1]),
    .sorted_data     (sorted_data[1])
  );

  write_crossbar_sort u_sort2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_valid     (rx_write_valid[2]),
    .write_position  (rx_write_position[2]),
    .write_data      (rx_write_data[2]),
    .write_slot      (port_slot[2]),
    .sorted_valid    (sorted_valid[2]),
    .sorted_slot     (sorted_slot[2]),
    .sorted_position (sorted_position[2]),
    .sorted_data     (sorted_data[2])
  );

  write_crossbar_sort u_sort3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_valid     (rx_write_valid[3]),
    .write_position  (rx_write_position[3]),
    .write_data      (rx_write_data[3]),
    .write_slot      (port_slot[3]),
    .sorted_valid    (sorted_valid[3]),
    .sorted_slot     (sorted_slot[3]),
    .sorted_position (sorted_position[3]),
    .sorted_data     (sorted_data[3])
  );

  // CROSSBAR STAGE 2
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int port = 0; port < 4; port++) begin
        group_position[group][port] = sorted_position[port][group];
        group_data[group][port]     = sorted_data[port][group];
      end
    end
  end

  write_crossbar_group u_group0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_valid    (sorted_valid),
    .port_slot     (sorted_slot),
    .port_position (group_position[0]),
    .port_data     (group_data[0]),
    .bank_write    (group_write[0]),
    .bank_address  (group_address[0]),
    .bank_half     (group_half[0]),
    .bank_data     (group_write_data[0])
  );

  write_crossbar_group u_group1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_valid    (sorted_valid),
    .port_slot     (sorted_slot),
    .port_position (group_position[1]),
    .port_data     (group_data[1]),
    .bank_write    (group_write[1]),
    .bank_address  (group_address[1]),
    .bank_half     (group_half[1]),
    .bank_data     (group_write_data[1])
  );

  write_crossbar_group u_group2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_valid    (sorted_valid),
    .port_slot     (sorted_slot),
    .port_position (group_position[2]),
    .port_data     (group_data[2]),
    .bank_write    (group_write[2]),
    .bank_address  (group_address[2]),
    .bank_half     (group_half[2]),
    .bank_data     (group_write_data[2])
  );

  write_crossbar_group u_group3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_valid    (sorted_valid),
    .port_slot     (sorted_slot),
    .port_position (group_position[3]),
    .port_data     (group_data[3]),
    .bank_write    (group_write[3]),
    .bank_address  (group_address[3]),
    .bank_half     (group_half[3]),
    .bank_data     (group_write_data[3])
  );

  // REORDER BUFFER
  // Bank group j holds banks j, j + 4, j + 8 and j + 12.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int row = 0; row < 4; row++) begin
        bank_write[4*row+group]         = group_write[group][row];
        bank_write_address[4*row+group] = group_address[group][row];
        bank_half[4*row+group]          = group_half[group][row];
        bank_write_data[4*row+group]    = group_write_data[group][row];
      end
    end
  end

  reorder_buffer u_reorder_buffer (
    .clk           (core_clk),
    .write_enable  (bank_write),
    .write_address (bank_write_address),
    .write_half    (bank_half),
    .write_data    (bank_write_data),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

  // TILE SLOTS
  descriptor_queue u_descriptor_queue (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .push           (desc_push),
    .desc_g         (desc_g),
    .desc_q         (desc_q),
    .desc_c         (desc_c),
    .desc_log2m     (desc_log2m),
    .pop            (queue_pop),
    .head_valid     (queue_valid),
    .head_g         (queue_g),
    .head_q0        (queue_q0),
    .head_q         (queue_q),
    .overflow_clear (overflow_clear),
    .count          (queue_count),
    .overflow       (queue_overflow)
  );

  slot_control u_slot_control (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .tile_start        (rx_tile_start),
    .tile_skip         (rx_tile_skip),
    .tile_abort        (rx_tile_abort),
    .write_valid       (sorted_valid),
    .write_slot        (sorted_slot),
    .port_slot         (port_slot),
    .queue_valid       (queue_valid),
    .queue_g           (queue_g),
    .queue_q0          (queue_q0),
    .queue_q           (queue_q),
    .queue_pop         (queue_pop),
    .tile_ok           (rx_tile_ok),
    .desc_g            (rx_desc_g),
    .desc_q0           (rx_desc_q0),
    .desc_q            (rx_desc_q),
    .drain_slot        (drain_tile[0]),
    .drain_issue       (drain_issue),
    .drain_release     (drain_release),
    .slot_claimed      (slot_claimed),
    .slot_offset       (slot_offset),
    .slot_pairs        (slot_pairs),
    .slot_state        (slot_state),
    .tile_drained      (tile_drained),
    .tile_drained_lost (tile_drained_lost)
  );

  // DRAIN
  drain_control u_drain_control (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .slot_claimed  (slot_claimed),
    .slot_offset   (slot_offset),
    .slot_pairs    (slot_pairs),
    .drain_tile    (drain_tile),
    .drain_issue   (drain_issue),
    .drain_release (drain_release),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_half     (read_half),
    .read_rotation (read_rotation),
    .beat_space    (beat_space),
    .beat_valid    (beat_valid)
  );

  read_rotator u_read_rotator (
    .clk           (core_clk),
    .read_data     (bank_read_data),
    .read_half     (read_half),
    .read_rotation (read_rotation),
    .beat_data     (beat_data)
  );

  egress_buffer u_egress_buffer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .drain_issue  (drain_issue),
    .beat_space   (beat_space),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .sp_out_valid (sp_out_valid),
    .sp_out_data  (sp_out_data),
    .sp_out_ready (sp_out_ready)
  );

  // REGISTER PORT
  csr_bridge u_csr_bridge (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  register_file u_register_file (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request           (core_request),
    .access_write      (core_write),
    .access_address    (core_address),
    .access_write_data (core_write_data),
    .acknowledge       (core_acknowledge),
    .read_data         (core_read_data),
    .desc_g            (desc_g),
    .desc_q            (desc_q),
    .desc_c            (desc_c),
    .desc_log2m        (desc_log2m),
    .desc_push         (desc_push),
    .overflow_clear    (overflow_clear),
    .queue_count       (queue_count),
    .queue_overflow    (queue_overflow),
    .tx_gap            (tx_gap),
    .replay_timeout    (replay_timeout),
    .link_up           (status_link_up),
    .locked            (status_locked),
    .link_code         (status_code),
    .link_down_event   (event_link_down),
    .replay_event      (event_replay),
    .crc_error_event   (event_crc_error),
    .tile_drained      (tile_drained),
    .tile_drained_lost (tile_drained_lost),
    .slot_state        (slot_state),
    .drain_tile        (drain_tile)
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[1:0] = 2'b00;

endmodule
