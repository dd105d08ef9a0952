// Port partition: one die-to-die link with its crossing, retry and index unit.
module idx_port (
  // PHY
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [159:0] rx_data,
  output logic         tx_clk,
  output logic [159:0] tx_data,

  // CLOCK, RESET, SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // CONFIGURATION
  input  logic [1:0]   port_id,
  input  logic [11:0]  cfg_timeout,

  // TRANSMIT FLITS
  input  logic         tx_flit_valid,
  input  logic         tx_flit_start,
  input  logic [127:0] tx_flit_data,
  output logic         tx_flit_ready,

  // RECEIVE TILES
  input  logic         rx_tile_ok,
  input  logic [11:0]  rx_desc_g,
  input  logic [11:0]  rx_desc_q0,
  input  logic [31:0]  rx_desc_q,
  output logic         rx_tile_start,
  output logic         rx_tile_skip,
  output logic         rx_tile_abort,
  output logic         rx_write_valid,
  output logic [43:0]  rx_write_position,
  output logic [127:0] rx_write_data,

  // STATUS
  output logic         status_link_up,
  output logic         status_locked,
  output logic [1:0]   status_code,
  output logic         event_link_down,
  output logic         event_replay,
  output logic         event_crc_error
);

  logic              core_reset_n;
  logic              rx_reset_n;
  logic              fifo_reset_in_n;
  logic              fifo_write_reset_n;
  logic              fifo_read_reset_n;

  logic [11:0]       timeout_setting;
  logic              tile_ok;
  logic [11:0]       desc_g;
  logic [11:0]       desc_q0;
  logic [31:0]       desc_q;

  logic              rx_locked;
  logic              retrain_request;
  logic              retrain_sync;
  logic [159:0]      deskew_word;
  logic [5:0][159:0] fifo_storage;
  logic [3:0]        write_gray;
  logic [3:0]        read_gray;
  logic              read_valid;
  logic [159:0]      read_word;

  logic              word_valid;
  logic              word_flit;
  logic              word_pattern;
  logic              word_error;
  logic [15:0]       word_header;
  logic [127:0]      word_data;

  logic              link_up;
  logic              link_live;
  logic [1:0]        link_code;
  logic [11:0]       resume_tx;
  logic [11:0]       resume_rx;
  logic [11:0]       tx_tile;
  logic [11:0]       rx_tile;

  logic              take_start;
  logic              take_write;
  logic              ack_strobe;
  logic              ack_valid;
  logic              ack_nak;
  logic [5:0]        ack_seq;
  logic              own_ack_valid;
  logic              own_nak;
  logic [5:0]        own_ack_seq;
  logic              flit_sent;

  logic              head_valid;
  logic              head_start;
  logic [127:0]      head_data;
  logic              pop;
  logic              send_up;
  logic              send_valid;
  logic              send_start;
  logic [5:0]        send_seq;
  logic [127:0]      send_data;

  // SCAN
  // Chains are stitched by the flow, so scan_in has no load here.
  assign scan_out = 2'b00;

  // RESETS
  // Either reset empties the crossing FIFO on both sides.
  assign fifo_reset_in_n = core_rst_n & rx_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  reset_sync u_fifo_write_reset (
    .clk       (rx_clk),
    .rst_in_n  (fifo_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_write_reset_n)
  );

  reset_sync u_fifo_read_reset (
    .clk       (core_clk),
    .rst_in_n  (fifo_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_read_reset_n)
  );

  // INPUTS FROM THE TOP
  // Registered next to their pins, without a reset so that no logic stands
  // in front of the flops. rx_retry and the index unit allow for the cycle.
  always_ff @(posedge core_clk) begin
    timeout_setting <= cfg_timeout;
    tile_ok         <= rx_tile_ok;
    desc_g          <= rx_desc_g;
    desc_q0         <= rx_desc_q0;
    desc_q          <= rx_desc_q;
  end

  // TRANSMIT CLOCK
  clock_gate u_tx_clock_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  // RECEIVE, RX_CLK
  rx_deskew u_deskew (
    .clk     (rx_clk),
    .reset_n (rx_reset_n),
    .retrain (retrain_sync),
    .rx_data (rx_data),
    .locked  (rx_locked),
    .word    (deskew_word)
  );

  rx_fifo_write u_fifo_write (
    .clk        (rx_clk),
    .reset_n    (fifo_write_reset_n),
    .write      (rx_locked),
    .word       (deskew_word),
    .read_gray  (read_gray),
    .write_gray (write_gray),
    .storage    (fifo_storage)
  );

  cdc_sync u_retrain_sync (
    .clk (rx_clk),
    .d   (retrain_request),
    .q   (retrain_sync)
  );

  // RECEIVE, CORE_CLK
  cdc_sync u_lock_sync (
    .clk (core_clk),
    .d   (rx_locked),
    .q   (status_locked)
  );

  rx_fifo_read u_fifo_read (
    .clk        (core_clk),
    .reset_n    (fifo_read_reset_n),
    .storage    (fifo_storage),
    .write_gray (write_gray),
    .read_gray  (read_gray),
    .read_valid (read_valid),
    .read_word  (read_word)
  );

  rx_check u_check (
    .clk          (core_clk),
    .reset_n      (fifo_read_reset_n),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .word_valid   (word_valid),
    .word_flit    (word_flit),
    .word_pattern (word_pattern),
    .word_error   (word_error),
    .word_header  (word_header),
    .word_data    (word_data)
  );

  link_control u_link (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .locked          (status_locked),
    .word_valid      (word_valid),
    .word_flit       (word_flit),
    .word_pattern    (word_pattern),
    .word_error      (word_error),
    .word_lane       (word_data[15:1]),
    .tx_tile         (tx_tile),
    .rx_tile         (rx_tile),
    .link_up         (link_up),
    .link_live       (link_live),
    .link_code       (link_code),
    .retrain_request (retrain_request),
    .resume_tx       (resume_tx),
    .resume_rx       (resume_rx),
    .last_code       (status_code),
    .event_link_down (event_link_down),
    .event_crc_error (event_crc_error)
  );

  assign status_link_up = link_up;

  rx_retry u_rx_retry (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .word_flit     (word_flit),
    .word_error    (word_error),
    .word_header   (word_header),
    .link_live     (link_live),
    .tile_ok       (tile_ok),
    .resume_tile   (resume_rx),
    .take_start    (take_start),
    .take_write    (take_write),
    .tile_start    (rx_tile_start),
    .tile_skip     (rx_tile_skip),
    .tile_abort    (rx_tile_abort),
    .tile_number   (rx_tile),
    .ack_strobe    (ack_strobe),
    .ack_valid     (ack_valid),
    .ack_nak       (ack_nak),
    .ack_seq       (ack_seq),
    .flit_sent     (flit_sent),
    .own_ack_valid (own_ack_valid),
    .own_nak       (own_nak),
    .own_ack_seq   (own_ack_seq)
  );

  index_unit u_index (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .port_id        (port_id),
    .desc_g         (desc_g),
    .desc_q0        (desc_q0),
    .desc_q         (desc_q),
    .take_start     (take_start),
    .take_write     (take_write),
    .flit_start     (word_header[14]),
    .flit_data      (word_data),
    .write_valid    (rx_write_valid),
    .write_position (rx_write_position),
    .write_data     (rx_write_data)
  );

  // TRANSMIT
  tx_queue u_tx_queue (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .push       (tx_flit_valid),
    .push_start (tx_flit_start),
    .push_data  (tx_flit_data),
    .ready      (tx_flit_ready),
    .head_valid (head_valid),
    .head_start (head_start),
    .head_data  (head_data),
    .pop        (pop)
  );

  tx_retry u_tx_retry (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .timeout      (timeout_setting),
    .link_up      (link_up),
    .resume_tile  (resume_tx),
    .head_valid   (head_valid),
    .head_start   (head_start),
    .head_data    (head_data),
    .pop          (pop),
    .ack_strobe   (ack_strobe),
    .ack_valid    (ack_valid),
    .ack_nak      (ack_nak),
    .ack_seq      (ack_seq),
    .send_up      (send_up),
    .send_valid   (send_valid),
    .send_start   (send_start),
    .send_seq     (send_seq),
    .send_data    (send_data),
    .tile_number  (tx_tile),
    .event_replay (event_replay)
  );

  tx_framer u_framer (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .send_up    (send_up),
    .send_valid (send_valid),
    .send_start (send_start),
    .send_seq   (send_seq),
    .send_data  (send_data),
    .ack_valid  (own_ack_valid),
    .ack_nak    (own_nak),
    .ack_seq    (own_ack_seq),
    .link_code  (link_code),
    .tx_tile    (tx_tile),
    .rx_tile    (rx_tile),
    .flit_sent  (flit_sent),
    .tx_data    (tx_data)
  );

endmodule
