// Link bring-up: link codes, link state, retrain request and tile resume numbers.
module link_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        locked,          // lane lock, synchronized
  input  logic        word_valid,
  input  logic        word_flit,
  input  logic        word_pattern,
  input  logic        word_error,
  input  logic [15:1] word_lane,       // pattern word
  input  logic [11:0] tx_tile,
  input  logic [11:0] rx_tile,
  output logic        link_up,
  output logic        link_live,       // up after this cycle
  output logic [1:0]  link_code,
  output logic        retrain_request,
  output logic [11:0] resume_tx,
  output logic [11:0] resume_rx,
  output logic [1:0]  last_code,
  output logic        event_link_down,
  output logic        event_crc_error
);

  localparam logic [1:0] CODE_TRAIN    = 2'd1;
  localparam logic [1:0] CODE_LOCKED   = 2'd2;
  localparam logic [1:0] CODE_SEE_LOCK = 2'd3;

  logic        far_code_seen;
  logic        far_tx_seen;
  logic        far_rx_seen;
  logic [11:0] far_tx;
  logic [11:0] far_rx;
  logic [3:0]  error_run;
  logic        see_lock_sent;   // SEE_LOCK sent in the last cycle, link down
  logic [5:0]  guard_count;

  logic        is_code;
  logic        is_tx;
  logic        is_rx;
  logic [1:0]  code_in;
  logic        sending_train;
  logic        far_ready;
  logic        going_up;
  logic        going_down;
  logic        error_limit;     // 16th CRC error in a row
  logic        withdraw;
  logic        guard;

  // Later of two tile numbers, by the sign of their difference.
  function automatic logic [11:0] later(input logic [11:0] a, input logic [11:0] b);
    return (b - a) >= 12'd2048 ? a : b;
  endfunction

  // RECEIVED PATTERN
  assign is_code = word_pattern & (word_lane[15:13] == 3'b001);
  assign is_tx   = word_pattern & (word_lane[15:13] == 3'b010);
  assign is_rx   = word_pattern & (word_lane[15:13] == 3'b011);
  assign code_in = word_lane[2:1];

  // SENT CODE
  assign sending_train = ~locked | retrain_request;
  assign far_ready     = far_code_seen & far_tx_seen & far_rx_seen;
  assign link_code     = sending_train ? CODE_TRAIN : (far_ready ? CODE_SEE_LOCK : CODE_LOCKED);

  // LINK STATE
  assign going_up   = ~link_up & ~sending_train & far_ready &
                      (word_flit | (is_code & (code_in == CODE_SEE_LOCK)));
  assign error_limit = word_error & (error_run == 4'd15);
  assign going_down  = link_up &
                       (~locked | (is_code & (code_in != CODE_SEE_LOCK)) | error_limit);
  assign link_live  = (link_up & ~going_down) | going_up;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up         <= 1'b0;
      retrain_request <= 1'b0;
      error_run       <= 4'd0;
      event_link_down <= 1'b0;
      event_crc_error <= 1'b0;
      last_code       <= 2'd0;
    end else begin
      link_up         <= link_live;
      // Held until the lock status has fallen. While down, 16 CRC errors in
      // a row mean that the lanes locked at a wrong bit phase or delay.
      retrain_request <= (retrain_request | going_down | (~link_up & error_limit)) & locked;
      event_link_down <= going_down;
      event_crc_error <= word_error;
      if (is_code)
        last_code <= code_in;
      // Counted while up and while down with the lanes locked.
      if (going_down || (!link_up && sending_train))
        error_run <= 4'd0;
      else if (word_error)
        error_run <= error_run + 4'd1;
      else if (word_valid)
        error_run <= 4'd0;
    end
  end

  // SESSION GUARD
  // A side that ends a session, by a link drop or by ceasing to send SEE_LOCK
  // while down (CRC error, far TRAIN code, lost lock, retrain), may have far
  // pattern words of before the far side came up still on their way. For 64
  // cycles from then, and from a core reset, it marks no far code or tile
  // number as received: longer than the round trip, so every far pattern
  // word recorded after it was sent after the far side received this side's
  // first word since the end, and no flit of a far session that this side's
  // LOCKED or TRAIN code ends can bring the link up.
  assign withdraw = see_lock_sent & ~link_up & (link_code != CODE_SEE_LOCK);
  assign guard    = withdraw | (guard_count != 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      see_lock_sent <= 1'b0;
      guard_count   <= 6'd63;
    end else begin
      see_lock_sent <= ~link_up & (link_code == CODE_SEE_LOCK);
      if (withdraw || going_down)
        guard_count <= 6'd63;
      else if (guard_count != 6'd0)
        guard_count <= guard_count - 6'd1;
    end
  end

  // FAR SIDE STATE
  // Collected afresh after each link drop and while this side sends TRAIN. A
  // CRC error while down clears it too, since the lost word may have been a
  // far TRAIN code, and so does the session guard.
  always_ff @(posedge clk) begin
    if (!reset_n || link_up || sending_train || word_error || guard) begin
      far_code_seen <= 1'b0;
      far_tx_seen   <= 1'b0;
      far_rx_seen   <= 1'b0;
    end else if (is_code) begin
      far_code_seen <= code_in != CODE_TRAIN;
      if (code_in == CODE_TRAIN) begin
        far_tx_seen <= 1'b0;
        far_rx_seen <= 1'b0;
      end
    end else begin
      if (is_tx)
        far_tx_seen <= far_tx_seen | far_code_seen;
      if (is_rx)
        far_rx_seen <= far_rx_seen | far_code_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      far_tx    <= 12'd0;
      far_rx    <= 12'd0;
      resume_tx <= 12'd0;
      resume_rx <= 12'd0;
    end else if (!link_up) begin
      if (is_tx)
        far_tx <= word_lane[12:1];
      if (is_rx)
        far_rx <= word_lane[12:1];
      resume_tx <= later(tx_tile, far_rx);
      resume_rx <= later(far_tx, rx_tile);
    end
  end

endmodule
