`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_PERIOD_PS = 1000;
  localparam int REG_PERIOD_PS  = 4000;
  localparam int CORE_RESET     = 16;         // minimum lengths, in cycles of each reset's own clock
  localparam int RX_RESET       = 16;
  localparam int REG_RESET      = 4;
  localparam int SETTLE_CYCLES  = 300;        // idle core cycles after the power-up reset
  localparam int GAP_CYCLES     = 60;         // idle core cycles after each later reset

  // PINS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'bx;
  logic [3:0]   rx_clk = 4'b0000;
  logic [3:0]   rx_rst_n = 4'bxxxx;
  logic [3:0]   tx_clk;
  logic [159:0] tx_data [4];
  logic         sp_in_ready;
  logic         sp_out_valid;
  logic [511:0] sp_out_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [9:0]   scan_out;

  // DESIGN
  // Every data and control input is held idle at 0.
  gamboge_idx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_data0     (160'd0),
    .tx_clk0      (tx_clk[0]),
    .tx_data0     (tx_data[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_data1     (160'd0),
    .tx_clk1      (tx_clk[1]),
    .tx_data1     (tx_data[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_data2     (160'd0),
    .tx_clk2      (tx_clk[2]),
    .tx_data2     (tx_data[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data3     (160'd0),
    .tx_clk3      (tx_clk[3]),
    .tx_data3     (tx_data[3]),
    .sp_in_valid  (1'b0),
    .sp_in_data   (512'd0),
    .sp_in_ready  (sp_in_ready),
    .sp_out_valid (sp_out_valid),
    .sp_out_data  (sp_out_data),
    .sp_out_ready (1'b0),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (16'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The receive clocks run a little off core_clk and at different phases, so
  // their edges walk across the core clock during the run.
  always #(CORE_PERIOD_PS / 2 * 1ps) core_clk = ~core_clk;
  always #(REG_PERIOD_PS / 2 * 1ps) reg_clk = ~reg_clk;
  initial begin #130ps forever #499ps rx_clk[0] = ~rx_clk[0]; end
  initial begin #370ps forever #501ps rx_clk[1] = ~rx_clk[1]; end
  initial begin #610ps forever #502ps rx_clk[2] = ~rx_clk[2]; end
  initial begin #890ps forever #498ps rx_clk[3] = ~rx_clk[3]; end

  // RESETS
  // Each reset spans exactly its minimum number of rising edges of its own
  // clock. It is released 50 ps after a falling edge, clear of the next rise.
  task automatic core_reset;
    core_rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge core_clk);
    @(negedge core_clk) #50ps;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset;
    reg_rst_n = 1'b0;
    repeat (REG_RESET) @(posedge reg_clk);
    @(negedge reg_clk) #50ps;
    reg_rst_n = 1'b1;
  endtask

  task automatic rx_reset(input int port);
    rx_rst_n[port] = 1'b0;
    repeat (RX_RESET) @(posedge rx_clk[port]);
    @(negedge rx_clk[port]) #50ps;
    rx_rst_n[port] = 1'b1;
  endtask

  // CHECKS
  // A domain is armed at the first rising edge of its clock after its reset
  // is first asserted, and every output is then sampled in the middle of each
  // phase. tx_clk must be known in both phases.
  bit          core_armed;
  bit          reg_armed;
  int          core_cycles;
  int          failures;
  int          tx_data_unknown;
  int          sp_out_data_unknown;
  int          csr_rdata_unknown;
  string       first_failure;
  bit [7:0]    reported;

  task automatic check(input string name, input logic value, input int index);
    if ($isunknown(value)) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("xcheck: %s is %b at %0t ps", name, value, $time);
        if (first_failure == "")
          first_failure = name;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_armed <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0)
      reg_armed <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_cycles++;
      check("sp_in_ready", sp_in_ready, 0);
      check("sp_out_valid", sp_out_valid, 1);
      for (int port = 0; port < 4; port++) begin
        check($sformatf("tx_clk%0d (low phase)", port), tx_clk[port], 4 + port);
        if ($isunknown(tx_data[port]))
          tx_data_unknown++;
      end
      if ($isunknown(sp_out_data))
        sp_out_data_unknown++;
    end
  end

  always @(posedge core_clk) begin
    #(CORE_PERIOD_PS / 4 * 1ps);
    if (core_armed) begin
      for (int port = 0; port < 4; port++)
        check($sformatf("tx_clk%0d (high phase)", port), tx_clk[port], 4 + port);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      check("csr_ack", csr_ack, 2);
      if ($isunknown(csr_rdata))
        csr_rdata_unknown++;
    end
  end

  // SEQUENCE
  // Power-up from an unknown state with every reset together, then each
  // reset alone while the others stay released.
  initial begin
    repeat (3) @(negedge core_clk);

    fork
      core_reset();
      reg_reset();
      rx_reset(0);
      rx_reset(1);
      rx_reset(2);
      rx_reset(3);
    join
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    @(negedge core_clk) core_reset();
    repeat (GAP_CYCLES) @(negedge core_clk);
    for (int port = 0; port < 4; port++) begin
      @(negedge rx_clk[port]) rx_reset(port);
      repeat (GAP_CYCLES) @(negedge core_clk);
    end
    @(negedge reg_clk) reg_reset();
    repeat (GAP_CYCLES) @(negedge core_clk);

    // Data buses are reported and not judged.
    $display("xcheck: note: unknown samples on data buses, tx_data0..3 %0d, sp_out_data %0d, csr_rdata %0d",
             tx_data_unknown, sp_out_data_unknown, csr_rdata_unknown);
    if (failures == 0 && core_cycles > 0)
      $display("XCHECK PASS: sp_in_ready, sp_out_valid, csr_ack and tx_clk0..3 known in all %0d core cycles after reset", core_cycles);
    else begin
      $display("XCHECK FAIL: %0d unknown samples in %0d core cycles, first on %s", failures, core_cycles, first_failure);
      $fatal(1, "control output unknown after reset");
    end
    $finish;
  end

endmodule
