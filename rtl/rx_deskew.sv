// Lane capture, deskew and training search of the ten receive lanes.
module rx_deskew (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         retrain,
  input  logic [159:0] rx_data,
  output logic         locked,
  output logic [159:0] word
);

  typedef enum logic [2:0] {
    HOLD,      // retrain request still high
    ARMED,     // wait for the earliest lane's marker
    COLLECT,   // markers of the later lanes
    VERIFY,    // aligned marker in two periods
    LOCK
  } state_t;

  state_t      state;
  logic [2:0]  count;
  logic [1:0]  span;
  logic        confirm;
  logic [9:0]  recorded;
  logic [3:0]  phase  [10];
  logic [1:0]  offset [10];
  logic [1:0]  delay  [10];
  logic [5:0]  silence;      // bit times since the last marker, saturating

  logic [9:0]  marker_seen;
  logic [3:0]  marker_phase [10];
  logic [15:0] marker_ends [10];
  logic [9:0]  marker_aligned;
  logic        any_seen;
  logic        all_aligned;
  logic [15:0] ends;         // marker ends of every lane
  logic [3:0]  first_end;
  logic [3:0]  last_end;
  logic        leading;
  logic        record;

  // LANES
  for (genvar l = 0; l < 10; l++) begin : g_lane
    rx_lane u_lane (
      .clk          (clk),
      .data         (rx_data[16*l +: 16]),
      .phase        (phase[l]),
      .delay        (delay[l]),
      .marker_seen  (marker_seen[l]),
      .marker_phase (marker_phase[l]),
      .marker_ends  (marker_ends[l]),
      .word         (word[16*l +: 16])
    );

    assign marker_aligned[l] = &word[16*l +: 16];
  end

  assign any_seen    = |marker_seen;
  assign all_aligned = &marker_aligned;
  assign record      = (state == ARMED && leading) || (state == COLLECT && count != 3'd3);

  // MARKER SPACING
  always_comb begin
    ends = 16'd0;
    for (int l = 0; l < 10; l++)
      ends = ends | marker_ends[l];
  end

  always_comb begin
    first_end = 4'd0;
    last_end  = 4'd0;
    for (int m = 15; m >= 0; m--)
      if (ends[m])
        first_end = 4'(m);
    for (int m = 0; m < 16; m++)
      if (ends[m])
        last_end = 4'(m);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      silence <= 6'd0;
    else if (any_seen)
      silence <= 6'd15 - 6'(last_end);
    else if (!silence[5])
      silence <= silence + 6'd16;
  end

  // A search starts only at a marker that ends 33 or more bit times after the
  // previous one. Lanes at most 31 bit times apart leave such a gap only ahead
  // of the earliest lane's marker in each 64-bit period, so the delays span at
  // most 31 bits.
  assign leading = any_seen && (silence + 6'(first_end) >= 6'd32);

  // LANE SETTINGS
  // Each lane keeps the phase of its first marker and the cycle it came in.
  // The delays then align every lane with the latest one.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 10; l++) begin
      if (record && marker_seen[l] && !(state == COLLECT && recorded[l])) begin
        phase[l]  <= marker_phase[l];
        offset[l] <= (state == ARMED) ? 2'd0 : count[1:0];
      end
      if (state == COLLECT && count == 3'd3)
        delay[l] <= span - offset[l];
    end
  end

  // SEARCH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state    <= ARMED;
      count    <= 3'd0;
      span     <= 2'd0;
      confirm  <= 1'b0;
      recorded <= 10'd0;
      locked   <= 1'b0;
    end else if (retrain) begin
      state  <= HOLD;
      locked <= 1'b0;
    end else begin
      case (state)
        HOLD:
          state <= ARMED;

        ARMED:
          if (leading) begin
            state    <= COLLECT;
            count    <= 3'd1;
            span     <= 2'd0;
            recorded <= marker_seen;
          end

        COLLECT: begin
          count    <= count + 3'd1;
          recorded <= recorded | marker_seen;
          if (any_seen && count != 3'd3)
            span <= count[1:0];
          if (count == 3'd3) begin
            confirm <= 1'b0;
            count   <= 3'd0;
            // A marker three cycles after the first is beyond the deskew range.
            if (any_seen || recorded != 10'h3FF)
              state <= ARMED;
            else
              state <= VERIFY;
          end
        end

        VERIFY: begin
          count <= count + 3'd1;
          if (!confirm) begin
            if (all_aligned) begin
              confirm <= 1'b1;
              count   <= 3'd1;
            end else if (count == 3'd7) begin
              state <= ARMED;
            end
          end else if (count == 3'd4) begin
            if (all_aligned) begin
              state  <= LOCK;
              locked <= 1'b1;
            end else begin
              state <= ARMED;
            end
          end
        end

        default:
          ;   // LOCK
      endcase
    end
  end

endmodule
