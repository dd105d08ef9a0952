// Read side of the receive crossing FIFO, qualified by the synchronized write pointer.
module rx_fifo_read (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [7:0][159:0] storage,      // from rx_clk
  input  logic [3:0]        write_gray,   // from rx_clk
  output logic [3:0]        read_gray,
  output logic              read_valid,
  output logic [159:0]      read_word
);

  logic [3:0] write_gray_sync;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [7:0] read_select;        // one-hot read_binary[2:0]

  cdc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // The core side reads whenever a word is there.
  assign read_valid       = read_gray != write_gray_sync;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      read_select <= 8'd1;
    end else if (read_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // READ MUX
  // A one-hot select keeps the decode out of the path into the CRC check.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < 8; i++)
      read_word = read_word | (storage[i] & {160{read_select[i]}});
  end

endmodule
