// Read rotator: turns the sixteen bank reads into an egress beat in lane order.
module read_rotator (
  input  logic               clk,

  // BANK READS
  input  logic [15:0][63:0]  read_data,
  input  logic [15:0]        read_half,
  input  logic [3:0]         read_rotation,   // r0, lane k reads bank (k - r0) mod 16

  // STAGES
  input  logic               load_stage_b,
  input  logic               load_stage_a,
  output logic [15:0][31:0]  sp_out_data
);

  logic [15:0][31:0]      coefficient;
  logic [3:0][3:0][31:0]  stage_b_next;       // [lane mod 4][bank / 4]
  logic [3:0][3:0][31:0]  stage_b;
  logic [3:0]             stage_b_rotation;
  logic [15:0][31:0]      stage_a_next;

  // HALF SELECT
  always_comb begin
    for (int bank = 0; bank < 16; bank++)
      coefficient[bank] = read_half[bank] ? read_data[bank][63:32] : read_data[bank][31:0];
  end

  // STAGE B
  // Lane group j takes bank group (j - r0) mod 4, keeping each bank's place
  // within the group.
  always_comb begin
    logic [1:0] source;
    for (int group = 0; group < 4; group++) begin
      source = 2'(group) - read_rotation[1:0];
      for (int row = 0; row < 4; row++)
        stage_b_next[group][row] = coefficient[{2'(row), source}];
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage_b) begin
      stage_b          <= stage_b_next;
      stage_b_rotation <= read_rotation;
    end
  end

  // STAGE A
  // Within lane group j the rotation is r0 / 4, plus one where j < r0 mod 4,
  // whose source bank group wrapped round past bank group 3.
  always_comb begin
    logic [1:0] shift;
    for (int group = 0; group < 4; group++) begin
      shift = stage_b_rotation[3:2] + 2'(2'(group) < stage_b_rotation[1:0]);
      for (int row = 0; row < 4; row++)
        stage_a_next[{2'(row), 2'(group)}] = stage_b[group][2'(row) - shift];
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage_a)
      sp_out_data <= stage_a_next;
  end

endmodule
