// Top with the real ports whose egress valid flop has no reset, so it keeps its unknown start value.
module gamboge_idx (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [159:0] rx_data0,
  output logic         tx_clk0,
  output logic [159:0] tx_data0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [159:0] rx_data1,
  output logic         tx_clk1,
  output logic [159:0] tx_data1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [159:0] rx_data2,
  output logic         tx_clk2,
  output logic [159:0] tx_data2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [159:0] rx_data3,
  output logic         tx_clk3,
  output logic [159:0] tx_data3,
  input  logic         sp_in_valid,
  input  logic [511:0] sp_in_data,
  output logic         sp_in_ready,
  output logic         sp_out_valid,
  output logic [511:0] sp_out_data,
  input  logic         sp_out_ready,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  assign tx_clk0 = core_clk;
  assign tx_clk1 = core_clk;
  assign tx_clk2 = core_clk;
  assign tx_clk3 = core_clk;
  assign tx_data0 = '0;
  assign tx_data1 = '0;
  assign tx_data2 = '0;
  assign tx_data3 = '0;
  assign sp_out_data = '0;
  assign csr_rdata = '0;
  assign scan_out = '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sp_in_ready <= 1'b0;
    else
      sp_in_ready <= 1'b1;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      csr_ack <= 1'b0;
    else
      csr_ack <= csr_req;
  end

  // The fault: no reset, and the next value depends on the present one.
  always_ff @(posedge core_clk) begin
    sp_out_valid <= sp_out_valid & ~sp_out_ready;
  end

endmodule
