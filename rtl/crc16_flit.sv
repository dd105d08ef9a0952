// CRC-16 (0x1021, preset 0xFFFF) of a header and flit, as a parallel XOR tree.
module crc16_flit (
  input  logic [143:0] message,   // {header, flit}, bit 143 first
  output logic [15:0]  crc
);

  // SERIAL REFERENCE
  function automatic logic [15:0] serial_crc(input logic [143:0] bits, input logic [15:0] preset);
    logic [15:0] value;
    logic        feedback;
    value = preset;
    for (int i = 143; i >= 0; i--) begin
      feedback = value[15] ^ bits[i];
      value    = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // TAP MASKS
  function automatic logic [15:0][143:0] tap_masks();
    logic [15:0][143:0] masks;
    logic [15:0]        column;
    masks = '0;
    for (int j = 0; j < 144; j++) begin
      column = serial_crc(144'd1 << j, 16'h0000);
      for (int i = 0; i < 16; i++)
        masks[i][j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [15:0][143:0] TAPS   = tap_masks();
  localparam logic [15:0]        OFFSET = serial_crc(144'd0, 16'hFFFF);

  for (genvar i = 0; i < 16; i++) begin : g_bit
    assign crc[i] = ^(message & TAPS[i]) ^ OFFSET[i];
  end

endmodule
