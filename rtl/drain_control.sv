// Drain control: reads the reorder banks one egress beat at a time.
module drain_control (
  input  logic              clk,
  input  logic              rst_n,

  // SLOTS
  input  logic [1:0]        slot_claimed,
  input  logic [1:0][10:0]  slot_offset,     // q0 mod 2,048
  input  logic [1:0][6:0]   slot_pairs,      // row pairs complete
  output logic [11:0]       drain_tile,      // next tile to drain
  output logic              drain_issue,
  output logic              drain_release,

  // BANKS
  output logic              read_enable,
  output logic [15:0][6:0]  read_address,
  output logic [15:0]       read_half,       // halves of the last read
  output logic [3:0]        read_rotation,   // q0 mod 16 of the last read

  // EGRESS
  input  logic              beat_space,      // egress buffer count below four
  output logic              beat_valid       // stage B holds a beat
);

  logic              drain_slot;
  logic              reading;
  logic [6:0]        beat;
  logic [6:0]        row_high;         // row b - a
  logic [6:0]        row_low;          // row b - a - 1
  logic [15:0]       low_banks;        // banks that read row_low
  logic [3:0]        rotation;         // r0 = q0 mod 16
  logic              complete;
  logic              next_slot;
  logic              begin_tile;
  logic [10:0]       next_offset;
  logic [15:0][6:0]  bank_row;
  logic [15:0]       half_next;
  logic              read_valid;

  assign drain_slot = drain_tile[0];

  // ISSUE
  // Lanes k >= r0 read row b - a and the others row b - a - 1. Each row is
  // read only once its whole word pair is written, because the banks do not
  // promise data from a word written in the same cycle.
  assign complete      = (slot_pairs[drain_slot] > {1'b0, row_high[6:1]})
                       & ((rotation == 4'd0) | (slot_pairs[drain_slot] > {1'b0, row_low[6:1]}));
  assign drain_issue   = reading & complete & beat_space;
  assign drain_release = drain_issue & (beat == 7'd127);

  // The banks read the current rows in every cycle of a tile, issued or not,
  // so that the issue decision reaches only the drain's own registers and
  // not the read enables across the band. Only an issued read makes a beat.
  assign read_enable   = reading;

  // NEXT TILE
  // The next tile's rows are set up while the last beat issues, so that a
  // transpose drains without a gap between tiles.
  assign next_slot   = drain_slot ^ reading;
  assign next_offset = slot_offset[next_slot];
  assign begin_tile  = slot_claimed[next_slot] & (~reading | drain_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_tile <= '0;
      reading    <= 1'b0;
      beat       <= '0;
    end else begin
      if (drain_release)
        drain_tile <= drain_tile + 12'd1;
      if (begin_tile)
        reading <= 1'b1;
      else if (drain_release)
        reading <= 1'b0;
      if (drain_issue)
        beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_tile) begin
      row_high <= 7'd0 - next_offset[10:4];
      row_low  <= ~next_offset[10:4];
      rotation <= next_offset[3:0];
    end else if (drain_issue) begin
      row_high <= row_high + 7'd1;
      row_low  <= row_low + 7'd1;
    end
  end

  // BANK ADDRESSES
  // Bank m serves lane m + r0, which reads the lower row where that wraps
  // past lane 15. Worked out from the rotation register beside each bank,
  // not at the tile start, whose offset comes from the slot control.
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      low_banks[bank]    = 5'(bank) + {1'b0, rotation} >= 5'd16;
      bank_row[bank]     = low_banks[bank] ? row_low : row_high;
      read_address[bank] = {drain_slot, bank_row[bank][6:1]};
      half_next[bank]    = bank_row[bank][0];
    end
  end

  // PIPELINE
  // The pipeline never stalls. The egress buffer counts each beat from its
  // issue, so a beat always finds a free entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_valid <= drain_issue;
      beat_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_half     <= half_next;
    read_rotation <= rotation;
  end

endmodule
