// One reorder bank: 128 words of two 32-bit halves, written a half at a time.
module reorder_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic        write_half,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] write_mask;

  assign write_mask = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  fakeregfile_128x64 u_bank (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({write_data, write_data}),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
