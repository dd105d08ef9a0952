// Index unit: stored position and negation of the four coefficients of each taken flit.
module index_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [1:0]   port_id,
  input  logic [11:0]  desc_g,
  input  logic [11:0]  desc_q0,
  input  logic [31:0]  desc_q,
  input  logic         take_start,
  input  logic         take_write,
  input  logic         flit_start,   // header bit, ahead of take_start
  input  logic [127:0] flit_data,
  output logic         write_valid,
  output logic [43:0]  write_position,
  output logic [127:0] write_data
);

  logic [9:0]   port_g;
  logic [11:0]  early_triple_g;
  logic [11:0]  early_port_g;          // 4 p g
  logic [11:0]  early_multiple [4];    // k g
  logic [10:0]  first_w [4];           // g (4 p + k) mod 2048
  logic [11:0]  first_n [4];           // q0 + g (4 p + k) mod 4096

  logic [10:0]  running_w [4];
  logic [11:0]  running_n [4];
  logic [7:0]   running_g;
  logic [31:0]  tile_q;
  logic [10:0]  step_w [4];            // next flit within the tile
  logic [11:0]  step_n [4];
  logic [10:0]  start_w [4];           // flit 1 at a tile start
  logic [11:0]  start_n [4];
  logic [15:0]  low_q;
  logic [16:0]  low_difference [4];

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [10:0]  stage_position [4];
  logic         stage_negate [4];
  logic [15:0]  stage_low [4];         // low half of q - v
  logic         stage_borrow [4];
  logic [31:0]  result [4];

  // DESCRIPTOR STAGE
  // Positions of flit 0 are prepared from the descriptor two cycles ahead,
  // which the tile permission logic allows for. The descriptor comes from the
  // boundary registers and holds while rx_tile_ok is high, so g and q0 are
  // read from there in the second cycle without a copy of their own.
  assign port_g = (port_id[0] ? desc_g[9:0] : 10'd0) + (port_id[1] ? {desc_g[8:0], 1'b0} : 10'd0);

  always_ff @(posedge clk) begin
    early_triple_g <= desc_g + {desc_g[10:0], 1'b0};
    early_port_g   <= {port_g, 2'b00};
  end

  assign early_multiple[0] = 12'd0;
  assign early_multiple[1] = desc_g;
  assign early_multiple[2] = {desc_g[10:0], 1'b0};
  assign early_multiple[3] = early_triple_g;

  for (genvar k = 0; k < 4; k++) begin : g_first
    always_ff @(posedge clk) begin
      first_w[k] <= 11'(early_port_g + early_multiple[k]);
      first_n[k] <= early_port_g + early_multiple[k] + desc_q0;
    end
  end

  // STAGE 1: POSITIONS
  // Each flit adds 16 g to w and to q0 + w. Both sums are formed ahead of the
  // take decision, which only selects them.
  for (genvar k = 0; k < 4; k++) begin : g_position
    assign step_w[k]  = running_w[k] + {running_g[6:0], 4'd0};
    assign step_n[k]  = running_n[k] + {running_g, 4'd0};
    assign start_w[k] = first_w[k] + {desc_g[6:0], 4'd0};
    assign start_n[k] = first_n[k] + {desc_g[7:0], 4'd0};

    always_ff @(posedge clk) begin
      if (take_write) begin
        running_w[k] <= take_start ? start_w[k] : step_w[k];
        running_n[k] <= take_start ? start_n[k] : step_n[k];
      end
      stage_position[k] <= take_start ? first_w[k] : running_w[k];
      stage_negate[k]   <= take_start ? first_n[k][11] : running_n[k][11];
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      running_g <= desc_g[7:0];
      tile_q    <= desc_q;
    end
    stage_data <= flit_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= take_write;
  end

  // The subtraction q - v is split at bit 16 across the two stages. A flit
  // that is refused is never written, so its header bit may select q here.
  assign low_q = flit_start ? desc_q[15:0] : tile_q[15:0];

  for (genvar k = 0; k < 4; k++) begin : g_low
    assign low_difference[k] = {1'b0, low_q} - {1'b0, flit_data[32*k +: 16]};

    always_ff @(posedge clk) begin
      stage_low[k]    <= low_difference[k][15:0];
      stage_borrow[k] <= low_difference[k][16];
    end
  end

  // STAGE 2: NEGATION
  for (genvar k = 0; k < 4; k++) begin : g_negate
    logic [31:0] value;
    logic [15:0] high_difference;

    assign value           = stage_data[32*k +: 32];
    assign high_difference = tile_q[31:16] - value[31:16] - {15'd0, stage_borrow[k]};
    assign result[k]       = (stage_negate[k] && value != 32'd0) ? {high_difference, stage_low[k]} : value;

    always_ff @(posedge clk) begin
      write_position[11*k +: 11] <= stage_position[k];
      write_data[32*k +: 32]     <= result[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= stage_valid;
  end

endmodule
