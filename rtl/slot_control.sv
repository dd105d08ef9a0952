// Tile slots: receive tile counting, frozen descriptors and the tile start rule.
module slot_control (
  input  logic              clk,
  input  logic              rst_n,

  // PORT EVENTS
  input  logic [3:0]        tile_start,
  input  logic [3:0]        tile_skip,
  input  logic [3:0]        tile_abort,
  input  logic [3:0]        write_valid,     // writes leaving crossbar stage 1
  input  logic [3:0]        write_slot,
  output logic [3:0]        port_slot,       // slot of each port's current tile

  // DESCRIPTOR QUEUE
  input  logic              queue_valid,
  input  logic [11:0]       queue_g,
  input  logic [11:0]       queue_q0,
  input  logic [31:0]       queue_q,
  output logic              queue_pop,

  // PORT DESCRIPTORS
  output logic [3:0]        tile_ok,
  output logic [3:0][11:0]  desc_g,
  output logic [3:0][11:0]  desc_q0,
  output logic [3:0][31:0]  desc_q,

  // DRAIN
  input  logic              drain_slot,
  input  logic              drain_issue,
  input  logic              drain_release,
  output logic [1:0]        slot_claimed,
  output logic [1:0][10:0]  slot_offset,     // q0 mod 2,048
  output logic [1:0][6:0]   slot_pairs,      // row pairs the drain may read

  // STATUS
  output logic [1:0][1:0]   slot_state,
  output logic              tile_drained,
  output logic              tile_drained_lost
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] READABLE = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  logic [3:0][1:0]       port_tile;          // next receive tile, modulo 4
  logic [3:0]            tile_pulse;
  logic [3:0]            skip_delayed;
  logic [3:0]            abort_delayed;

  logic [1:0]            claim;
  logic [1:0]            claim_tile;
  logic [1:0]            slot_tile;          // tile number bit 1
  logic [1:0][11:0]      slot_g;
  logic [1:0][11:0]      slot_q0;
  logic [1:0][31:0]      slot_q;
  logic [1:0]            slot_transpose;     // g mod 4,096 is 1
  logic [1:0]            slot_lost;
  logic [1:0][3:0][7:0]  flits;              // flits counted per slot and port
  logic [1:0]            all_counted;
  logic [1:0][6:0]       pairs_next;

  logic [3:0]            holds;
  logic [3:0]            fresh;
  logic [3:0][1:0]       previous_tile;
  logic [3:0]            previous_filling;
  logic [3:0]            same_g;
  logic [3:0][11:0]      g_next;
  logic [3:0][11:0]      q0_next;
  logic [3:0][31:0]      q_next;

  assign tile_pulse = tile_start | tile_skip;

  // PORT TILE NUMBERS
  // Two bits are enough, because the ports' next tiles are at most two apart
  // and a slot holds either a port's next tile or the one two before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_tile <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (tile_pulse[port])
          port_tile[port] <= port_tile[port] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++)
      port_slot[port] = ~port_tile[port][0];
  end

  // Counts follow the writes through stage 1, so skips and aborts are
  // delayed by the same cycle to stay in order with them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_delayed  <= '0;
      abort_delayed <= '0;
    end else begin
      skip_delayed  <= tile_skip;
      abort_delayed <= tile_abort;
    end
  end

  // CLAIM
  // Ports that start one tile in the same cycle claim its slot together and
  // take a single descriptor.
  always_comb begin
    claim      = '0;
    claim_tile = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int port = 0; port < 4; port++) begin
        if (tile_pulse[port] && port_tile[port][0] == 1'(slot) && slot_state[slot] == FREE) begin
          claim[slot]      = 1'b1;
          claim_tile[slot] = claim_tile[slot] | port_tile[port][1];
        end
      end
    end
  end

  assign queue_pop = |claim;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (claim[slot]) begin
        slot_tile[slot]      <= claim_tile[slot];
        slot_g[slot]         <= queue_g;
        slot_q0[slot]        <= queue_q0;
        slot_q[slot]         <= queue_q;
        slot_transpose[slot] <= queue_g == 12'd1;
      end
    end
  end

  // FLIT COUNTS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int port = 0; port < 4; port++) begin
        if (claim[slot])
          flits[slot][port] <= 8'd0;
        else if ((skip_delayed[port] || abort_delayed[port]) && port_slot[port] == 1'(slot))
          flits[slot][port] <= 8'd128;
        else if (write_valid[port] && write_slot[port] == 1'(slot))
          flits[slot][port] <= flits[slot][port] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (claim[slot]) begin
        slot_lost[slot] <= 1'b0;
      end else begin
        for (int port = 0; port < 4; port++) begin
          if ((skip_delayed[port] || abort_delayed[port]) && port_slot[port] == 1'(slot))
            slot_lost[slot] <= 1'b1;
        end
      end
    end
  end

  // SLOT STATE
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      all_counted[slot] = flits[slot][0][7] & flits[slot][1][7] & flits[slot][2][7] & flits[slot][3][7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {FREE, FREE};
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        case (slot_state[slot])
          FREE: begin
            if (claim[slot])
              slot_state[slot] <= FILLING;
          end
          FILLING: begin
            if (all_counted[slot])
              slot_state[slot] <= READABLE;
          end
          READABLE: begin
            if (drain_release && drain_slot == 1'(slot))
              slot_state[slot] <= FREE;
            else if (drain_issue && drain_slot == 1'(slot))
              slot_state[slot] <= DRAINING;
          end
          default: begin
            if (drain_release && drain_slot == 1'(slot))
              slot_state[slot] <= FREE;
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      slot_claimed[slot] = slot_state[slot] != FREE;
  end

  // ROW PAIRS COMPLETE
  // A transpose completes row pair m once every port has written 2 m + 2
  // flits. Any other g completes its rows only near the end of the fill, so
  // its pairs count only once the slot is readable.
  always_comb begin
    logic [6:0] low;
    logic [6:0] high;
    for (int slot = 0; slot < 2; slot++) begin
      low  = flits[slot][0][7:1] < flits[slot][1][7:1] ? flits[slot][0][7:1] : flits[slot][1][7:1];
      high = flits[slot][2][7:1] < flits[slot][3][7:1] ? flits[slot][2][7:1] : flits[slot][3][7:1];
      if (slot_state[slot] != FREE && (slot_transpose[slot] || all_counted[slot]))
        pairs_next[slot] = low < high ? low : high;
      else
        pairs_next[slot] = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    slot_pairs <= pairs_next;
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      slot_offset[slot] = slot_q0[slot][10:0];
  end

  // TILE START RULE
  // A port may start or skip tile i when its slot is free with a descriptor
  // queued, or already holds tile i, and when tile i - 1 has the same g or is
  // no longer filling. The answer is held low in the cycle after the port's
  // own pulse, before the pulse has reached the slot state.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      previous_tile[port]    = port_tile[port] - 2'd1;
      holds[port]            = slot_state[port_tile[port][0]] != FREE && slot_tile[port_tile[port][0]] == port_tile[port][1];
      fresh[port]            = slot_state[port_tile[port][0]] == FREE && queue_valid;
      previous_filling[port] = slot_state[previous_tile[port][0]] == FILLING && slot_tile[previous_tile[port][0]] == previous_tile[port][1];
      g_next[port]           = holds[port] ? slot_g[port_tile[port][0]] : queue_g;
      q0_next[port]          = holds[port] ? slot_q0[port_tile[port][0]] : queue_q0;
      q_next[port]           = holds[port] ? slot_q[port_tile[port][0]] : queue_q;
      same_g[port]           = g_next[port] == slot_g[previous_tile[port][0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_ok <= '0;
    else
      tile_ok <= (holds | fresh) & (~previous_filling | same_g) & ~tile_pulse;
  end

  always_ff @(posedge clk) begin
    desc_g  <= g_next;
    desc_q0 <= q0_next;
    desc_q  <= q_next;
  end

  // DRAINED TILES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_drained      <= 1'b0;
      tile_drained_lost <= 1'b0;
    end else begin
      tile_drained      <= drain_release;
      tile_drained_lost <= drain_release & slot_lost[drain_slot];
    end
  end

endmodule
