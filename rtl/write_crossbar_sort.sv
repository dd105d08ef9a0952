// Write crossbar stage 1: sorts one port's four coefficients by bank group.
module write_crossbar_sort (
  input  logic              clk,
  input  logic              rst_n,

  // FROM THE PORT
  input  logic              write_valid,
  input  logic [43:0]       write_position,
  input  logic [127:0]      write_data,
  input  logic              write_slot,

  // TO STAGE 2
  output logic              sorted_valid,
  output logic              sorted_slot,
  output logic [3:0][8:0]   sorted_position,   // y[10:2] per bank group
  output logic [3:0][31:0]  sorted_data
);

  logic [3:0][8:0]  position_next;
  logic [3:0][31:0] data_next;

  // SORT BY Y[1:0]
  // An odd g maps the four coefficients to four different groups, so the
  // selects are one-hot and an AND-OR is enough.
  always_comb begin
    position_next = '0;
    data_next     = '0;
    for (int group = 0; group < 4; group++) begin
      for (int k = 0; k < 4; k++) begin
        if (write_position[11*k +: 2] == 2'(group)) begin
          position_next[group] = position_next[group] | write_position[11*k+2 +: 9];
          data_next[group]     = data_next[group] | write_data[32*k +: 32];
        end
      end
    end
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      sorted_valid <= 1'b0;
    else
      sorted_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    sorted_slot     <= write_slot;
    sorted_position <= position_next;
    sorted_data     <= data_next;
  end

endmodule
