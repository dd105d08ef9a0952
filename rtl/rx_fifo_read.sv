// Read side of the receive crossing FIFO, qualified by the synchronized write pointer.
module rx_fifo_read (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [5:0][159:0] storage,      // from rx_clk
  input  logic [3:0]        write_gray,   // from rx_clk
  output logic [3:0]        read_gray,
  output logic              read_valid,
  output logic [159:0]      read_word
);

  logic [3:0] write_gray_sync;
  logic [5:0] read_select;        // one-hot entry

  // Gray codes of 2 to 13, as on the write side.
  function automatic logic [3:0] gray_step(input logic [3:0] code);
    case (code)
      4'b0011: return 4'b0010;
      4'b0010: return 4'b0110;
      4'b0110: return 4'b0111;
      4'b0111: return 4'b0101;
      4'b0101: return 4'b0100;
      4'b0100: return 4'b1100;
      4'b1100: return 4'b1101;
      4'b1101: return 4'b1111;
      4'b1111: return 4'b1110;
      4'b1110: return 4'b1010;
      4'b1010: return 4'b1011;
      default: return 4'b0011;
    endcase
  endfunction

  cdc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // The core side reads whenever a word is there.
  assign read_valid = read_gray != write_gray_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_gray   <= 4'b0011;
      read_select <= 6'd1;
    end else if (read_valid) begin
      read_gray   <= gray_step(read_gray);
      read_select <= {read_select[4:0], read_select[5]};
    end
  end

  // READ MUX
  // A one-hot select keeps the decode out of the path into the CRC check.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < 6; i++)
      read_word = read_word | (storage[i] & {160{read_select[i]}});
  end

endmodule
