module scan_small (core_clk, rx_clk, core_rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input rx_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_clk_leaf;
  wire gated_clk;
  wire one;
  wire reset_n;
  wire count0_n;
  wire count1_n;
  wire count1_d;
  wire count1_si;
  wire hold_n;
  wire scan_in0_late;
  wire stage1_n;
  wire sync_n;
  wire word0_n;
  wire word1_n;
  wire locked_n;
  wire spare_n;

  // CLOCKS AND RESET
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk), .Y(core_clk_leaf));
  ICGx1_ASAP7_75t_R \u_gate.cell  (.CLK(core_clk_leaf), .ENA(count0_n), .SE(scan_en), .GCLK(gated_clk));
  TIEHIx1_ASAP7_75t_R tie_one (.H(one));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.stage1_n  (.CLK(core_clk_leaf), .D(one), .QN(reset_n), .RESETN(core_rst_n), .SETN(one));

  // CHAIN 0, CORE_CLK
  HB1xp67_ASAP7_75t_L hold_0 (.A(scan_in[0]), .Y(scan_in0_late));
  SDFHx1_ASAP7_75t_R \u_count.value[0]  (.CLK(core_clk_leaf), .D(count0_n), .SE(scan_en), .SI(scan_in0_late), .QN(count0_n));
  XOR2xp5_ASAP7_75t_SL count_xor (.A(count0_n), .B(count1_n), .Y(count1_d));
  SDFHx1_ASAP7_75t_R \u_count.value[1]  (.CLK(core_clk_leaf), .D(count1_d), .SE(scan_en), .SI(count0_n), .QN(count1_n));
  INVx1_ASAP7_75t_L scan_inverter (.A(count1_n), .Y(count1_si));
  SDFHx1_ASAP7_75t_R \u_hold.value  (.CLK(gated_clk), .D(reset_n), .SE(scan_en), .SI(count1_si), .QN(hold_n));
  SDFHx1_ASAP7_75t_R \u_lock_sync.stage1  (.CLK(core_clk_leaf), .D(locked_n), .SE(scan_en), .SI(hold_n), .QN(stage1_n));
  SDFHx1_ASAP7_75t_R \u_lock_sync.q  (.CLK(core_clk_leaf), .D(stage1_n), .SE(scan_en), .SI(stage1_n), .QN(sync_n));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(sync_n), .Y(scan_out[0]));

  // CHAIN 1, RX_CLK
  SDFHx1_ASAP7_75t_R \u_capture.word[0]  (.CLK(rx_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(word0_n));
  SDFHx1_ASAP7_75t_R \u_capture.word[1]  (.CLK(rx_clk), .D(word0_n), .SE(scan_en), .SI(word0_n), .QN(word1_n));
  SDFHx1_ASAP7_75t_R \u_capture.locked  (.CLK(rx_clk), .D(word1_n), .SE(scan_en), .SI(word1_n), .QN(locked_n));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(locked_n), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R \u_count.value[2]  (.CLK(core_clk_leaf), .D(count1_n), .SE(scan_en), .SI(scan_en), .QN(spare_n));
  BUFx2_ASAP7_75t_R data_out_buffer (.A(sync_n), .Y(data_out));
endmodule
