// One receive lane: capture flops, marker search, bit-phase select and word delay.
module rx_lane (
  input  logic        clk,
  input  logic [15:0] data,
  input  logic [3:0]  phase,
  input  logic [1:0]  delay,
  output logic        marker_seen,
  output logic [3:0]  marker_phase,
  output logic [15:0] marker_ends,    // one-hot, newest-word bit where a marker ends
  output logic [15:0] word
);

  logic [15:0] capture;
  logic [15:1] previous;      // bit 0 is never in a window
  logic [30:0] history;
  logic [15:0] shifted [3];   // bit-aligned words, newest first

  // CAPTURE
  always_ff @(posedge clk) begin
    capture  <= data;
    previous <= capture[15:1];
  end

  // Bit 0 is first in time, so the newest bits are at the top of the history.
  assign history = {capture, previous};

  // MARKER SEARCH
  // Every window ends in the newest word. A marker wholly in the older word
  // was found a cycle earlier.
  for (genvar m = 0; m < 16; m++) begin : g_window
    assign marker_ends[m] = &history[m +: 16];
  end

  assign marker_seen = |marker_ends;

  // A run of more than 16 ones (bit errors) shows in several windows; the
  // earliest one is taken, never a mix of their positions.
  always_comb begin
    marker_phase = 4'd0;
    for (int m = 15; m >= 0; m--)
      if (marker_ends[m])
        marker_phase = 4'(m);
  end

  // BIT AND WORD ALIGNMENT
  always_ff @(posedge clk) begin
    shifted[0] <= history[{1'b0, phase} +: 16];
    shifted[1] <= shifted[0];
    shifted[2] <= shifted[1];
  end

  assign word = (delay == 2'd0) ? shifted[0] : ((delay == 2'd1) ? shifted[1] : shifted[2]);

endmodule
