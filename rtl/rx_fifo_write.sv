// Write side of the receive crossing FIFO: six deskewed words in rx_clk flops.
module rx_fifo_write (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              write,
  input  logic [159:0]      word,
  input  logic [3:0]        read_gray,    // from core_clk
  output logic [3:0]        write_gray,
  output logic [5:0][159:0] storage
);

  logic [3:0] read_gray_sync;
  logic [3:0] write_opposite;     // write pointer plus 6, modulo 12
  logic [5:0] write_select;       // one-hot entry
  logic       full;
  logic       accept;

  // Pointers run through the Gray codes of 2 to 13, a cycle of 12 in which
  // every step, the wrap included, changes one bit.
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
  ) u_read_pointer_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // FULL
  // With pointers modulo 12 the full code has no fixed bit pattern, so the
  // write pointer plus 6 is kept in its own register and compared whole. A
  // word that finds the FIFO full is lost and recovered by retry.
  assign full   = read_gray_sync == write_opposite;
  assign accept = write & ~full;

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (accept && write_select[i])
        storage[i] <= word;
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_gray     <= 4'b0011;
      write_opposite <= 4'b1100;
      write_select   <= 6'd1;
    end else if (accept) begin
      write_gray     <= gray_step(write_gray);
      write_opposite <= gray_step(write_opposite);
      write_select   <= {write_select[4:0], write_select[5]};
    end
  end

endmodule
