// Write crossbar stage 2: routes one bank group's coefficients from the four ports to its banks.
module write_crossbar_group (
  input  logic              clk,
  input  logic              rst_n,

  // FROM STAGE 1, ONE PER PORT
  input  logic [3:0]        port_valid,
  input  logic [3:0]        port_slot,
  input  logic [3:0][8:0]   port_position,     // y[10:2]
  input  logic [3:0][31:0]  port_data,

  // TO THE BANKS, INDEX Y[3:2]
  output logic [3:0]        bank_write,
  output logic [3:0][6:0]   bank_address,
  output logic [3:0]        bank_half,
  output logic [3:0][31:0]  bank_data
);

  logic [3:0]        write_next;
  logic [3:0][6:0]   address_next;
  logic [3:0]        half_next;
  logic [3:0][31:0]  data_next;

  // SELECT BY Y[3:2]
  // Ports that write with one g never meet on a bank, so at most one port
  // hits each bank and the selects are one-hot.
  always_comb begin
    write_next   = '0;
    address_next = '0;
    half_next    = '0;
    data_next    = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < 4; port++) begin
        if (port_valid[port] && port_position[port][1:0] == 2'(bank)) begin
          write_next[bank]   = 1'b1;
          address_next[bank] = address_next[bank] | {port_slot[port], port_position[port][8:3]};
          half_next[bank]    = half_next[bank] | port_position[port][2];
          data_next[bank]    = data_next[bank] | port_data[port];
        end
      end
    end
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_write <= '0;
    else
      bank_write <= write_next;
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
    bank_half    <= half_next;
    bank_data    <= data_next;
  end

endmodule
