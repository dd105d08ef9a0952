package gamboge_idx_ref;

  // LINK CODES AND PATTERN
  localparam int CODE_TRAIN    = 1;
  localparam int CODE_LOCKED   = 2;
  localparam int CODE_SEE_LOCK = 3;

  localparam logic [15:0] MARKER = 16'hFFFF;

  localparam int TILE_ELEMENTS = 2048;
  localparam int TILE_FLITS    = 128;
  localparam int WINDOW        = 63;

  typedef enum int {
    WORD_FLIT,
    WORD_MARKER,
    WORD_CODE,
    WORD_TX_TILE,
    WORD_RX_TILE,
    WORD_ERROR
  } word_kind_t;

  // CRC-16
  logic [15:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic logic [15:0] crc16_bitwise(input logic [143:0] message);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 143; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic void build_crc_table();
    logic [15:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 16'(index) << 8;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
      crc_table[index] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [15:0] crc16(input logic [15:0] header, input logic [127:0] flit);
    logic [143:0] message;
    logic [15:0]  crc;
    if (!crc_table_ready)
      build_crc_table();
    message = {header, flit};
    crc = 16'hFFFF;
    for (int byte_index = 17; byte_index >= 0; byte_index--)
      crc = crc_table[crc[15:8] ^ message[8*byte_index +: 8]] ^ {crc[7:0], 8'h00};
    return crc;
  endfunction

  function automatic logic [159:0] frame(input logic [15:0] header, input logic [127:0] flit);
    return {crc16(header, flit), header, flit};
  endfunction

  // PATTERN WORDS
  function automatic logic [15:0] code_word(input int code);
    return 16'h2000 + 16'(2 * code);
  endfunction

  function automatic logic [15:0] tx_tile_word(input int tile);
    return 16'h4000 + 16'(2 * (tile & 4095));
  endfunction

  function automatic logic [15:0] rx_tile_word(input int tile);
    return 16'h6000 + 16'(2 * (tile & 4095));
  endfunction

  function automatic logic [15:0] pattern_word(input int phase, input int code, input int tx_tile,
                                               input int rx_tile);
    case (phase & 3)
      0:       return MARKER;
      1:       return code_word(code);
      2:       return tx_tile_word(tx_tile);
      default: return rx_tile_word(rx_tile);
    endcase
  endfunction

  function automatic logic [159:0] all_lanes(input logic [15:0] word);
    return {10{word}};
  endfunction

  // Flits are told from pattern words by the CRC alone, so the CRC is tried first.
  function automatic word_kind_t classify(input logic [159:0] word, output int value);
    logic [15:0] lane;
    value = 0;
    if (crc16(word[143:128], word[127:0]) == word[159:144])
      return WORD_FLIT;
    lane = word[15:0];
    if (word != all_lanes(lane))
      return WORD_ERROR;
    if (lane == MARKER)
      return WORD_MARKER;
    if (lane[0] || lane[15])
      return WORD_ERROR;
    value = int'(lane[12:1]);
    case (lane[14:13])
      2'b01: begin
        if (value >= CODE_TRAIN && value <= CODE_SEE_LOCK)
          return WORD_CODE;
        return WORD_ERROR;
      end
      2'b10:   return WORD_TX_TILE;
      2'b11:   return WORD_RX_TILE;
      default: return WORD_ERROR;
    endcase
  endfunction

  // Tile numbers are 12 bits and compared by the sign of the difference.
  function automatic int later_tile(input int a, input int b);
    return (((a - b) & 4095) < 2048) ? a : b;
  endfunction

  // INDEX LAW
  function automatic int q0_of(input int c, input int g, input int log_m);
    return ((c * g) >> log_m) & 4095;
  endfunction

  function automatic int element_of(input int flit, input int port, input int coefficient);
    return 16 * flit + 4 * port + coefficient;
  endfunction

  function automatic int stored_position(input int g, input int element);
    return ((g & 4095) * element) & 2047;
  endfunction

  function automatic bit negated(input int g, input int q0, input int element);
    return (((q0 + (g & 4095) * element) & 4095) >= 2048);
  endfunction

  function automatic int egress_position(input int g, input int q0, input int element);
    return (q0 + (g & 4095) * element) & 2047;
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value, input logic [31:0] q);
    return (value == 0) ? 32'd0 : q - value;
  endfunction

  // DRAIN ORDER
  function automatic int egress_beat_of(input int position);
    return position >> 4;
  endfunction

  function automatic int egress_lane_of(input int position);
    return position & 15;
  endfunction

  // STIMULUS DATA
  function automatic logic [31:0] mix32(input logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] hash4(input int unsigned a, input int unsigned b,
                                        input int unsigned c, input int unsigned d);
    logic [31:0] h;
    h = mix32(a ^ 32'h9E37_79B9);
    h = mix32(h ^ b);
    h = mix32(h ^ (c * 32'h0001_0003));
    h = mix32(h ^ d);
    return h;
  endfunction

  // Coefficients sent by the far dies. Zero and q - 1 are made frequent on purpose.
  function automatic logic [31:0] element_value(input int unsigned seed, input int tile,
                                                input int element, input logic [31:0] q_min);
    logic [31:0] h;
    h = hash4(seed, 32'h0E1E_0000 + 32'(tile & 4095), 32'(element), 32'h5EED);
    case (h[3:0])
      4'd0:    return 32'd0;
      4'd1:    return q_min - 1;
      4'd2:    return 32'd1;
      default: return mix32(h) % q_min;
    endcase
  endfunction

  function automatic logic [127:0] far_flit(input int unsigned seed, input int tile, input int flit,
                                            input int port, input logic [31:0] q_min);
    logic [127:0] data;
    for (int k = 0; k < 4; k++)
      data[32*k +: 32] = element_value(seed, tile, element_of(flit, port, k), q_min);
    return data;
  endfunction

  function automatic logic [127:0] ingress_flit(input int unsigned seed, input int epoch,
                                                input int tile, input int beat, input int port);
    logic [127:0] data;
    for (int k = 0; k < 4; k++)
      data[32*k +: 32] = hash4(seed ^ 32'h1A6E_5500, 32'(epoch * 4096 + tile), 32'(beat),
                               32'(4 * port + k));
    return data;
  endfunction

  // PRNG
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(input int unsigned seed);
    rng_state = mix32(seed ^ 32'hA5A5_0F0F) | 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  // SELF-CHECK
  // The stated example CRC, the table against the bitwise form, and no pattern word read as a flit.
  function automatic string self_check();
    logic [159:0] word;
    int           value;
    if (crc16(16'h0000, 128'h0) != 16'h45AB)
      return "CRC of the idle flit is not 0x45AB";
    for (int i = 0; i < 64; i++) begin
      word = '0;
      for (int part = 0; part < 5; part++)
        word[32*part +: 32] = hash4(i, part, 7, 11);
      if (crc16(word[143:128], word[127:0]) != crc16_bitwise(word[143:0]))
        return "CRC table disagrees with the bitwise CRC";
    end
    for (int n = 0; n < 4096; n++) begin
      if (classify(all_lanes(tx_tile_word(n)), value) != WORD_TX_TILE || value != n)
        return "transmit tile word misread";
      if (classify(all_lanes(rx_tile_word(n)), value) != WORD_RX_TILE || value != n)
        return "receive tile word misread";
    end
    for (int code = CODE_TRAIN; code <= CODE_SEE_LOCK; code++)
      if (classify(all_lanes(code_word(code)), value) != WORD_CODE || value != code)
        return "code word misread";
    if (classify(all_lanes(MARKER), value) != WORD_MARKER)
      return "marker misread";
    return "";
  endfunction

endpackage
