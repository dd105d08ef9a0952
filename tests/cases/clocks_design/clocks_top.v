// Small top for the clock report tests: two copies of the port partition and a few core registers.
module clocks_top (
  input        core_clk,
  input        rx_clk0,
  input  [3:0] rx_data0,
  output       tx_clk0,
  output [3:0] tx_data0,
  input        rx_clk1,
  input  [3:0] rx_data1,
  output       tx_clk1,
  output [3:0] tx_data1,
  input  [3:0] in_data,
  output [3:0] out_data
);

  reg  [3:0] in_word;
  reg  [3:0] out_word;
  wire [3:0] port0_word;
  wire [3:0] port1_word;

  always @(posedge core_clk) begin
    in_word  <= in_data;
    out_word <= port0_word ^ port1_word;
  end

  clocks_port u_port0 (
    .rx_clk   (rx_clk0),
    .rx_data  (rx_data0),
    .tx_clk   (tx_clk0),
    .tx_data  (tx_data0),
    .core_clk (core_clk),
    .core_in  (in_word),
    .core_out (port0_word)
  );

  clocks_port u_port1 (
    .rx_clk   (rx_clk1),
    .rx_data  (rx_data1),
    .tx_clk   (tx_clk1),
    .tx_data  (tx_data1),
    .core_clk (core_clk),
    .core_in  (in_word),
    .core_out (port1_word)
  );

  assign out_data = out_word;

endmodule
