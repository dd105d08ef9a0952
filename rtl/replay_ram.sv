// Replay buffer storage: 64 entries of 129 bits in three 64x64 SRAMs.
module replay_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [128:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [128:0] read_data
);

  logic [191:0] write_word;
  logic [191:0] read_word;

  assign write_word = {63'd0, write_data};
  assign read_data  = read_word[128:0];

  for (genvar i = 0; i < 3; i++) begin : g_macro
    fakeregfile_64x64 u_replay (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_word[64*i +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_word[64*i +: 64])
    );
  end

endmodule
