// Small port partition for the clock report tests: two receive lanes of two bits, a crossing and two transmit lanes.
module clocks_port (
  input        rx_clk,
  input  [3:0] rx_data,
  output       tx_clk,
  output [3:0] tx_data,
  input        core_clk,
  input  [3:0] core_in,
  output [3:0] core_out
);

  reg [3:0] capture;
  reg [3:0] rx_word;
  reg [3:0] sync_stage1;
  reg [3:0] sync_stage2;
  reg [3:0] core_word;
  reg [3:0] launch;
  wire [5:0] tx_clk_delay;

  always @(posedge rx_clk) begin
    capture <= rx_data;
    rx_word <= capture ^ {rx_word[2:0], rx_word[3]};
  end

  always @(posedge core_clk) begin
    sync_stage1 <= rx_word;
    sync_stage2 <= sync_stage1;
    core_word   <= sync_stage2 + core_in;
    launch      <= core_word ^ core_in;
  end

  // Inverters stand for the delay matched to the launch flops' clock-to-output,
  // since the flow would remove a chain of buffers.
  INVx1_ASAP7_75t_R u_tx_delay0 (.A(core_clk), .Y(tx_clk_delay[0]));
  INVx1_ASAP7_75t_R u_tx_delay1 (.A(tx_clk_delay[0]), .Y(tx_clk_delay[1]));
  INVx1_ASAP7_75t_R u_tx_delay2 (.A(tx_clk_delay[1]), .Y(tx_clk_delay[2]));
  INVx1_ASAP7_75t_R u_tx_delay3 (.A(tx_clk_delay[2]), .Y(tx_clk_delay[3]));
  INVx1_ASAP7_75t_R u_tx_delay4 (.A(tx_clk_delay[3]), .Y(tx_clk_delay[4]));
  INVx1_ASAP7_75t_R u_tx_delay5 (.A(tx_clk_delay[4]), .Y(tx_clk_delay[5]));

  assign tx_clk   = tx_clk_delay[5];
  assign tx_data  = launch;
  assign core_out = core_word;

endmodule
