// Transmit framer: header, CRC and training pattern into the launch flops.
module tx_framer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         send_up,
  input  logic         send_valid,
  input  logic         send_start,
  input  logic [5:0]   send_seq,
  input  logic [127:0] send_data,
  input  logic         ack_valid,
  input  logic         ack_nak,
  input  logic [5:0]   ack_seq,
  input  logic [1:0]   link_code,
  input  logic [11:0]  tx_tile,
  input  logic [11:0]  rx_tile,
  output logic         flit_sent,
  output logic [159:0] tx_data
);

  localparam logic [1:0] CODE_TRAIN = 2'd1;

  logic [1:0]  phase;
  logic        running;        // out of reset at the last edge
  logic        restart;
  logic [1:0]  launch_phase;
  logic [1:0]  code;
  logic [15:0] pattern;
  logic [15:0] header;
  logic [15:0] crc;

  // PATTERN PHASE
  // The pattern restarts at the marker on the first edge of a core reset and
  // after the last flit, so that a TRAIN code word follows at once. The phase
  // has no reset because a long core reset must keep sending whole periods.
  assign restart      = running & ~reset_n;
  assign launch_phase = restart ? 2'd0 : phase;

  always_ff @(posedge clk) begin
    running <= reset_n;
    phase   <= flit_sent ? 2'd0 : launch_phase + 2'd1;
  end

  // TRAINING PATTERN
  assign code = reset_n ? link_code : CODE_TRAIN;

  always_comb begin
    case (launch_phase)
      2'd0:    pattern = 16'hFFFF;
      2'd1:    pattern = {3'b001, 10'd0, code, 1'b0};
      2'd2:    pattern = {3'b010, tx_tile, 1'b0};
      default: pattern = {3'b011, rx_tile, 1'b0};
    endcase
  end

  // FLIT
  assign header = {send_valid, send_start, send_seq, ack_valid, ack_nak, ack_seq};

  crc16_flit u_crc (
    .message ({header, send_data}),
    .crc     (crc)
  );

  // LAUNCH
  assign flit_sent = send_up & reset_n;

  always_ff @(posedge clk)
    tx_data <= flit_sent ? {crc, header, send_data} : {10{pattern}};

endmodule
