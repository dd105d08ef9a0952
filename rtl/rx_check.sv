// Classifies each word read from the crossing FIFO as a flit, a pattern word or an error.
module rx_check (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         read_valid,
  input  logic [159:0] read_word,
  output logic         word_valid,
  output logic         word_flit,
  output logic         word_pattern,
  output logic         word_error,
  output logic [15:0]  word_header,
  output logic [127:0] word_data
);

  logic [15:0] crc;
  logic [15:0] lane0;
  logic        crc_match;
  logic [9:1]  lane_equal;
  logic        pattern_value;
  logic        pattern;
  logic        flit_held;
  logic        pattern_held;

  // CRC
  crc16_flit u_crc (
    .message (read_word[143:0]),
    .crc     (crc)
  );

  assign crc_match = crc == read_word[159:144];

  // PATTERN
  assign lane0 = read_word[15:0];

  for (genvar l = 1; l < 10; l++) begin : g_lane
    assign lane_equal[l] = read_word[16*l +: 16] == lane0;
  end

  always_comb begin
    case (lane0[15:13])
      3'b111:  pattern_value = lane0 == 16'hFFFF;
      3'b001:  pattern_value = (lane0[12:3] == 10'd0) && (lane0[2:1] != 2'd0) && !lane0[0];
      3'b010:  pattern_value = !lane0[0];
      3'b011:  pattern_value = !lane0[0];
      default: pattern_value = 1'b0;
    endcase
  end

  assign pattern = (&lane_equal) & pattern_value;

  // CHECKED WORD
  // Storage is sampled only for a word that the write pointer has announced.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      flit_held                <= crc_match;
      pattern_held             <= ~crc_match & pattern;
      {word_header, word_data} <= read_word[143:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      word_valid <= 1'b0;
    else
      word_valid <= read_valid;
  end

  assign word_flit    = word_valid & flit_held;
  assign word_pattern = word_valid & pattern_held;
  assign word_error   = word_valid & ~flit_held & ~pattern_held;

endmodule
