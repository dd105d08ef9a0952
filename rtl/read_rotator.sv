// Read rotator: turns the sixteen bank reads into an egress beat in lane order.
module read_rotator (
  input  logic               clk,

  // BANK READS
  input  logic [15:0][63:0]  read_data,
  input  logic [15:0]        read_half,
  input  logic [3:0]         read_rotation,   // r0, lane k reads bank (k - r0) mod 16

  // BEAT
  output logic [15:0][31:0]  beat_data        // lane order, into the egress buffer
);

  logic [15:0][31:0]      stage_b;            // bank order
  logic [3:0][1:0]        column_shift;       // per bank column
  logic [3:0][1:0]        column_source;      // per lane column
  logic [3:0][3:0][31:0]  column_rotated;     // [bank mod 4][lane / 4]

  // STAGE B
  // Each bank's half is selected and held beside the bank. The register loads
  // in every cycle and follows the banks' reads, which the drain qualifies.
  // Each column's selects are worked out here too, so that stage A's 512
  // select inputs come from registers of their own column.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++)
      stage_b[bank] <= read_half[bank] ? read_data[bank][63:32] : read_data[bank][31:0];
    for (int column = 0; column < 4; column++) begin
      column_shift[column]  <= read_rotation[3:2] + 2'(3'(column) + {1'b0, read_rotation[1:0]} > 3'd3);
      column_source[column] <= 2'(column) - read_rotation[1:0];
    end
  end

  // STAGE A, WITHIN A COLUMN
  // Column j goes to lane column (j + r0) mod 4, and its banks move by r0 / 4,
  // plus one where that lane column wraps round past column 3.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++)
        column_rotated[column][row] = stage_b[{2'(row) - column_shift[column], 2'(column)}];
    end
  end

  // STAGE A, ACROSS COLUMNS
  // Only these 512 bits cross between columns.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++)
        beat_data[{2'(row), 2'(column)}] = column_rotated[column_source[column]][row];
    end
  end

endmodule
