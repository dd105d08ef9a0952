module csr_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import gamboge_idx_tb_pkg::*;

  localparam int ACK_LIMIT = 4000;   // reg_clk cycles

  bit      busy;
  int      accesses;
  realtime last_ack_time;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    busy = 0;
    accesses = 0;
  end

  // One four-phase access. done is 0 when reg_rst_n abandons it before csr_ack rises.
  // The outputs change on the falling edge of reg_clk. Verilator runs a nonblocking
  // assignment in a task as a blocking one, so a change at the rising edge would race
  // the flops that sample it.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int waited;
    while (busy)
      @(posedge reg_clk);
    busy = 1;
    done = 0;
    read_data = '0;
    while (!reg_rst_n)
      @(posedge reg_clk);

    @(posedge reg_clk);
    if (csr_ack === 1'b1)
      fail($sformatf("csr_ack high before the request to %h", address));
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        @(negedge reg_clk);
        csr_req = 0;
        busy = 0;
        return;
      end
      if (csr_ack === 1'b1)
        break;
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no csr_ack for the access to %h", address));
    end
    read_data = csr_rdata;
    last_ack_time = $realtime;
    done = 1;
    accesses++;
    @(negedge reg_clk);
    csr_req = 0;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (csr_ack !== 1'b1)
        break;
      if (!write && csr_rdata !== read_data)
        fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", read_data, csr_rdata));
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("csr_ack stayed high after the access to %h", address));
    end
    busy = 0;
  endtask

  // ACKNOWLEDGE DURING RESETS
  // csr_ack may still rise from a core acknowledgement already in its synchronizer, so a
  // rise is accepted at the first two reg_clk edges of a core reset, and from the fourth
  // edge on csr_ack must be low.
  int reg_edges_in_core_reset;
  int reg_edges_in_reg_reset;
  logic ack_before;

  initial begin
    reg_edges_in_core_reset = 0;
    reg_edges_in_reg_reset = 0;
    ack_before = 0;
  end

  always @(posedge reg_clk) begin
    if (core_in_reset)
      reg_edges_in_core_reset++;
    else
      reg_edges_in_core_reset = 0;
    if (!reg_rst_n)
      reg_edges_in_reg_reset++;
    else
      reg_edges_in_reg_reset = 0;
    if (reg_edges_in_reg_reset >= 3 && csr_ack === 1'b1)
      fail("csr_ack high during a register port reset");
    if (reg_edges_in_core_reset >= 3 && csr_ack === 1'b1 && ack_before !== 1'b1)
      fail("csr_ack rose during a core reset");
    if (reg_edges_in_core_reset >= 4 && csr_ack === 1'b1)
      fail("csr_ack high during a core reset");
    ack_before = csr_ack;
  end

endmodule
