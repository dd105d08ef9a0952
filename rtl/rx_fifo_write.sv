// Write side of the receive crossing FIFO: eight deskewed words in rx_clk flops.
module rx_fifo_write (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              write,
  input  logic [159:0]      word,
  input  logic [3:0]        read_gray,    // from core_clk
  output logic [3:0]        write_gray,
  output logic [7:0][159:0] storage
);

  logic [3:0] read_gray_sync;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic       full;
  logic       accept;

  cdc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // A word that finds the FIFO full is lost and recovered by retry.
  assign full              = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign accept            = write & ~full;
  assign write_binary_next = write_binary + 4'd1;

  // STORAGE
  always_ff @(posedge clk) begin
    if (accept)
      storage[write_binary[2:0]] <= word;
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

endmodule
