// Simulation model of the two-clock register file macro fakeregfile_128x64.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word being written in the same cycle is not defined by the
  // macro, even under a mask. Both clocks come from one net in this design, so
  // the collision is detected at the read edge and the data are made unknown.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
