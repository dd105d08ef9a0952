module idx_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gamboge_idx_ref::*;
  import gamboge_idx_tb_pkg::*;

  localparam int PULSE_SPACING = 5;
  localparam int HISTORY       = 16;

  // PINS
  logic         core_clk;
  logic         core_rst_n;
  logic         rx_clk;
  logic         rx_rst_n;
  logic [159:0] rx_data;
  logic         tx_clk;
  logic [159:0] tx_data;
  logic [1:0]   scan_out;
  logic [1:0]   port_id;
  logic [11:0]  cfg_timeout;
  logic         tx_flit_valid;
  logic         tx_flit_start;
  logic [127:0] tx_flit_data;
  logic         tx_flit_ready;
  logic         rx_tile_ok;
  logic [11:0]  rx_desc_g;
  logic [11:0]  rx_desc_q0;
  logic [31:0]  rx_desc_q;
  logic         rx_tile_start;
  logic         rx_tile_skip;
  logic         rx_tile_abort;
  logic         rx_write_valid;
  logic [43:0]  rx_write_position;
  logic [127:0] rx_write_data;
  logic         status_link_up;
  logic         status_locked;
  logic [1:0]   status_code;
  logic         event_link_down;
  logic         event_replay;
  logic         event_crc_error;

  // DESIGN
  idx_port dut (
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .rx_data           (rx_data),
    .tx_clk            (tx_clk),
    .tx_data           (tx_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .port_id           (port_id),
    .cfg_timeout       (cfg_timeout),
    .tx_flit_valid     (tx_flit_valid),
    .tx_flit_start     (tx_flit_start),
    .tx_flit_data      (tx_flit_data),
    .tx_flit_ready     (tx_flit_ready),
    .rx_tile_ok        (rx_tile_ok),
    .rx_desc_g         (rx_desc_g),
    .rx_desc_q0        (rx_desc_q0),
    .rx_desc_q         (rx_desc_q),
    .rx_tile_start     (rx_tile_start),
    .rx_tile_skip      (rx_tile_skip),
    .rx_tile_abort     (rx_tile_abort),
    .rx_write_valid    (rx_write_valid),
    .rx_write_position (rx_write_position),
    .rx_write_data     (rx_write_data),
    .status_link_up    (status_link_up),
    .status_locked     (status_locked),
    .status_code       (status_code),
    .event_link_down   (event_link_down),
    .event_replay      (event_replay),
    .event_crc_error   (event_crc_error)
  );

  // FAR DIE
  // One far die per port number, since the model takes it as a parameter. Only the
  // one of the chosen port gets clocks, and the others never step.
  int           port;
  logic         far_rx_clk [4];
  logic         far_tx_clk [4];
  logic [159:0] far_rx_data [4];

  for (genvar p = 0; p < 4; p++) begin : g_far
    assign far_rx_clk[p] = rx_clk & (port == p);
    assign far_tx_clk[p] = tx_clk & (port == p);

    far_die #(.PORT(p)) u_far (
      .rx_clk  (far_rx_clk[p]),
      .rx_data (far_rx_data[p]),
      .tx_clk  (far_tx_clk[p]),
      .tx_data (tx_data)
    );
  end

  assign rx_data = far_rx_data[port];
  assign port_id = 2'(port);

  // CLOCKS
  real rx_phase;

  initial begin
    core_clk = 0;
    rx_clk = 0;
  end

  task automatic run_core_clock();
    #(core_t0);
    forever begin
      core_clk = 1;
      #(0.5 * period_ns);
      core_clk = 0;
      #(0.5 * period_ns);
    end
  endtask

  task automatic run_rx_clock();
    #(core_t0 + rx_phase * period_ns);
    forever begin
      rx_clk = 1;
      #(0.5 * period_ns);
      rx_clk = 0;
      #(0.5 * period_ns);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // RESETS
  initial begin
    core_rst_n = 0;
    rx_rst_n = 0;
    core_in_reset = 1;
  end

  // Reset pins keep 30 ps away from both clocks' edges.
  task automatic clear_of_edges();
    real core_offset;
    real rx_offset;
    forever begin
      core_offset = ($realtime - core_t0) / period_ns;
      core_offset = (core_offset - $floor(core_offset)) * period_ns;
      rx_offset = ($realtime - core_t0 - rx_phase * period_ns) / period_ns;
      rx_offset = (rx_offset - $floor(rx_offset)) * period_ns;
      if (core_offset > 0.03 && core_offset < period_ns - 0.03 &&
          rx_offset > 0.03 && rx_offset < period_ns - 0.03)
        break;
      #0.011;
    end
  endtask

  task automatic start_core_reset();
    clear_of_edges();
    core_rst_n = 0;
    core_in_reset = 1;
    core_reset_first_edge = core_t0 + real'(core_edges_until($realtime)) * period_ns;
    core_reset_assert_time = $realtime;
    dut_epoch++;
  endtask

  task automatic end_core_reset();
    clear_of_edges();
    core_rst_n = 1;
    core_in_reset = 0;
  endtask

  // TOP SIDE OF THE PARTITION
  // proper: the answer is held low in the cycle after a pulse is seen, and the new
  //         answer and descriptor follow a cycle later
  // high:   rx_tile_ok never falls, the next descriptor follows at once
  // toggle: rx_tile_ok in random runs of 1 to 5 cycles high and 1 to 4 low
  typedef enum int {
    TOP_PROPER,
    TOP_HIGH,
    TOP_TOGGLE
  } top_mode_t;

  top_mode_t top_mode = TOP_PROPER;
  bit        answer = 1;
  int        top_tile;                 // pulses seen since the core reset
  int        run_left;
  bit        run_high;

  // Every descriptor field changes with the tile. q stays above every coefficient the
  // far die sends, which lie below q_min.
  function automatic void table_descriptor(input int tile, output logic [11:0] g,
                                           output logic [11:0] q0, output logic [31:0] q);
    logic [31:0] h;
    h = hash4(seed, 32'hDE5C_0000 + 32'(dut_epoch), 32'(tile), 32'h7AB1);
    g = {h[11:1], 1'b1};
    if (h[15:12] == 4'd0)
      g = 12'd1;
    q0 = h[27:16];
    q = q_min + (mix32(h) & 32'h7FFF_FFFF);
  endfunction

  function automatic void junk_descriptor(output logic [11:0] g, output logic [11:0] q0,
                                          output logic [31:0] q);
    logic [31:0] h;
    h = rand32();
    g = h[11:0];
    q0 = h[23:12];
    q = rand32();
  endfunction

  always @(posedge core_clk) begin
    logic [11:0] g;
    logic [11:0] q0;
    logic [31:0] q;
    bit          seen;
    bit          ok;
    seen = (rx_tile_start === 1'b1) || (rx_tile_skip === 1'b1);
    if (!core_rst_n) begin
      top_tile = 0;
      seen = 0;
    end
    if (seen)
      top_tile++;

    case (top_mode)
      TOP_PROPER: begin
        ok = answer && !seen;
      end
      TOP_HIGH: begin
        ok = 1;
      end
      default: begin
        if (run_left == 0) begin
          run_high = !run_high;
          run_left = run_high ? 1 + rand_below(5) : 1 + rand_below(4);
        end
        run_left--;
        ok = run_high;
      end
    endcase
    if (!core_rst_n)
      ok = 0;
    if (ok)
      table_descriptor(top_tile, g, q0, q);
    else
      junk_descriptor(g, q0, q);
    rx_tile_ok <= ok;
    rx_desc_g <= g;
    rx_desc_q0 <= q0;
    rx_desc_q <= q;
  end

  // TRANSMIT FLITS
  // Flits follow tx_flit_ready as it was up to three cycles before, as a top may.
  int tx_limit;
  int tx_tile;
  int tx_flit;
  int ready_lag;
  bit ready_history [4];

  always @(posedge core_clk) begin
    logic [127:0] data;
    for (int i = 3; i > 0; i--)
      ready_history[i] = ready_history[i - 1];
    ready_history[0] = (tx_flit_ready === 1'b1);
    if (!core_rst_n) begin
      tx_tile = 0;
      tx_flit = 0;
      tx_flit_valid <= 0;
    end else if (ready_history[ready_lag - 1] && tx_tile < tx_limit) begin
      data = ingress_flit(seed, dut_epoch, tx_tile, tx_flit, port);
      tx_flit_valid <= 1;
      tx_flit_start <= (tx_flit == 0);
      tx_flit_data <= data;
      ingress_times.push_back($realtime);
      if (ingress_times.size() > 512)
        void'(ingress_times.pop_front());
      tx_flit++;
      if (tx_flit == TILE_FLITS) begin
        tx_flit = 0;
        tx_tile++;
      end
    end else begin
      tx_flit_valid <= 0;
    end
  end

  // RECEIVE TILE CHECKS
  // Sampled at each core edge, so history index e holds what the partition's boundary
  // register takes at edge e. A pulse seen at edge e was decided before edge e - 1, from
  // boundary register values of edges e - 2 and earlier, so rx_tile_ok must have been
  // high at edges e - 4 to e - 2 for a start, and the descriptor of those three edges
  // is the tile's.
  longint      edge_count;
  bit          ok_history [HISTORY];
  logic [11:0] g_history [HISTORY];
  logic [11:0] q0_history [HISTORY];
  logic [31:0] q_history [HISTORY];

  int          rx_tile;                // next tile to start or skip
  bit          tile_open;
  int          open_tile;
  int          open_flits;
  logic [11:0] open_g;
  logic [11:0] open_q0;
  logic [31:0] open_q;
  longint      last_pulse;
  int          least_spacing;
  int          starts;
  int          skips;
  int          aborts;
  int          tiles_complete;
  int          writes_checked;
  int          negated_checked;
  int          replays;
  longint      replay_edges [$];
  byte         tile_fate [int];        // S skipped, C complete, A aborted

  function automatic int slot(input longint e);
    return int'(e % HISTORY);
  endfunction

  function automatic void clear_tracking();
    rx_tile = 0;
    tile_open = 0;
    last_pulse = -1000;
    tile_fate.delete();
  endfunction

  function automatic void check_write();
    logic [127:0] flit;
    logic [31:0]  expected;
    int           element;
    int           position;
    bit           negate_it;
    if (!tile_open)
      fail($sformatf("write outside a tile (next tile %0d, position %h)", rx_tile, rx_write_position));
    flit = far_flit(seed, open_tile, open_flits, port, q_min);
    for (int k = 0; k < 4; k++) begin
      element = element_of(open_flits, port, k);
      position = stored_position(int'(open_g), element);
      negate_it = negated(int'(open_g), int'(open_q0), element);
      expected = negate_it ? negate(flit[32*k +: 32], open_q) : flit[32*k +: 32];
      if (rx_write_position[11*k +: 11] !== 11'(position))
        fail($sformatf("tile %0d flit %0d coefficient %0d written at %0d, g %0d gives %0d", open_tile,
                       open_flits, k, rx_write_position[11*k +: 11], open_g, position));
      if (rx_write_data[32*k +: 32] !== expected)
        fail($sformatf("tile %0d flit %0d coefficient %0d is %h, %h expected (far value %h, g %0d q0 %0d q %h, negated %0d)",
                       open_tile, open_flits, k, rx_write_data[32*k +: 32], expected, flit[32*k +: 32],
                       open_g, open_q0, open_q, negate_it));
      if (negate_it)
        negated_checked++;
    end
    writes_checked++;
    open_flits++;
    if (open_flits == TILE_FLITS) begin
      tile_open = 0;
      tiles_complete++;
      tile_fate[open_tile] = "C";
    end
  endfunction

  function automatic void check_pulse(input bit start);
    string what;
    int    spacing;
    what = start ? "start" : "skip";
    spacing = int'(edge_count - last_pulse);
    if (spacing < least_spacing)
      least_spacing = spacing;
    if (spacing < PULSE_SPACING)
      fail($sformatf("tile %s of tile %0d %0d cycles after the previous pulse", what, rx_tile, spacing));
    if (tile_open)
      fail($sformatf("tile %s of tile %0d with tile %0d open after %0d flits and no abort", what, rx_tile,
                     open_tile, open_flits));
    if (start) begin
      for (int back = 2; back <= 4; back++)
        if (!ok_history[slot(edge_count - back)])
          fail($sformatf("tile start of tile %0d with rx_tile_ok low %0d cycles before", rx_tile, back));
      for (int back = 3; back <= 4; back++)
        if (g_history[slot(edge_count - back)] !== g_history[slot(edge_count - 2)] ||
            q0_history[slot(edge_count - back)] !== q0_history[slot(edge_count - 2)] ||
            q_history[slot(edge_count - back)] !== q_history[slot(edge_count - 2)])
          fail($sformatf("tile start of tile %0d while the descriptor changed %0d cycles before", rx_tile, back));
      tile_open = 1;
      open_tile = rx_tile;
      open_flits = 0;
      open_g = g_history[slot(edge_count - 2)];
      open_q0 = q0_history[slot(edge_count - 2)];
      open_q = q_history[slot(edge_count - 2)];
      starts++;
    end else begin
      if (!ok_history[slot(edge_count - 2)])
        fail($sformatf("tile skip of tile %0d with rx_tile_ok low 2 cycles before", rx_tile));
      tile_fate[rx_tile] = "S";
      skips++;
    end
    if (verbose)
      note($sformatf("tile %s of tile %0d, %0d cycles after the previous pulse", what, rx_tile, spacing));
    rx_tile = (rx_tile + 1) & 4095;
    last_pulse = edge_count;
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    ok_history[slot(edge_count)] = (rx_tile_ok === 1'b1);
    g_history[slot(edge_count)] = rx_desc_g;
    q0_history[slot(edge_count)] = rx_desc_q0;
    q_history[slot(edge_count)] = rx_desc_q;
    if (!core_rst_n) begin
      clear_tracking();
    end else if (!core_in_reset) begin
      // A write in the cycle of a pulse still belongs to the tile before it.
      if (rx_write_valid === 1'b1)
        check_write();
      if (rx_tile_abort === 1'b1) begin
        if (!tile_open)
          fail($sformatf("tile abort with no tile open (next tile %0d)", rx_tile));
        if (verbose)
          note($sformatf("tile abort of tile %0d after %0d flits", open_tile, open_flits));
        tile_open = 0;
        tile_fate[open_tile] = "A";
        aborts++;
      end
      if (rx_tile_start === 1'b1 && rx_tile_skip === 1'b1)
        fail($sformatf("tile start and skip in one cycle (tile %0d)", rx_tile));
      if (rx_tile_start === 1'b1)
        check_pulse(1);
      if (rx_tile_skip === 1'b1)
        check_pulse(0);
      if (event_replay === 1'b1) begin
        replays++;
        replay_edges.push_back(edge_count);
      end
    end
  end

  // WAITING
  function automatic bit link_up();
    return far_status[port].link_up && far_status[port].dut_sending_flits && status_link_up === 1'b1;
  endfunction

  task automatic wait_link_up(input int limit);
    int waited;
    waited = 0;
    while (!link_up()) begin
      @(negedge core_clk);
      if (++waited > limit)
        fail($sformatf("link did not come up in %0d cycles", limit));
    end
  endtask

  function automatic bit traffic_done(input int tiles);
    return link_up() && far_status[port].src_tile >= tiles && far_status[port].src_flit == 0 &&
           far_status[port].unacked == 0 && rx_tile >= tiles && !tile_open &&
           tx_tile >= tx_limit && far_status[port].rx_tile >= tx_limit && !far_status[port].rx_open;
  endfunction

  task automatic wait_traffic(input int tiles, input int limit, input string what);
    int waited;
    waited = 0;
    while (!traffic_done(tiles)) begin
      @(negedge core_clk);
      if (++waited > limit)
        fail($sformatf("%s: traffic did not finish (far sent %0d.%0d of %0d tiles, %0d unacknowledged, next receive tile %0d, open %0d, transmit %0d of %0d, far received %0d)",
                       what, far_status[port].src_tile, far_status[port].src_flit, tiles,
                       far_status[port].unacked, rx_tile, tile_open, tx_tile, tx_limit,
                       far_status[port].rx_tile));
    end
  endtask

  task automatic send(input int receive_tiles, input int transmit_tiles);
    far_knobs[port].tile_limit += receive_tiles;
    tx_limit += transmit_tiles;
  endtask

  // Every tile below the far die's limit must have been started and written whole,
  // apart from those named as skipped or aborted.
  task automatic check_fates(input int first, input int last, input string what);
    for (int tile = first; tile < last; tile++) begin
      if (!tile_fate.exists(tile))
        fail($sformatf("%s: tile %0d was never started or skipped", what, tile));
      if (tile_fate[tile] != "C")
        fail($sformatf("%s: tile %0d was %s, not written whole", what, tile,
                       (tile_fate[tile] == "S") ? "skipped" : "aborted"));
    end
  endtask

  // PHASES
  task automatic power_up();
    cycles(24);
    clear_of_edges();
    rx_rst_n = 1;
    cycles(3);
    end_core_reset();
    wait_link_up(3000);
  endtask

  // Tiles with the top's answer held low for a while. Each replay of a refused start
  // must be NAKed: the far die's time-out is off, so without the NAK the link stalls.
  task automatic refused_starts();
    int first;
    int naks;
    int answered;
    first = rx_tile;
    naks = far_status[port].naks_received;
    top_mode = TOP_PROPER;
    answer = 0;
    send(2, 1);
    cycles(400);
    if (rx_tile != first)
      fail($sformatf("tile %0d started or skipped with rx_tile_ok low", first));
    answered = far_status[port].naks_received - naks;
    note($sformatf("%0d NAKs while rx_tile_ok was low", answered));
    if (answered < 3)
      fail($sformatf("only %0d NAKs in 400 cycles of refused tile starts", answered));
    answer = 1;
    wait_traffic(first + 2, 3000, "after refused starts");
    check_fates(first, first + 2, "after refused starts");
  endtask

  // Each run of rx_tile_ok high lasts 1 to 5 cycles, so most starts are refused.
  task automatic toggled_answer(input int tiles);
    int first;
    first = rx_tile;
    top_mode = TOP_TOGGLE;
    send(tiles, 1);
    wait_traffic(first + tiles, 40000, "with rx_tile_ok toggled");
    check_fates(first, first + tiles, "with rx_tile_ok toggled");
    top_mode = TOP_PROPER;
  endtask

  // rx_tile_ok held high, and a tile start sent inside an open tile after 1 to 3 flits.
  task automatic starts_inside_tiles();
    int first;
    int aborted;
    first = rx_tile;
    aborted = aborts;
    top_mode = TOP_HIGH;
    for (int round = 0; round < 3; round++) begin
      far_knobs[port].cut_tile = far_knobs[port].tile_limit;
      far_knobs[port].cut_flit = 1 + round;
      send(2, 0);
      wait_traffic(first + 2 * (round + 1), 4000, "with a start inside an open tile");
      if (tile_fate[first + 2 * round] != "A")
        fail($sformatf("tile %0d was cut after %0d flits by the next start but not aborted",
                       first + 2 * round, 1 + round));
      check_fates(first + 2 * round + 1, first + 2 * round + 2, "after a start inside an open tile");
    end
    if (aborts - aborted != 3)
      fail($sformatf("%0d aborts for three starts inside open tiles", aborts - aborted));
    top_mode = TOP_PROPER;
  endtask

  // The far die's next tile start is refused when the link drops, so the far transmit
  // number is one ahead at bring-up and the tile must be skipped, but only once the top
  // allows it.
  task automatic skip_after_link_drop();
    int first;
    int waited;
    int downs;
    first = rx_tile;
    top_mode = TOP_PROPER;
    answer = 0;
    downs = far_status[port].down_count;
    send(2, 0);
    waited = 0;
    while (far_status[port].src_flit < 8) begin
      @(negedge core_clk);
      if (++waited > 2000)
        fail("the far die did not begin its tile");
    end
    far_knobs[port].corrupt_words = 20;
    waited = 0;
    while (far_status[port].down_count == downs) begin
      @(negedge core_clk);
      if (++waited > 2000)
        fail("the link stayed up through 20 corrupted words");
    end
    far_knobs[port].corrupt_words = 0;
    wait_link_up(4000);
    cycles(200);
    if (rx_tile != first)
      fail($sformatf("tile %0d started or skipped with rx_tile_ok low after the link drop", first));
    answer = 1;
    wait_traffic(first + 2, 4000, "after a link drop");
    if (!tile_fate.exists(first) || tile_fate[first] != "S")
      fail($sformatf("tile %0d, refused when the link dropped, was not skipped", first));
    check_fates(first + 1, first + 2, "after a link drop");
  endtask

  // A core reset of the partition restarts its tile numbers at 0 while the far die keeps
  // its own, so every earlier tile is skipped. rx_tile_ok stays high, so only the
  // partition spaces the pulses, and the far die's next start comes during the skips.
  task automatic skips_after_core_reset();
    int far_tile;
    int skipped;
    top_mode = TOP_HIGH;
    far_tile = far_status[port].src_tile;
    skipped = skips;
    start_core_reset();
    cycles(16 + rand_below(8));
    end_core_reset();
    send(2, 1);
    wait_link_up(4000);
    wait_traffic(far_tile + 2, 6000, "after a core reset");
    if (skips - skipped != far_tile)
      fail($sformatf("%0d tiles skipped after a core reset, the far die was at tile %0d", skips - skipped,
                     far_tile));
    check_fates(far_tile, far_tile + 2, "after a core reset");
    top_mode = TOP_PROPER;
  endtask

  // REPLAY_TIMEOUT as the partition sees it: off, lowered below a running count, raised
  // while counting, and the interval between time-outs.
  task automatic wait_replay(input int limit, output longint at);
    int waited;
    waited = 0;
    while (replay_edges.size() == 0) begin
      @(negedge core_clk);
      if (++waited > limit)
        fail($sformatf("no replay within %0d cycles with acknowledgements held and REPLAY_TIMEOUT %0d", limit,
                       cfg_timeout));
    end
    at = replay_edges.pop_front();
  endtask

  task automatic timeout_settings();
    longint changed;
    longint first;
    longint second;
    int     interval;
    send(0, 2);
    cycles(40);
    @(negedge core_clk);
    cfg_timeout = 12'd0;
    far_knobs[port].hold_acks = 1;
    cycles(20);
    replay_edges.delete();
    cycles(680);
    if (far_status[port].rx_tile >= tx_limit)
      fail("every transmit flit arrived before the acknowledgements were held");
    if (replay_edges.size() != 0)
      fail($sformatf("replay with REPLAY_TIMEOUT 0 after %0d cycles of held acknowledgements", 700));

    // lowered below the count so far
    @(negedge core_clk);
    cfg_timeout = 12'd100;
    changed = edge_count;
    wait_replay(20, first);
    note($sformatf("replay %0d cycles after REPLAY_TIMEOUT fell to 100 below a count of 700", first - changed));
    if (first - changed < 3 || first - changed > 6)
      fail($sformatf("replay %0d cycles after REPLAY_TIMEOUT fell below the count, 3 to 6 expected",
                     first - changed));

    // interval between time-outs
    wait_replay(300, second);
    interval = int'(second - first);
    note($sformatf("time-outs %0d cycles apart with REPLAY_TIMEOUT 100", interval));
    if (interval < 101 || interval > 103)
      fail($sformatf("time-outs %0d cycles apart with REPLAY_TIMEOUT 100", interval));

    // raised while counting
    cycles(50);
    @(negedge core_clk);
    cfg_timeout = 12'd300;
    wait_replay(400, first);
    interval = int'(first - second);
    note($sformatf("time-out %0d cycles after the last with REPLAY_TIMEOUT raised to 300 while counting", interval));
    if (interval < 301 || interval > 303)
      fail($sformatf("time-out %0d cycles after the last, REPLAY_TIMEOUT was raised to 300 while counting",
                     interval));

    @(negedge core_clk);
    cfg_timeout = 12'd256;
    far_knobs[port].hold_acks = 0;
    replay_edges.delete();
    wait_traffic(far_knobs[port].tile_limit, 4000, "after the time-out checks");
  endtask

  // TEST
  task automatic test_tiles();
    int first;
    q_min = 32'h8000_0000;
    power_up();

    // proper top
    top_mode = TOP_PROPER;
    send(3, 2);
    wait_traffic(3, 3000, "first tiles");
    check_fates(0, 3, "first tiles");

    refused_starts();
    starts_inside_tiles();
    skips_after_core_reset();
    toggled_answer(8);
    skip_after_link_drop();
    timeout_settings();

    // rx_tile_ok high throughout, with back-to-back tiles
    top_mode = TOP_HIGH;
    first = rx_tile;
    send(3, 1);
    wait_traffic(first + 3, 3000, "with rx_tile_ok high");
    check_fates(first, first + 3, "with rx_tile_ok high");

    note($sformatf("port %0d: %0d starts, %0d skips, %0d aborts, %0d tiles written whole, %0d writes (%0d coefficients negated), closest pulses %0d cycles apart, %0d NAKs received by the far die",
                   port, starts, skips, aborts, tiles_complete, writes_checked, negated_checked, least_spacing,
                   far_status[port].naks_received));
    if (least_spacing > 8)
      fail($sformatf("closest pulses %0d cycles apart, the skips after a core reset should come closer",
                     least_spacing));
  endtask

  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tiles";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    verbose = $test$plusargs("verbose");
    rng_seed(seed);
    text = self_check();
    if (text != "")
      fail({"reference model: ", text});
    port = int'(seed % 4);
    if (port == 0)
      port = 3;
    core_t0 = 0.5 * period_ns;
    core_reset_first_edge = core_t0;
    rx_phase = 0.05 + real'(rand_below(900)) * 0.001;
    ready_lag = 1 + rand_below(3);
    far_knobs[port] = '{default: 0};
    far_knobs[port].error_lanes = '1;
    far_knobs[port].burst_tile = -1;
    far_knobs[port].cut_tile = -1;
    for (int lane = 0; lane < 10; lane++)
      far_knobs[port].skew[lane] = 6'(rand_below(8));
    cfg_timeout = 12'd256;
    rx_tile_ok = 0;
    rx_desc_g = '0;
    rx_desc_q0 = '0;
    rx_desc_q = '0;
    tx_flit_valid = 0;
    tx_flit_start = 0;
    tx_flit_data = '0;
    tx_limit = 0;
    edge_count = 0;
    least_spacing = 1 << 30;
    clear_tracking();
    note($sformatf("test %s, seed %0d, port %0d, rx phase %0.3f, ready lag %0d", test_name, seed, port,
                   rx_phase, ready_lag));
    fork
      run_core_clock();
      run_rx_clock();
    join_none
    fork
      begin
        #(60000.0 * period_ns);
        fail("watchdog: the run did not finish");
      end
    join_none
    case (test_name)
      "tiles":  test_tiles();
      default:  fail({"unknown test ", test_name});
    endcase
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
