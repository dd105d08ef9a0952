// Receive retry: sequence check, NAK and acknowledgement, tile framing and tile pulses.
module rx_retry (
  input  logic        clk,
  input  logic        reset_n,

  // CHECKED WORD
  input  logic        word_flit,
  input  logic        word_error,
  input  logic [15:0] word_header,
  input  logic        link_live,

  // TILES
  input  logic        tile_ok,
  input  logic [11:0] resume_tile,
  output logic        take_start,
  output logic        take_write,
  output logic        tile_start,
  output logic        tile_skip,
  output logic        tile_abort,
  output logic [11:0] tile_number,   // next tile to start or skip

  // RECEIVED ACKNOWLEDGEMENT
  output logic        ack_strobe,
  output logic        ack_valid,
  output logic        ack_nak,
  output logic [5:0]  ack_seq,

  // ACKNOWLEDGEMENT TO SEND
  input  logic        flit_sent,
  output logic        own_ack_valid,
  output logic        own_nak,
  output logic [5:0]  own_ack_seq
);

  logic [5:0] expected;        // E
  logic       nak_outstanding;
  logic       tile_open;
  logic [6:0] flit_count;
  logic       skip_flag;
  logic [1:0] tile_ok_delay;
  logic [2:0] guard;
  logic       abort_delay;

  logic       data_valid;
  logic       start_bit;
  logic       flit_in;
  logic       in_order;
  logic       out_of_order;
  logic       error_in;
  logic       skipping;
  logic       may_pulse;
  logic       refuse;
  logic       take;
  logic       skip_now;
  logic       abort;
  logic       nak;

  assign data_valid = word_header[15];
  assign start_bit  = word_header[14];

  // SEQUENCE
  assign flit_in      = word_flit & link_live;
  assign in_order     = flit_in & data_valid & (word_header[13:8] == expected);
  assign out_of_order = flit_in & data_valid & (word_header[13:8] != expected);
  assign error_in     = word_error & link_live;

  // TILE PERMISSION
  // The top answers a pulse a cycle after counting it, the boundary register
  // adds one and the index unit's descriptor stage two more, so pulses keep
  // five cycles apart. The descriptor passes the boundary register alongside
  // rx_tile_ok, so three cycles high still cover the descriptor stage.
  assign skipping  = skip_flag & (tile_number != resume_tile);
  assign may_pulse = tile_ok & (&tile_ok_delay) & (guard == 3'd0);

  // DECISION
  assign refuse     = in_order & start_bit & (~may_pulse | skipping | tile_open);
  assign take       = in_order & ~refuse;
  assign take_start = take & start_bit;
  assign take_write = take & (start_bit | tile_open);
  assign skip_now   = link_live & skipping & may_pulse;
  assign abort      = tile_open & (~link_live | (in_order & start_bit));
  assign nak        = refuse | ((error_in | out_of_order) & ~nak_outstanding);

  always_ff @(posedge clk) begin
    if (!reset_n || !link_live) begin
      expected        <= 6'd0;
      nak_outstanding <= 1'b0;
      own_ack_valid   <= 1'b0;
      own_ack_seq     <= 6'd63;
      tile_open       <= 1'b0;
      flit_count      <= 7'd0;
    end else begin
      if (take) begin
        expected        <= expected + 6'd1;
        own_ack_valid   <= 1'b1;
        own_ack_seq     <= expected;
        nak_outstanding <= 1'b0;
      end else if (nak) begin
        nak_outstanding <= 1'b1;
      end
      // A tile closes after its 128th flit.
      if (take_start) begin
        tile_open  <= 1'b1;
        flit_count <= 7'd1;
      end else if (take_write) begin
        flit_count <= flit_count + 7'd1;
        if (flit_count == 7'd127)
          tile_open <= 1'b0;
      end else if (abort) begin
        tile_open <= 1'b0;
      end
    end
  end

  // One NAK goes out on the next flit sent for each NAK decided.
  always_ff @(posedge clk) begin
    if (!reset_n)
      own_nak <= 1'b0;
    else
      own_nak <= link_live & (nak | (own_nak & ~flit_sent));
  end

  // TILE PULSES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_number   <= 12'd0;
      skip_flag     <= 1'b1;
      tile_ok_delay <= 2'd0;
      guard         <= 3'd0;
      tile_start    <= 1'b0;
      tile_skip     <= 1'b0;
      abort_delay   <= 1'b0;
      tile_abort    <= 1'b0;
    end else begin
      if (take_start || skip_now)
        tile_number <= tile_number + 12'd1;
      // Set while down, cleared once the resume tile is reached.
      skip_flag     <= ~link_live | skipping;
      tile_ok_delay <= {tile_ok_delay[0], tile_ok};
      if (take_start || skip_now || abort)
        guard <= 3'd5;
      else if (guard != 3'd0)
        guard <= guard - 3'd1;
      tile_start <= take_start;
      tile_skip  <= skip_now;
      // The abort follows the tile's last write out of the index unit.
      abort_delay <= abort;
      tile_abort  <= abort_delay;
    end
  end

  // RECEIVED ACKNOWLEDGEMENT
  always_ff @(posedge clk) begin
    if (!reset_n)
      ack_strobe <= 1'b0;
    else
      ack_strobe <= flit_in;
  end

  always_ff @(posedge clk) begin
    ack_valid <= word_header[7];
    ack_nak   <= word_header[6];
    ack_seq   <= word_header[5:0];
  end

endmodule
