module scratchpad_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         sp_in_valid,
  output logic [511:0] sp_in_data,
  input  logic         sp_in_ready,
  input  logic         sp_out_valid,
  input  logic [511:0] sp_out_data,
  output logic         sp_out_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import gamboge_idx_ref::*;
  import gamboge_idx_tb_pkg::*;

  int           epoch_seen;
  bit           last_edge_in_reset;
  int           reset_edges;
  bit           gap_armed;
  int           gap_cycles;
  bit           out_waiting;
  logic [511:0] out_held;
  int           stall_left;
  bit           toggle_phase;

  initial begin
    sp_in_valid = 0;
    sp_in_data = '0;
    sp_out_ready = 0;
    epoch_seen = 0;
    last_edge_in_reset = 0;
    reset_edges = 0;
    gap_armed = 0;
    gap_cycles = 0;
    out_waiting = 0;
    stall_left = 0;
    toggle_phase = 0;
  end

  function automatic logic [511:0] ingress_beat(input int beat);
    logic [511:0] data;
    for (int port = 0; port < 4; port++)
      data[128 * port +: 128] = ingress_flit(seed, dut_epoch, beat / TILE_FLITS, beat % TILE_FLITS, port);
    return data;
  endfunction

  // Handshakes at an edge where the core is in reset do not count, and outputs sampled
  // one edge after a reset edge must be low. The reset present from time 0 gets two more
  // edges, since a random start has no falling edge to assert the reset synchronizers.
  always @(posedge core_clk) begin
    bit in_reset_now;
    bit taken;
    in_reset_now = !core_rst_n;

    if (epoch_seen != dut_epoch) begin
      epoch_seen = dut_epoch;
      ingress_beats = 0;
      gap_armed = 0;
      out_waiting = 0;
      sp_in_valid <= 0;
    end

    // RESET OUTPUT CHECKS
    if (last_edge_in_reset && reset_edges > ((core_reset_assert_time < 0.0) ? 2 : 0)) begin
      if (sp_in_ready === 1'b1)
        fail("sp_in_ready high during a core reset");
      if (sp_out_valid === 1'b1)
        fail("sp_out_valid high during a core reset");
    end

    // INGRESS
    taken = 0;
    if (!in_reset_now && !last_edge_in_reset) begin
      if (gap_armed) begin
        if (sp_in_ready === 1'b1) begin
          if (gap_cycles < gap_floor)
            fail($sformatf("ingress gap of %0d cycles after tile %0d, TX_GAP is %0d", gap_cycles,
                           ingress_beats / TILE_FLITS - 1, gap_floor));
          if (gap_exact && gap_cycles != tx_gap_value)
            fail($sformatf("ingress gap of %0d cycles after tile %0d, TX_GAP is %0d", gap_cycles,
                           ingress_beats / TILE_FLITS - 1, tx_gap_value));
          gaps_checked++;
          gap_lengths.push_back(gap_cycles);
          gap_armed = 0;
        end else begin
          gap_cycles++;
        end
      end
      if (sp_in_valid && sp_in_ready === 1'b1) begin
        taken = 1;
        ingress_beats++;
        ingress_times.push_back($realtime);
        if (ingress_times.size() > 512)
          void'(ingress_times.pop_front());
        if (ingress_beats % TILE_FLITS == 0) begin
          gap_armed = 1;
          gap_cycles = 0;
        end
      end
    end
    if (in_reset_now) begin
      sp_in_valid <= 0;
    end else if (!sp_in_valid || taken) begin
      if (ingress_beats < ingress_tile_target * TILE_FLITS &&
          rand_below(100) >= ingress_bubble_percent) begin
        sp_in_valid <= 1;
        sp_in_data <= ingress_beat(ingress_beats);
      end else begin
        sp_in_valid <= 0;
      end
    end

    // EGRESS
    if (in_reset_now || last_edge_in_reset) begin
      out_waiting = 0;
    end else begin
      if (out_waiting) begin
        if (sp_out_valid !== 1'b1)
          fail("sp_out_valid fell before the beat was taken");
        else if (sp_out_data !== out_held)
          fail("sp_out_data changed while the beat waited");
      end
      if (sp_out_valid === 1'b1 && sp_out_ready) begin
        egress_queue.push_back('{dut_epoch, sp_out_data, $realtime, core_edges_until($realtime)});
        out_waiting = 0;
      end else begin
        out_waiting = (sp_out_valid === 1'b1);
        out_held = sp_out_data;
      end
      if (out_waiting)
        sink_waits++;
    end

    // READY
    if (stall_left == 0 && sink_stalls.size() > 0 && sp_out_valid === 1'b1 && rand_below(8) == 0)
      stall_left = sink_stalls.pop_front();
    if (stall_left > 0) begin
      stall_left--;
      sp_out_ready <= 0;
    end else if (sink_toggle) begin
      toggle_phase = !toggle_phase;
      sp_out_ready <= !sink_hold && toggle_phase;
    end else begin
      sp_out_ready <= !sink_hold && (rand_below(100) < sink_ready_percent);
    end

    if (in_reset_now)
      reset_edges++;
    else
      reset_edges = 0;
    last_edge_in_reset = in_reset_now;
  end

endmodule
