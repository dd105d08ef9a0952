// Link scheduler: splits ingress beats into flits and frames them as tiles.
module link_scheduler (
  input  logic                clk,
  input  logic                rst_n,

  // INGRESS
  input  logic                sp_in_valid,
  input  logic [511:0]        sp_in_data,
  output logic                sp_in_ready,

  // CONFIGURATION
  input  logic [7:0]          gap_cycles,

  // PORTS
  input  logic [3:0]          flit_ready,
  output logic [3:0]          flit_valid,
  output logic [3:0]          flit_start,
  output logic [3:0][127:0]   flit_data
);

  logic       take;
  logic       last_beat;
  logic [6:0] beat;            // beat within the tile
  logic [7:0] gap_count;       // idle cycles still to insert
  logic [7:0] gap_count_next;

  assign take = sp_in_valid & sp_in_ready;
  assign last_beat = take & (beat == 7'd127);

  // TILE FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= '0;
    else if (take)
      beat <= beat + 7'd1;
  end

  // GAP AFTER EACH TILE
  always_comb begin
    if (last_beat)
      gap_count_next = gap_cycles;
    else if (gap_count != 8'd0)
      gap_count_next = gap_count - 8'd1;
    else
      gap_count_next = 8'd0;
  end

  // The ports' ready is taken straight from their flops. Up to two beats can
  // still arrive after it falls, within the three flits that a port accepts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count   <= '0;
      sp_in_ready <= 1'b0;
    end else begin
      gap_count   <= gap_count_next;
      sp_in_ready <= (&flit_ready) & (gap_count_next == 8'd0);
    end
  end

  // FLITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= '0;
      flit_start <= '0;
    end else begin
      flit_valid <= {4{take}};
      flit_start <= {4{take & (beat == 7'd0)}};
    end
  end

  always_ff @(posedge clk) begin
    flit_data <= sp_in_data;
  end

endmodule
