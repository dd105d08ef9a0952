module gamboge_idx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gamboge_idx_ref::*;
  import gamboge_idx_tb_pkg::*;

  // REGISTER MAP
  localparam int ADDR_ID             = 'h000;
  localparam int ADDR_DESC_G         = 'h010;
  localparam int ADDR_DESC_Q         = 'h011;
  localparam int ADDR_DESC_TILE      = 'h012;
  localparam int ADDR_DESC_PUSH      = 'h013;
  localparam int ADDR_DESC_STATUS    = 'h014;
  localparam int ADDR_TX_GAP         = 'h020;
  localparam int ADDR_REPLAY_TIMEOUT = 'h021;
  localparam int ADDR_PORT_STATUS    = 'h030;
  localparam int ADDR_TILE_STATUS    = 'h040;
  localparam int ADDR_SLOT_STATUS    = 'h041;

  localparam logic [31:0] ID_VALUE = 32'h1DC0_0001;

  // PINS
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         rx_clk [4];
  logic         rx_rst_n [4];
  logic [159:0] rx_data [4];
  logic         tx_clk [4];
  logic [159:0] tx_data [4];
  logic         sp_in_valid;
  logic [511:0] sp_in_data;
  logic         sp_in_ready;
  logic         sp_out_valid;
  logic [511:0] sp_out_data;
  logic         sp_out_ready;
  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [9:0]   scan_out;
  logic         test_mode;

  // DESIGN
  gamboge_idx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data0     (rx_data[0]),
    .rx_data1     (rx_data[1]),
    .rx_data2     (rx_data[2]),
    .rx_data3     (rx_data[3]),
    .tx_clk0      (tx_clk[0]),
    .tx_clk1      (tx_clk[1]),
    .tx_clk2      (tx_clk[2]),
    .tx_clk3      (tx_clk[3]),
    .tx_data0     (tx_data[0]),
    .tx_data1     (tx_data[1]),
    .tx_data2     (tx_data[2]),
    .tx_data3     (tx_data[3]),
    .sp_in_valid  (sp_in_valid),
    .sp_in_data   (sp_in_data),
    .sp_in_ready  (sp_in_ready),
    .sp_out_valid (sp_out_valid),
    .sp_out_data  (sp_out_data),
    .sp_out_ready (sp_out_ready),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (10'b0),
    .scan_out     (scan_out)
  );

  // BENCH MODELS
  for (genvar p = 0; p < 4; p++) begin : g_far
    far_die #(.PORT(p)) u_far (
      .rx_clk  (rx_clk[p]),
      .rx_data (rx_data[p]),
      .tx_clk  (tx_clk[p]),
      .tx_data (tx_data[p])
    );
  end

  scratchpad_model u_scratchpad (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sp_in_valid  (sp_in_valid),
    .sp_in_data   (sp_in_data),
    .sp_in_ready  (sp_in_ready),
    .sp_out_valid (sp_out_valid),
    .sp_out_data  (sp_out_data),
    .sp_out_ready (sp_out_ready)
  );

  egress_scoreboard u_scoreboard (
    .core_clk (core_clk)
  );

  csr_driver u_csr (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  // CLOCKS
  real rx_phase [4];       // fraction of a period after core_clk
  real reg_period;
  real reg_phase;
  int  rx_drift [4];       // cycles left of a phase drift, fast for the first half
  int  rx_drift_half [4];
  int  rx_slip [4];        // ps still to add to the low phases, so the clock falls behind

  initial begin
    core_clk = 0;
    reg_clk = 0;
    test_mode = 0;
    for (int p = 0; p < 4; p++) begin
      rx_clk[p] = 0;
      rx_drift[p] = 0;
      rx_drift_half[p] = 0;
      rx_slip[p] = 0;
    end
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

  // A drift moves each half period by 3 ps, which the 1 ps resolution keeps exact, so the
  // phase is back where it started once both halves have run.
  task automatic run_rx_clock(input int port);
    real half;
    int  slip;
    #(core_t0 + rx_phase[port] * period_ns);
    forever begin
      half = 0.5 * period_ns;
      if (rx_drift[port] > 0) begin
        half = half + ((rx_drift[port] > rx_drift_half[port]) ? -0.003 : 0.003) * period_ns;
        rx_drift[port]--;
      end
      slip = (rx_slip[port] > 6) ? 6 : rx_slip[port];
      rx_slip[port] -= slip;
      rx_clk[port] = 1;
      #(half);
      rx_clk[port] = 0;
      #(half + 0.001 * slip);
      if (slip > 0) begin
        rx_phase[port] = rx_phase[port] + 0.001 * slip / period_ns;
        rx_phase[port] = rx_phase[port] - $floor(rx_phase[port]);
      end
    end
  endtask

  // The clock only falls behind, 6 ps in each cycle, so the crossing FIFO never fills.
  task automatic move_rx_phase(input int port, input real phase);
    real step;
    step = phase - rx_phase[port];
    step = step - $floor(step);
    rx_slip[port] = int'(step * period_ns * 1000.0);
  endtask

  task automatic run_reg_clock();
    #(reg_phase);
    forever begin
      reg_clk = 1;
      #(0.5 * reg_period);
      reg_clk = 0;
      #(0.5 * reg_period);
    end
  endtask

  // RESETS
  initial begin
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 0;
    core_in_reset = 1;
    reg_in_reset = 1;
  end

  function automatic void stay_up(input bit value);
    for (int p = 0; p < 4; p++)
      far_knobs[p].stay_up = value;
  endfunction

  int tile_target = 0;
  int drained_slack = 0;            // tiles drained while TILE_STATUS was being cleared

  // Register copies, set by every write and by a core reset
  int          shadow_g;
  logic [31:0] shadow_q;
  int          shadow_tile;
  int          shadow_timeout;

  // Counter baselines for PORT_STATUS
  int base_injected [4];
  int base_naks [4];
  int base_down [4];

  function automatic void set_port_baseline(input int port);
    base_injected[port] = far_status[port].injected_errors;
    base_naks[port] = far_status[port].naks_sent;
    base_down[port] = far_status[port].dut_down_events;
  endfunction

  function automatic void clear_shadows();
    shadow_g = 1;
    shadow_q = 0;
    shadow_tile = 0;
    shadow_timeout = 256;
    tx_gap_value = 0;
    gap_floor = 0;
  endfunction

  // Reset pins never change within 30 ps of a clock edge, to keep the simulation free of races.
  function automatic real edge_distance(input realtime t, input realtime origin, input real period);
    real phase;
    phase = (t - origin) / period;
    phase = (phase - $floor(phase)) * period;
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  task automatic clear_of_edges();
    bit near;
    do begin
      near = edge_distance($realtime, core_t0, period_ns) < 0.03 ||
             edge_distance($realtime, reg_phase, reg_period) < 0.03;
      for (int p = 0; p < 4; p++)
        if (edge_distance($realtime, core_t0 + rx_phase[p] * period_ns, period_ns) < 0.03)
          near = 1;
      if (near)
        #0.011;
    end while (near);
  endtask

  task automatic set_rx_reset(input int port, input logic value);
    clear_of_edges();
    rx_rst_n[port] = value;
  endtask

  task automatic start_core_reset();
    clear_of_edges();
    if (verbose)
      note("core_rst_n asserted");
    core_rst_n = 0;
    core_in_reset = 1;
    core_reset_first_edge = core_t0 + real'(core_edges_until($realtime)) * period_ns;
    core_reset_assert_time = $realtime;
    dut_epoch++;
    descriptors.delete();
    egress_tiles_done = 0;
    egress_beats = 0;
    tiles_drained_since_clear = 0;
    drained_slack = 0;
    lost_low = 0;
    lost_high = 0;
    tile_status_generation++;
    last_beat_time.delete();
    last_beat_edge.delete();
    turnaround.delete();
    clear_shadows();
  endtask

  task automatic end_core_reset();
    clear_of_edges();
    if (verbose)
      note("core_rst_n released");
    core_rst_n = 1;
    core_in_reset = 0;
    for (int p = 0; p < 4; p++)
      set_port_baseline(p);
  endtask

  task automatic core_reset(input int length_cycles);
    start_core_reset();
    #(length_cycles * period_ns);
    end_core_reset();
  endtask

  task automatic rx_reset(input int port, input int length_cycles);
    if (verbose)
      note($sformatf("rx_rst_n%0d asserted", port));
    set_rx_reset(port, 0);
    #(length_cycles * period_ns);
    set_rx_reset(port, 1);
  endtask

  task automatic reg_reset(input int length_cycles);
    if (verbose)
      note("reg_rst_n asserted");
    clear_of_edges();
    reg_rst_n = 0;
    reg_in_reset = 1;
    #(length_cycles * reg_period);
    clear_of_edges();
    reg_rst_n = 1;
    reg_in_reset = 0;
  endtask

  // WAITING
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic string port_summary(input int p);
    return $sformatf("port %0d: far up %0d locked %0d code %0d, design code %0d sending flits %0d, src %0d.%0d rx %0d.%0d open %0d unacked %0d, downs %0d",
                     p, far_status[p].link_up, far_status[p].locked, far_status[p].code_sent,
                     far_status[p].dut_code, far_status[p].dut_sending_flits, far_status[p].src_tile,
                     far_status[p].src_flit, far_status[p].rx_tile, far_status[p].rx_flit,
                     far_status[p].rx_open, far_status[p].unacked, far_status[p].down_count);
  endfunction

  function automatic void show_state();
    for (int p = 0; p < 4; p++)
      note(port_summary(p));
    note($sformatf("ingress beats %0d of %0d, egress tiles %0d of %0d (beats %0d), descriptors %0d, jobs %0d",
                   ingress_beats, ingress_tile_target * TILE_FLITS, egress_tiles_done, tile_target,
                   egress_beats, descriptors.size(), jobs_pending));
  endfunction

  function automatic bit link_up(input int port);
    return far_status[port].link_up && far_status[port].dut_sending_flits;
  endfunction

  function automatic bit all_links_up();
    for (int p = 0; p < 4; p++)
      if (!link_up(p))
        return 0;
    return 1;
  endfunction

  task automatic wait_links_up(input int limit);
    int waited;
    waited = 0;
    while (!all_links_up()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        show_state();
        fail("links did not come up");
      end
    end
  endtask


  task automatic send_tiles(input int count);
    tile_target += count;
    for (int p = 0; p < 4; p++)
      far_knobs[p].tile_limit = tile_target;
    ingress_tile_target = tile_target;
    desc_target = tile_target;
  endtask

  function automatic bit at_or_after(input int tile, input int target);
    return later_tile(tile, target) == tile;
  endfunction

  function automatic bit traffic_done();
    if (egress_tiles_done < tile_target || jobs_pending != 0 || egress_queue.size() != 0)
      return 0;
    if (ingress_beats < ingress_tile_target * TILE_FLITS)
      return 0;
    for (int p = 0; p < 4; p++) begin
      if (!link_up(p) || far_status[p].unacked != 0 || far_status[p].src_flit != 0)
        return 0;
      if (!at_or_after(far_status[p].src_tile, tile_target))
        return 0;
      if (!at_or_after(far_status[p].rx_tile, tile_target) || far_status[p].rx_open)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_traffic_done(input int limit);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        show_state();
        fail($sformatf("traffic of %0d tiles did not finish", tile_target));
      end
    end
    if (egress_tiles_done != tile_target)
      fail($sformatf("%0d egress tiles for %0d sent", egress_tiles_done, tile_target));
  endtask

  task automatic wait_source_at(input int port, input int flit, input int limit);
    int waited;
    waited = 0;
    while (far_status[port].src_flit != flit) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        show_state();
        fail($sformatf("port %0d never reached flit %0d", port, flit));
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    u_csr.access(1'b1, 16'(address), data, unused, done);
    if (!done)
      fail($sformatf("write to %h abandoned", address));
    case (address)
      ADDR_DESC_G:         shadow_g = int'(data[16:0]);
      ADDR_DESC_Q:         shadow_q = data;
      ADDR_DESC_TILE:      shadow_tile = int'(data & 32'h71F);
      ADDR_TX_GAP:         tx_gap_value = int'(data[7:0]);
      ADDR_REPLAY_TIMEOUT: shadow_timeout = int'(data[11:0]);
      default: ;
    endcase
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    bit done;
    u_csr.access(1'b0, 16'(address), 32'h0, data, done);
    if (!done)
      fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic set_tx_gap(input int gap);
    gap_floor = (gap < tx_gap_value) ? gap : tx_gap_value;
    reg_write(ADDR_TX_GAP, 32'(gap));
    cycles(300);
    gap_floor = gap;
  endtask

  // DESCRIPTOR FEEDER
  descriptor_t plan [$];

  function automatic descriptor_t make_descriptor(input int g, input logic [31:0] q, input int c,
                                                  input int log_m);
    descriptor_t d;
    d.g = g;
    d.q = q;
    d.c = c;
    d.log_m = log_m;
    d.q0 = q0_of(c, g, log_m);
    return d;
  endfunction

  function automatic descriptor_t planned(input int index);
    return plan[index % plan.size()];
  endfunction

  task automatic push_descriptor(input descriptor_t d);
    int tile_field;
    tile_field = (d.log_m << 8) | d.c;
    if (shadow_g != d.g)
      reg_write(ADDR_DESC_G, 32'(d.g));
    if (shadow_q != d.q)
      reg_write(ADDR_DESC_Q, d.q);
    if (shadow_tile != tile_field)
      reg_write(ADDR_DESC_TILE, 32'(tile_field));
    reg_write(ADDR_DESC_PUSH, 32'h1);
    descriptors.push_back(d);
  endtask

  task automatic run_feeder();
    forever begin
      @(posedge reg_clk);
      if (feed_enable && !core_in_reset && !reg_in_reset && descriptors.size() < desc_target &&
          descriptors.size() < egress_tiles_done + feed_depth) begin
        feeder_busy = 1;
        push_descriptor(planned(descriptors.size()));
        feeder_busy = 0;
      end
    end
  endtask

  task automatic pause_feeder();
    feed_enable = 0;
    while (feeder_busy)
      @(posedge reg_clk);
  endtask

  // Pushes the first descriptors before any tile starts, so that tile 0 is not refused.
  task automatic start_feeder(input int ahead);
    int waited;
    feed_enable = 1;
    waited = 0;
    while (descriptors.size() < ahead && descriptors.size() < desc_target) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000)
        fail("descriptor feeder stalled");
    end
  endtask

  // STATUS CHECKS
  function automatic int saturate(input int value);
    return (value > 255) ? 255 : value;
  endfunction

  // The design can come up on a flit without a SEE_LOCK code word, so LOCKED may be the last code.
  task automatic check_link_status(input int port, input string what);
    logic [31:0] value;
    reg_read(ADDR_PORT_STATUS + port, value);
    if (value[1:0] != 2'b11 || value[3:2] < 2'd2)
      fail($sformatf("PORT_STATUS%0d is %h %s: link up, locked and LOCKED or SEE_LOCK expected", port,
                     value, what));
  endtask

  task automatic check_port_status(input int port, input bit exact);
    logic [31:0] value;
    int          expected_down;
    reg_read(ADDR_PORT_STATUS + port, value);
    if (value[1:0] != 2'b11 || value[3:2] < 2'd2)
      fail($sformatf("PORT_STATUS%0d is %h: link up, locked and LOCKED or SEE_LOCK expected", port, value));
    expected_down = saturate(far_status[port].dut_down_events - base_down[port]);
    if (int'(value[15:8]) != expected_down)
      fail($sformatf("PORT_STATUS%0d link-down count %0d, the far die saw %0d", port, value[15:8],
                     expected_down));
    if (exact) begin
      if (int'(value[31:24]) != saturate(far_status[port].injected_errors - base_injected[port]))
        fail($sformatf("PORT_STATUS%0d CRC error count %0d, %0d errors were sent", port,
                       value[31:24], far_status[port].injected_errors - base_injected[port]));
      if (int'(value[23:16]) != saturate(far_status[port].naks_sent - base_naks[port]))
        fail($sformatf("PORT_STATUS%0d replay count %0d, %0d NAKs were sent", port, value[23:16],
                       far_status[port].naks_sent - base_naks[port]));
    end else begin
      if (far_status[port].injected_errors > base_injected[port] && value[31:24] == 0)
        fail($sformatf("PORT_STATUS%0d CRC error count %0d, %0d errors were sent", port,
                       value[31:24], far_status[port].injected_errors - base_injected[port]));
      if (int'(value[23:16]) < saturate(far_status[port].naks_sent - base_naks[port]))
        fail($sformatf("PORT_STATUS%0d replay count %0d, below the %0d NAKs sent", port,
                       value[23:16], far_status[port].naks_sent - base_naks[port]));
    end
  endtask

  task automatic clear_port_counters(input int port);
    logic [31:0] value;
    reg_write(ADDR_PORT_STATUS + port, 32'h0);
    set_port_baseline(port);
    reg_read(ADDR_PORT_STATUS + port, value);
    if (value[31:8] != 0 || value[1:0] != 2'b11)
      fail($sformatf("PORT_STATUS%0d is %h after a clear", port, value));
  endtask

  task automatic check_quiet_status(input bit exact);
    logic [31:0] value;
    reg_read(ADDR_TILE_STATUS, value);
    if (int'(value[15:0]) < (tiles_drained_since_clear & 32'hFFFF) ||
        int'(value[15:0]) > ((tiles_drained_since_clear + drained_slack) & 32'hFFFF))
      fail($sformatf("TILE_STATUS counts %0d tiles drained, %0d were", value[15:0],
                     tiles_drained_since_clear));
    if (int'(value[31:16]) < lost_low || int'(value[31:16]) > lost_high)
      fail($sformatf("TILE_STATUS counts %0d tiles with lost flits, expected %0d to %0d",
                     value[31:16], lost_low, lost_high));
    reg_expect(ADDR_SLOT_STATUS, 32'(egress_tiles_done & 4095) << 8, "SLOT_STATUS when idle");
    reg_expect(ADDR_DESC_STATUS, 32'(descriptors.size() - egress_tiles_done), "DESC_STATUS when idle");
    for (int p = 0; p < 4; p++)
      check_port_status(p, exact);
  endtask

  // Transposes drained by an always-ready scratchpad leave at most 15 cycles after their last
  // flit is captured. Tiles that were replayed or lost are not measured.
  function automatic void check_turnaround(input int first, input int last, input int least);
    int measured;
    measured = 0;
    for (int tile = first; tile < last; tile++) begin
      if (!turnaround.exists(tile))
        continue;
      measured++;
      if (turnaround[tile] > 15)
        fail($sformatf("tile %0d left %0d cycles after its last flit was captured, at most 15 allowed",
                       tile, turnaround[tile]));
    end
    if (measured < least)
      fail($sformatf("turnaround measured on %0d of tiles %0d to %0d only", measured, first, last - 1));
  endfunction

  // END OF A RUN
  task automatic finish_run(input bit exact);
    wait_traffic_done(40000);
    cycles(50);
    check_quiet_status(exact);
    note($sformatf("%0d tiles checked, %0d positions compared, %0d skipped as lost, %0d ingress gaps",
                   tiles_checked, positions_checked, positions_skipped, gaps_checked));
    for (int p = 0; p < 4; p++)
      note($sformatf("port %0d: %0d flits checked, %0d errors sent, %0d NAKs sent, %0d link downs, %0d far SEE_LOCK withdrawals",
                     p, far_status[p].flits_checked, far_status[p].injected_errors,
                     far_status[p].naks_sent, far_status[p].down_count, far_status[p].withdrawals));
    if (tiles_checked == 0 || positions_checked == 0)
      fail("no egress data was checked");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // START OF A RUN
  function automatic void choose_clocks();
    real phases [10] = '{0.11, 0.31, 0.39, 0.61, 0.69, 0.89, 0.17, 0.43, 0.57, 0.83};
    int  pick;
    bit  used [10];
    for (int i = 0; i < 10; i++)
      used[i] = 0;
    for (int p = 0; p < 4; p++) begin
      do
        pick = rand_below(10);
      while (used[pick]);
      used[pick] = 1;
      rx_phase[p] = phases[pick] + real'(rand_below(21) - 10) * 0.001;
    end
    reg_period = 4.004 * period_ns;
    reg_phase = (0.2 + real'(rand_below(3600)) * 0.001) * period_ns;
  endfunction

  function automatic void default_knobs();
    for (int p = 0; p < 4; p++) begin
      far_knobs[p] = '{default: 0};
      far_knobs[p].error_lanes = '1;
      far_knobs[p].burst_tile = -1;
      far_knobs[p].cut_tile = -1;
      far_knobs[p].timeout = 300;
      for (int lane = 0; lane < 10; lane++)
        far_knobs[p].skew[lane] = 6'(rand_below(8));
    end
  endfunction

  task automatic power_up();
    cycles(24);
    for (int p = 0; p < 4; p++) begin
      #(0.3 * period_ns);
      set_rx_reset(p, 1);
    end
    cycles(3);
    #(0.37 * period_ns);
    clear_of_edges();
    reg_rst_n = 1;
    reg_in_reset = 0;
    #(1.3 * period_ns);
    end_core_reset();
    clear_shadows();
    wait_links_up(3000);
    for (int p = 0; p < 4; p++)
      check_link_status(p, "after bring-up");
  endtask

  function automatic void plan_transpose(input int log_m);
    plan.delete();
    for (int c = 0; c < (1 << log_m); c++)
      plan.push_back(make_descriptor(1, q_min, c, log_m));
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    int      first;
    int      last;
    int      worst;
    realtime start;
    q_min = 32'hFFFF_FFFB;
    plan_transpose(5);
    power_up();
    stay_up(1);
    send_tiles(20);
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 1;
    start_feeder(4);
    start = $realtime;
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 0;
    wait_traffic_done(20000);

    first = 0;
    last = tile_target - 1;
    note($sformatf("last egress beats at core edges %0d to %0d", last_beat_edge[first],
                   last_beat_edge[last]));
    $display("FIGURE tile_interval %0d",
             int'($floor(real'(last_beat_edge[last] - last_beat_edge[first]) / real'(last - first) + 0.5)));
    worst = -1;
    foreach (turnaround[tile])
      if (turnaround[tile] > worst)
        worst = turnaround[tile];
    check_turnaround(0, tile_target, 16);
    $display("FIGURE turnaround_cycles %0d", worst);
    $display("FIGURE traffic_start_ns %0d", int'(start));
    $display("FIGURE traffic_end_ns %0d", int'(last_beat_time[last]));
    check_no_replay("in the sustained workload");

    // rx_clk phases a few ps after and before core_clk, and between
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++)
        move_rx_phase(p, phase_rounds[round][p]);
      while (rx_slip[0] + rx_slip[1] + rx_slip[2] + rx_slip[3] > 0)
        cycles(10);
      cycles(2);
      note($sformatf("rx phases %0.3f %0.3f %0.3f %0.3f", rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3]));
      first = tile_target;
      for (int p = 0; p < 4; p++)
        far_knobs[p].pause = 1;
      send_tiles(4);
      cycles(100);
      for (int p = 0; p < 4; p++)
        far_knobs[p].pause = 0;
      wait_traffic_done(20000);
      check_no_replay($sformatf("with rx phases %0.3f %0.3f %0.3f %0.3f", rx_phase[0], rx_phase[1],
                                rx_phase[2], rx_phase[3]));
      check_turnaround(first, tile_target, 3);
    end
    finish_run(1);
  endtask

  real phase_rounds [3][4] = '{'{0.003, 0.997, 0.004, 0.996}, '{0.998, 0.002, 0.5, 0.25},
                               '{0.001, 0.75, 0.999, 0.005}};

  // The crossing FIFO never refuses a word while both clocks keep one frequency, so with no
  // error injected no flit is NAKed or replayed either way.
  task automatic check_no_replay(input string what);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      if (far_status[p].naks_received != 0 || far_status[p].dut_duplicates != 0)
        fail($sformatf("port %0d: %0d NAKs and %0d resent flits from the design %s, none expected", p,
                       far_status[p].naks_received, far_status[p].dut_duplicates, what));
      if (far_status[p].naks_sent != 0)
        fail($sformatf("port %0d: the far die NAKed %0d flits of the design %s, none expected", p,
                       far_status[p].naks_sent, what));
      reg_read(ADDR_PORT_STATUS + p, value);
      if (value[23:16] != 0 || value[31:24] != 0)
        fail($sformatf("PORT_STATUS%0d is %h %s: replay and CRC error counts of 0 expected", p, value, what));
    end
  endtask

  // TEST: GALOIS SCATTERS
  task automatic test_galois();
    int waited;
    int small_g [8] = '{3, 5, 2047, 4095, 1, 1365, 3001, 2049};
    int large_c [10] = '{1, 7, 31, 12, 5, 30, 17, 3, 22, 9};
    int large_g [10] = '{3, 4097, 65537, 131071, 12345, 98765, 5, 77777, 1, 2049};
    int count;
    q_min = 32'h8000_000B;
    plan.delete();
    for (int i = 0; i < 8; i++)
      plan.push_back(make_descriptor(small_g[i], q_min + 32'(i) * 32'h0123_4567, 0, 0));
    for (int i = 0; i < 10; i++)
      plan.push_back(make_descriptor(large_g[i], q_min + 32'(i + 8) * 32'h0123_4567, large_c[i], 5));
    count = plan.size();
    for (int p = 0; p < 4; p++)
      far_knobs[p].gap = 16;
    power_up();
    stay_up(1);
    set_tx_gap(16);
    gap_exact = 1;
    send_tiles(count);
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 1;
    start_feeder(4);
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 0;
    wait_traffic_done(30000);
    $display("FIGURE galois_tile_interval %0d",
             int'($floor(real'(last_beat_edge[count - 1] - last_beat_edge[0]) / real'(count - 1) + 0.5)));
    if (gaps_checked < count - 1)
      fail($sformatf("only %0d ingress gaps were measured", gaps_checked));

    // TX_GAP written during a long gap: that gap keeps its length, the next takes the new one
    set_tx_gap(200);
    gap_exact = 0;
    gap_lengths.delete();
    send_tiles(3);
    waited = 0;
    while (ingress_beats < (tile_target - 2) * TILE_FLITS) begin
      @(negedge core_clk);
      if (++waited > 2000)
        fail("the first tile of the gap test was not taken");
    end
    gap_floor = 30;
    reg_write(ADDR_TX_GAP, 32'd30);
    wait_traffic_done(20000);
    cycles(40);
    if (gap_lengths.size() < 2 || gap_lengths[0] != 200 || gap_lengths[1] != 30)
      fail($sformatf("gaps of %0d and %0d cycles around a TX_GAP write from 200 to 30",
                     gap_lengths.size() > 0 ? gap_lengths[0] : -1, gap_lengths.size() > 1 ? gap_lengths[1] : -1));
    finish_run(1);
  endtask

  // TEST: LINK ERRORS
  bit injecting;

  task automatic inject_design_errors(input int spacing);
    int port;
    port = 0;
    while (injecting) begin
      cycles(spacing);
      far_knobs[port].dut_errors = 1;
      port = (port + 1) & 3;
    end
  endtask

  task automatic measure_timeout(input int port, input int timeout, input int settle);
    realtime interval;
    int      waited;
    reg_write(ADDR_REPLAY_TIMEOUT, 32'(timeout));
    cycles(settle);
    far_status[port].first_duplicate_time = 0.0;
    far_knobs[port].hold_acks = 1;
    waited = 0;
    while (far_status[port].first_duplicate_time == 0.0) begin
      @(negedge core_clk);
      if (++waited > timeout + 2000)
        fail($sformatf("port %0d never replayed with REPLAY_TIMEOUT %0d", port, timeout));
    end
    interval = (far_status[port].first_duplicate_time - far_status[port].last_ack_advance_time) / period_ns;
    note($sformatf("port %0d replayed %0.1f cycles after the last acknowledgement, REPLAY_TIMEOUT %0d",
                   port, interval, timeout));
    if (interval < timeout || interval > timeout + 48)
      fail($sformatf("port %0d replayed %0.1f cycles after the last acknowledgement, REPLAY_TIMEOUT is %0d",
                     port, interval, timeout));
    far_knobs[port].hold_acks = 0;
    cycles(200);
  endtask

  task automatic retrain_port(input int port);
    int downs;
    int waited;
    stay_up(0);
    downs = far_status[port].down_count;
    far_knobs[port].corrupt_words = 20;
    waited = 0;
    while (far_status[port].down_count == downs) begin
      @(negedge core_clk);
      if (++waited > 2000)
        fail($sformatf("port %0d stayed up through 20 corrupted words", port));
    end
    far_knobs[port].corrupt_words = 0;
    wait_links_up(4000);
    stay_up(1);
  endtask

  // The far die corrupts one idle flit of the design at a swept offset from the start of an
  // ingress tile, so that its NAK reaches the design in the cycle of flit 0, the first flit
  // since a retrain. The design must then resend flit 0 at once and go on with flit 1.
  task automatic nak_at_first_flit();
    int port;
    int hits;
    hits = 0;
    for (int offset = -8; offset <= 28 && hits == 0; offset++) begin
      port = (offset + 8) & 3;
      retrain_port(port);
      cycles(60);
      far_status[port].resend_seq = -1;
      @(negedge core_clk);
      if (offset < 0) begin
        far_knobs[port].corrupt_idle = 1;
        repeat (-offset) @(negedge core_clk);
        ingress_tile_target++;
      end else begin
        ingress_tile_target++;
        repeat (offset) @(negedge core_clk);
        far_knobs[port].corrupt_idle = 1;
      end
      wait_traffic_done(20000);
      if (far_status[port].resend_seq != 0)
        continue;
      hits++;
      note($sformatf("port %0d: NAK %0d cycles after the ingress tile met flit %0d, which was resent at once, then flit %0d after %0d idle flits",
                     port, offset, far_status[port].resend_seq, far_status[port].resend_follower,
                     far_status[port].resend_idles));
      if (far_status[port].resend_follower != 1)
        fail($sformatf("port %0d: flit 0 was resent at once after a NAK in its cycle, then flit %0d followed",
                       port, far_status[port].resend_follower));
    end
    if (hits == 0)
      fail("no NAK met the first flit after a retrain");
  endtask

  // Every rx_clk runs 0.6% fast for 2,000 cycles and as much slow after, a phase drift of 12
  // cycles, which overflows every crossing FIFO. The words lost are recovered by retry.
  task automatic fifo_overflow();
    int naks [4];
    int waited;
    stay_up(1);
    for (int p = 0; p < 4; p++)
      naks[p] = far_status[p].naks_received;
    send_tiles(20);
    for (int p = 0; p < 4; p++) begin
      rx_drift_half[p] = 2000;
      rx_drift[p] = 4000;
    end
    waited = 0;
    while (rx_drift[0] + rx_drift[1] + rx_drift[2] + rx_drift[3] > 0) begin
      cycles(100);
      if (++waited > 100)
        fail("rx clock drift did not end");
    end
    wait_traffic_done(20000);
    for (int p = 0; p < 4; p++) begin
      note($sformatf("port %0d: %0d NAKs through a 12-cycle rx_clk phase drift", p,
                     far_status[p].naks_received - naks[p]));
      if (far_status[p].naks_received == naks[p])
        fail($sformatf("port %0d lost no flit while its rx_clk drifted 12 cycles ahead", p));
    end
  endtask

  // CRC ERRORS ACROSS A RELOCK
  // One lane bit is inverted in every far word from a few cycles before rx_rst_n, so the
  // design counts some CRC errors while up and reads no valid word before its lanes lock
  // again. The far die then sends exactly the three clean markers that the search locks on
  // and inverts the next words. Only errors while down and locked count towards a retrain,
  // so the design must retrain after 16 of them and not after 15. A CRC count equal to
  // those words shows that the lock came at the last clean marker.
  task automatic relock_errors(input int port, input int errors);
    logic [31:0] value;
    realtime     flipped;
    int          up_errors;
    int          retrains;
    int          waited;
    bit          retrained;
    stay_up(0);
    clear_port_counters(port);
    retrains = far_status[port].dut_retrains;
    flipped = far_status[port].last_flip_time;
    far_knobs[port].flip_lane = 4;
    far_knobs[port].flip_bit = 7;
    far_knobs[port].flip_start = 0;
    far_knobs[port].flip_words = 100000;
    while (far_status[port].last_flip_time == flipped)
      @(negedge core_clk);
    cycles(14);
    set_rx_reset(port, 0);
    cycles(20);

    // errors while up, with the drop by the reset alone
    reg_read(ADDR_PORT_STATUS + port, value);
    up_errors = int'(value[31:24]);
    if (up_errors == 0 || up_errors > 15 || value[15:8] != 8'd1 || value[0])
      fail($sformatf("port %0d: PORT_STATUS%0d is %h after rx_rst_n in a run of CRC errors, 1 to 15 errors and one drop expected",
                     port, port, value));
    reg_write(ADDR_PORT_STATUS + port, 32'h0);
    set_port_baseline(port);
    set_rx_reset(port, 1);
    cycles(10);

    // lock on the clean markers, then errors only
    far_knobs[port].lock_tail = errors;
    far_knobs[port].lock_markers = 3;
    waited = 0;
    while (far_knobs[port].lock_markers > 0 || far_knobs[port].flip_words > 0) begin
      @(negedge core_clk);
      if (++waited > 400)
        fail($sformatf("port %0d: the far die did not finish its clean markers and %0d inverted words", port,
                       errors));
    end
    cycles(60);
    retrained = (far_status[port].dut_retrains != retrains);
    note($sformatf("port %0d: %0d CRC errors while up, rx_rst_n, then %0d after the relock, retrain %0d",
                   port, up_errors, errors, retrained));
    if (retrained && errors < 16)
      fail($sformatf("port %0d retrained after %0d CRC errors in a row while down and locked, %0d more counted while up before the drop",
                     port, errors, up_errors));
    if (!retrained && errors >= 16)
      fail($sformatf("port %0d did not retrain after %0d CRC errors in a row while down and locked", port, errors));
    reg_read(ADDR_PORT_STATUS + port, value);
    if (int'(value[31:24]) != errors)
      fail($sformatf("port %0d: %0d CRC errors counted after the relock, %0d words were inverted after the lock marker",
                     port, value[31:24], errors));
    wait_links_up(4000);
  endtask

  task automatic test_link_errors();
    logic [31:0] value;
    realtime write_start;
    realtime write_end;
    realtime replay;
    int      waited;
    int      downs [4];
    int      first;
    q_min = 32'hFFFF_FFFB;
    plan_transpose(3);
    power_up();
    start_feeder(0);

    // random errors both ways, counted exactly
    stay_up(1);
    for (int p = 0; p < 4; p++) begin
      far_knobs[p].error_ppm = 15000;
      far_knobs[p].spare_naks = 1;
    end
    injecting = 1;
    fork
      inject_design_errors(97);
    join_none
    send_tiles(8);
    wait_traffic_done(20000);
    injecting = 0;
    for (int p = 0; p < 4; p++)
      far_knobs[p].error_ppm = 0;
    cycles(200);
    wait_traffic_done(2000);
    check_quiet_status(1);
    for (int p = 0; p < 4; p++)
      clear_port_counters(p);

    // corrupted acknowledgements while flits are outstanding, errors on lanes 8 and 9
    send_tiles(6);
    for (int p = 0; p < 4; p++) begin
      far_knobs[p].error_ppm = 8000;
      far_knobs[p].error_lanes = 10'b11_0000_0000;
      far_knobs[p].dut_error_ppm = 3000;
      far_knobs[p].corrupt_acks_after_nak = 1;
    end
    for (int round = 0; round < 24; round++) begin
      far_knobs[round & 3].dut_errors = 1;
      far_knobs[round & 3].corrupt_acks = 6;
      cycles(60);
    end
    wait_traffic_done(20000);
    for (int p = 0; p < 4; p++) begin
      far_knobs[p].error_ppm = 0;
      far_knobs[p].error_lanes = '1;
      far_knobs[p].dut_error_ppm = 0;
      far_knobs[p].corrupt_acks = 0;
    end

    // lost NAKs, recovered by the replay time-out
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd100);
    send_tiles(10);
    for (int round = 0; round < 8; round++) begin
      far_knobs[round & 3].lose_naks = 1;
      far_knobs[round & 3].dut_errors = 1;
      cycles(120);
    end
    wait_traffic_done(20000);
    for (int p = 0; p < 4; p++)
      if (far_status[p].naks_lost != 2)
        fail($sformatf("port %0d lost %0d NAKs, 2 planned", p, far_status[p].naks_lost));

    // time-out length, full window with the time-out off, and writes while it counts
    send_tiles(16);
    cycles(100);
    measure_timeout(0, 150, 10);
    measure_timeout(1, 333, 10);
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd0);
    far_status[2].first_duplicate_time = 0.0;
    far_status[2].max_dut_outstanding = 0;
    far_knobs[2].hold_acks = 1;
    cycles(4400);
    if (far_status[2].first_duplicate_time != 0.0)
      fail("port 2 replayed with REPLAY_TIMEOUT 0");
    if (far_status[2].max_dut_outstanding != WINDOW)
      fail($sformatf("port 2 stopped at %0d unacknowledged flits, the window is %0d",
                     far_status[2].max_dut_outstanding, WINDOW));

    // the count is past the largest time-out, so the replay follows the write
    write_start = $realtime;
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd4095);
    write_end = $realtime;
    waited = 0;
    while (far_status[2].first_duplicate_time == 0.0) begin
      @(negedge core_clk);
      if (++waited > 500)
        fail("port 2 did not replay after REPLAY_TIMEOUT 4095 was written 4400 cycles into a stall");
    end
    replay = far_status[2].first_duplicate_time;
    if (replay < write_start || replay > write_end + 60 * period_ns)
      fail($sformatf("port 2 replayed at %0.1f ns for a REPLAY_TIMEOUT write between %0.1f and %0.1f ns",
                     replay, write_start, write_end));
    far_knobs[2].hold_acks = 0;
    cycles(100);
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd4000);
    far_status[3].first_duplicate_time = 0.0;
    far_knobs[3].hold_acks = 1;
    cycles(300);
    write_start = $realtime;
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd100);
    write_end = $realtime;
    waited = 0;
    while (far_status[3].first_duplicate_time == 0.0) begin
      @(negedge core_clk);
      if (++waited > 500)
        fail("port 3 did not replay after REPLAY_TIMEOUT fell below its count");
    end
    replay = far_status[3].first_duplicate_time;
    if (replay < write_start || replay > write_end + 60 * period_ns)
      fail($sformatf("port 3 replayed at %0.1f ns for a REPLAY_TIMEOUT write between %0.1f and %0.1f ns",
                     replay, write_start, write_end));
    far_knobs[3].hold_acks = 0;
    cycles(100);
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd4000);
    far_status[0].first_duplicate_time = 0.0;
    far_knobs[0].hold_acks = 1;
    cycles(60);
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd300);
    waited = 0;
    while (far_status[0].first_duplicate_time == 0.0) begin
      @(negedge core_clk);
      if (++waited > 2000)
        fail("port 0 did not replay after REPLAY_TIMEOUT was raised over its count");
    end
    replay = (far_status[0].first_duplicate_time - far_status[0].last_ack_advance_time) / period_ns;
    if (replay < 300 || replay > 348)
      fail($sformatf("port 0 replayed %0.1f cycles after its last acknowledgement, REPLAY_TIMEOUT 300",
                     replay));
    far_knobs[0].hold_acks = 0;
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd256);
    wait_traffic_done(20000);

    // refused tile starts until the replay count saturates
    clear_port_counters(2);
    far_knobs[2].refuse_starts = 1;
    send_tiles(2);
    waited = 0;
    while (far_status[2].naks_sent - base_naks[2] < 300) begin
      cycles(100);
      if (++waited > 200)
        fail("port 2 refused too few tile starts");
    end
    far_knobs[2].refuse_starts = 0;
    wait_traffic_done(20000);
    reg_read(ADDR_PORT_STATUS + 2, value);
    if (value[23:16] != 8'd255)
      fail($sformatf("PORT_STATUS2 replay count %0d after %0d NAKs, saturation at 255 expected",
                     value[23:16], far_status[2].naks_sent - base_naks[2]));

    // bursts of 15 errors, one short of a link drop, until the CRC count saturates
    stay_up(1);
    clear_port_counters(0);
    for (int round = 0; round < 20; round++) begin
      far_knobs[0].corrupt_words = 15;
      cycles(40);
    end
    cycles(100);
    reg_read(ADDR_PORT_STATUS, value);
    if (value[31:24] != 8'd255 || value[15:8] != 8'd0)
      fail($sformatf("PORT_STATUS0 is %h after %0d CRC errors in runs of 15", value,
                     far_status[0].injected_errors - base_injected[0]));
    clear_port_counters(0);
    clear_port_counters(2);

    // design errors with the time-out off, so that only NAKs start the replays
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd0);
    send_tiles(6);
    for (int round = 0; round < 8; round++) begin
      far_knobs[round & 3].dut_errors = 1;
      cycles(80);
    end
    wait_traffic_done(20000);
    for (int p = 0; p < 4; p++)
      if (far_knobs[p].dut_errors != 0)
        fail($sformatf("port %0d sent no data flit for a planned error", p));
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd256);

    // NAKs that find nothing unacknowledged start no replay, so the counts start afresh
    nak_at_first_flit();
    for (int p = 0; p < 4; p++)
      clear_port_counters(p);
    fifo_overflow();
    relock_errors(1, 15);
    relock_errors(1, 16);

    // every link retrained, then transposes at full rate
    stay_up(0);
    for (int p = 0; p < 4; p++) begin
      downs[p] = far_status[p].down_count;
      far_knobs[p].corrupt_words = 20;
    end
    waited = 0;
    for (int p = 0; p < 4; p++)
      while (far_status[p].down_count == downs[p]) begin
        @(negedge core_clk);
        if (++waited > 2000)
          fail($sformatf("port %0d stayed up through 20 corrupted words", p));
      end
    for (int p = 0; p < 4; p++)
      far_knobs[p].corrupt_words = 0;
    wait_links_up(4000);
    stay_up(1);
    first = tile_target;
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 1;
    send_tiles(6);
    cycles(200);
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 0;
    wait_traffic_done(20000);
    check_turnaround(first, tile_target, 4);
  endtask

  // TEST: LANE SKEW AND BRING-UP
  function automatic void apply_skew_pattern(input int port, input int kind);
    int low;
    int high;
    for (int lane = 0; lane < 10; lane++) begin
      case (kind)
        0:       far_knobs[port].skew[lane] = 6'd0;
        1:       far_knobs[port].skew[lane] = 6'((31 * lane + 4) / 9);
        2:       far_knobs[port].skew[lane] = 6'(31 - (31 * lane + 4) / 9);
        3, 6:    far_knobs[port].skew[lane] = 6'(rand_below(32));
        4:       far_knobs[port].skew[lane] = (lane == 4) ? 6'd0 : 6'd31;
        5:       far_knobs[port].skew[lane] = 6'd17;
        default: far_knobs[port].skew[lane] = lane[0] ? 6'd31 : 6'd0;
      endcase
    end
    if (kind == 3) begin
      low = rand_below(10);
      high = (low + 1 + rand_below(9)) % 10;
      far_knobs[port].skew[low] = 6'd0;
      far_knobs[port].skew[high] = 6'd31;
    end
  endfunction

  // The lanes are low during the rx reset, as from a PHY whose clock is settling, and the reset
  // ends just after the edge that takes the first part of the even lanes' marker. Those lanes
  // lead the odd ones by 31 bit times, so a receiver that used that word would lock one pattern
  // period apart and drop the link.
  task automatic blank_lane_reset(input int port);
    realtime marker;
    stay_up(0);
    set_rx_reset(port, 0);
    far_knobs[port].blank = 1;
    for (int lane = 0; lane < 10; lane++)
      far_knobs[port].skew[lane] = lane[0] ? 6'd33 : 6'd2;
    cycles(20);
    if (far_status[port].link_up)
      fail($sformatf("port %0d: far link still up 20 cycles into rx_rst_n%0d", port, port));
    stay_up(1);

    marker = far_status[port].marker_time;
    do
      @(posedge rx_clk[port]);
    while (far_status[port].marker_time == marker);
    #(0.1 * period_ns);
    far_knobs[port].blank = 0;
    set_rx_reset(port, 1);
    wait_links_up(3000);
    send_tiles(1);
    wait_traffic_done(10000);
    check_port_status(port, 1);
  endtask

  // Every lane of a port in one word, so that a search records all of them in its first cycle
  task automatic retrain_aligned();
    int downs [4];
    int waited;
    int first;
    stay_up(0);
    for (int p = 0; p < 4; p++)
      set_rx_reset(p, 0);
    cycles(20);
    for (int p = 0; p < 4; p++)
      for (int lane = 0; lane < 10; lane++)
        far_knobs[p].skew[lane] = 6'(3 + 4 * p);
    cycles(6);
    for (int p = 0; p < 4; p++) begin
      #((0.29 + 0.4 * p) * period_ns);
      set_rx_reset(p, 1);
    end
    wait_links_up(3000);

    for (int p = 0; p < 4; p++) begin
      downs[p] = far_status[p].down_count;
      far_knobs[p].corrupt_words = 20;
    end
    waited = 0;
    for (int p = 0; p < 4; p++)
      while (far_status[p].down_count == downs[p]) begin
        @(negedge core_clk);
        if (++waited > 2000)
          fail($sformatf("port %0d stayed up through 20 corrupted words", p));
      end
    for (int p = 0; p < 4; p++)
      far_knobs[p].corrupt_words = 0;
    wait_links_up(4000);
    stay_up(1);

    first = tile_target;
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 1;
    send_tiles(6);
    cycles(200);
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 0;
    wait_traffic_done(20000);
    check_turnaround(first, tile_target, 4);
  endtask

  // Tiles lost since the counts were taken must be exactly those that the far die had open at
  // its drops. The far die may skip a design tile only if the design was sending it at a drop.
  task automatic check_drop_losses(input int port, input int counted, input int low, input int high,
                                   input int dropped, input int skipped, input int design_downs,
                                   input string what);
    logic [31:0] value;
    dropped = far_status[port].tiles_dropped - dropped;
    skipped = far_status[port].dut_tiles_skipped - skipped;
    design_downs = far_status[port].dut_down_events - design_downs;
    reg_read(ADDR_TILE_STATUS, value);
    counted = int'(value[31:16]) - counted;
    if (lost_low - low != dropped || lost_high - high != dropped || counted != dropped)
      fail($sformatf("port %0d: %0d to %0d tiles lost (TILE_STATUS %0d) %s, %0d expected, the far die's tiles open at its drops",
                     port, lost_low - low, lost_high - high, counted, what, dropped));
    if (skipped > design_downs)
      fail($sformatf("port %0d: the far die skipped %0d of the design's tiles %s, with %0d design drops",
                     port, skipped, what, design_downs));
  endtask

  // TEST: LANE LOCK AFTER AN ERROR BURST
  // The link is up with a tile on its way when rx_rst_n is held for 20 cycles. The far die
  // then sends one lane bit inverted for a run of words from a set step after the release,
  // so that the search can take a marker whose 16 ones end a bit late (bit 0) or early (bit
  // 15). The CRC errors after such a lock must retrain the lanes. The bound covers a lock at
  // the end of the burst, 16 CRC errors, the retrain handshake, a search of up to 64 cycles,
  // the far die's guard of 64 cycles if it withdrew SEE_LOCK, and both round trips.
  localparam int BURST_UP_LIMIT = 300;

  task automatic burst_lock_round(input int port, input int lane, input int bit_index,
                                  input int start, input int length, output int up_cycles,
                                  output bit wrong_lock);
    logic [31:0] value;
    int          counted;
    int          low;
    int          high;
    int          dropped;
    int          skipped;
    int          design_downs;
    int          waited;
    realtime     burst_end;
    string       what;
    what = $sformatf("after a burst of %0d words on bit %0d of lane %0d from step %0d", length, bit_index,
                     lane, start);
    stay_up(0);
    reg_read(ADDR_TILE_STATUS, value);
    counted = int'(value[31:16]);
    low = lost_low;
    high = lost_high;
    dropped = far_status[port].tiles_dropped;
    skipped = far_status[port].dut_tiles_skipped;
    design_downs = far_status[port].dut_down_events;

    clear_port_counters(port);
    send_tiles(1);
    wait_source_at(port, 40, 4000);
    set_rx_reset(port, 0);
    #(20 * period_ns);
    set_rx_reset(port, 1);
    far_knobs[port].flip_lane = lane;
    far_knobs[port].flip_bit = bit_index;
    far_knobs[port].flip_start = start;
    far_knobs[port].flip_words = length;
    while (far_knobs[port].flip_words > 0)
      @(negedge core_clk);
    burst_end = far_status[port].last_flip_time;

    waited = 0;
    while (!link_up(port)) begin
      @(negedge core_clk);
      if (++waited > BURST_UP_LIMIT) begin
        reg_read(ADDR_PORT_STATUS + port, value);
        fail($sformatf("port %0d: link still down %0d cycles %s, PORT_STATUS%0d %h", port,
                       BURST_UP_LIMIT, what, port, value));
      end
    end
    up_cycles = int'(($realtime - burst_end) / period_ns);
    wait_traffic_done(20000);
    check_drop_losses(port, counted, low, high, dropped, skipped, design_downs, what);

    // A lock at a wrong bit phase adds a run of 16 CRC errors to those of the burst itself.
    reg_read(ADDR_PORT_STATUS + port, value);
    wrong_lock = (int'(value[31:24]) > length);
    if (verbose)
      note($sformatf("port %0d: link up %0d cycles %s, %0d CRC errors", port, up_cycles, what, value[31:24]));
  endtask

  // Each case is a port, lane, bit, first step and length.
  task automatic lane_burst_lock();
    int    cases [$];
    int    worst;
    int    up_cycles;
    int    relocks;
    bit    hit;
    string text;
    for (int start = 0; start < 25; start++)
      cases = {cases, 0, 0, 0, start, 14};
    for (int start = 0; start < 8; start++)
      cases = {cases, 3, 7, 0, 2 * start, 12};
    for (int start = 0; start < 8; start++)
      cases = {cases, 1, 4, 15, 2 * start, 16};
    if ($value$plusargs("burst=%s", text)) begin
      cases = '{0, 0, 0, 0, 0};
      void'($sscanf(text, "%d,%d,%d,%d,%d", cases[0], cases[1], cases[2], cases[3], cases[4]));
    end
    worst = 0;
    relocks = 0;
    for (int i = 0; i + 4 < cases.size(); i += 5) begin
      burst_lock_round(cases[i], cases[i + 1], cases[i + 2], cases[i + 3], cases[i + 4], up_cycles, hit);
      relocks += hit;
      if (up_cycles > worst)
        worst = up_cycles;
    end
    note($sformatf("%0d lane bursts in the lock search, %0d locks at a wrong phase retrained, link up at most %0d cycles after a burst ended",
                   cases.size() / 5, relocks, worst));
    if (relocks == 0 && cases.size() > 5)
      fail("no lane burst led to a lock at a wrong phase");
  endtask

  // TEST: DROP FROM UP WITH THE LARGEST PHY DELAY
  // The far die's own latency is small: it takes a design word 3.25 to 4.25 cycles after the
  // launching edge (sampled a quarter cycle after it, used at its next step 3 cycles later),
  // and its words reach the design's capture flops half a cycle after its step, plus the lane
  // skew. The PHY and package may add 16 cycles to each way, over a lane spread of 31 bits.
  // The far die itself fails on an acknowledgement outside its window and on a design flit
  // of the session that a design code word ended.
  // The far die holds back its share of a tile until the design's link is down, so that its
  // flits and the design's acknowledgements cross the drop that follows within a few cycles.
  // The design's own share is sent before, because its ports take ingress flits while down.
  real late_pattern;   // cycles from the end of rx_rst_n to the far die's last pattern word before its link-up

  task automatic delayed_drop_round(input int port, input int offset, output bit ended);
    logic [31:0] value;
    int          counted;
    int          low;
    int          high;
    int          dropped;
    int          skipped;
    int          design_downs;
    int          far_downs;
    int          downs;
    int          word_value;
    int          waited;
    realtime     released;
    string       what;
    what = $sformatf("after rx_rst_n%0d from %0d cycles after link-up, %0d and %0d cycles added", port,
                     offset, far_knobs[port].delay_in, far_knobs[port].delay_out);
    stay_up(0);
    reg_read(ADDR_TILE_STATUS, value);
    counted = int'(value[31:16]);
    low = lost_low;
    high = lost_high;
    dropped = far_status[port].tiles_dropped;
    skipped = far_status[port].dut_tiles_skipped;
    design_downs = far_status[port].dut_down_events;

    far_knobs[port].pause = 1;
    send_tiles(1);
    waited = 0;
    while (ingress_beats < ingress_tile_target * TILE_FLITS) begin
      @(negedge core_clk);
      if (++waited > 4000)
        fail("ingress of the far die's waiting tile did not finish");
    end
    cycles(60);
    set_rx_reset(port, 0);
    #(20 * period_ns);
    far_knobs[port].pause = 0;
    set_rx_reset(port, 1);
    waited = 0;
    do begin
      @(posedge tx_clk[port]);
      #(0.25 * period_ns);
      if (++waited > 4000)
        fail($sformatf("port %0d: no flit at the pins after rx_rst_n%0d", port, port));
    end while (classify(tx_data[port], word_value) != WORD_FLIT);
    repeat (offset)
      @(posedge core_clk);
    far_downs = far_status[port].down_count;
    downs = far_status[port].dut_down_events;
    rx_reset(port, 16);
    released = $realtime;
    wait_drop_seen(port, downs);

    // The far die is still in the session that the design's TRAIN code ends, and its last
    // pattern word was launched in the step before its link-up.
    late_pattern = (far_status[port].up_time - released) / period_ns + far_knobs[port].delay_out - 0.5;
    if (verbose)
      note($sformatf("port %0d: far pattern words of before its link-up at the pins until %0.1f cycles after rx_rst_n%0d",
                     port, late_pattern, port));
    wait_links_up(4000);
    ended = (far_status[port].down_count != far_downs);
    if (verbose)
      note($sformatf("port %0d: up again %s, far session ended %0d", port, what, ended));
    wait_traffic_done(20000);
    check_drop_losses(port, counted, low, high, dropped, skipped, design_downs, what);
  endtask

  // With added delay the far die sees a drop of the design well after the reset, so a wait
  // for the link starts only once the far die has seen the pattern after the design's flits.
  task automatic wait_drop_seen(input int port, input int downs);
    int waited;
    waited = 0;
    while (far_status[port].dut_down_events == downs) begin
      @(negedge core_clk);
      if (++waited > 400)
        fail($sformatf("port %0d: the far die never saw the design's link go down", port));
    end
  endtask

  task automatic set_added_delay(input int port, input int delay_in, input int delay_out,
                                 input int spread, input int receive = 0, input int search = 0);
    int downs;
    stay_up(0);
    downs = far_status[port].dut_down_events;
    set_rx_reset(port, 0);
    far_knobs[port].delay_in = delay_in;
    far_knobs[port].delay_out = delay_out;
    far_knobs[port].receive_delay = receive;
    far_knobs[port].search_delay = search;
    for (int lane = 0; lane < 10; lane++)
      far_knobs[port].skew[lane] = lane[0] ? 6'(spread) : 6'd0;
    #(20 * period_ns);
    set_rx_reset(port, 1);
    wait_drop_seen(port, downs);
    wait_links_up(4000);
  endtask

  // Each case is a port, the cycles from the design's first flit to its rx reset, and the
  // cycles added towards the far die and back.
  task automatic delayed_drop();
    int    cases [$];
    int    ended;
    bit    hit;
    string text;
    for (int offset = 0; offset <= 16; offset++)
      cases = {cases, 2, offset, 16, 16};
    for (int offset = 0; offset <= 16; offset += 4)
      cases = {cases, 1, offset, 16, 0};
    if ($value$plusargs("drop=%s", text)) begin
      cases = '{0, 0, 0, 0};
      void'($sscanf(text, "%d,%d,%d,%d", cases[0], cases[1], cases[2], cases[3]));
    end
    ended = 0;
    for (int i = 0; i + 3 < cases.size(); i += 4) begin
      set_added_delay(cases[i], cases[i + 2], cases[i + 3], 31);
      delayed_drop_round(cases[i], cases[i + 1], hit);
      ended += hit;
      set_added_delay(cases[i], 0, 0, 0);
    end
    note($sformatf("%0d rx resets after link-up with added delay, %0d of them with the far die up when the design's TRAIN came",
                   cases.size() / 4, ended));
    if (ended == 0)
      fail("no rx reset after link-up came while the far die was up");
  endtask

  // TEST: DROP FROM UP WITH A SLOW FAR DIE
  // The far die's own paths add about 4 cycles one way (3.25 to take a design word, half a
  // cycle to send), where the design's add about 11, and it relocks about 14 cycles after a
  // drop. Here it takes 1 to 5 more cycles to receive and 56 to 63 cycles to relock, inside
  // the 64 that bound a search. A lock that late ends about when the far die's own guard
  // does, so it sends SEE_LOCK at once and keeps sending pattern words until the design's
  // SEE_LOCK has crossed both ways. Those words still reach the design after an rx reset
  // that follows its link-up, and a design that starts no guard at the drop relocks on them
  // and comes up on flits of a far session that its own TRAIN code ends.
  // Each case is a port, the cycles from the design's first flit to its rx reset, the cycles
  // added back towards the design, the far die's added receive cycles and search delay, and
  // the lane spread. The far die always gets 16 cycles added towards it.
  // A design that relocks at once after rx_rst_n can record far pattern words that reach its
  // pins 14 or more cycles after the end of the reset.
  localparam int EXPOSED_CYCLES = 14;

  task automatic slow_far_drop();
    int    cases [$];
    int    spreads [3] = '{31, 15, 0};
    int    ended;
    int    exposed;
    real   latest;
    bit    hit;
    string text;
    for (int offset = 0; offset <= 16; offset++)
      cases = {cases, 2, offset, 16, 1 + 2 * (offset % 3), 56 - 2 * (offset % 2), spreads[offset % 3]};
    for (int offset = 0; offset <= 16; offset += 2)
      cases = {cases, 1, offset, 16, 4, 52, spreads[(offset / 2) % 3]};
    for (int offset = 0; offset <= 16; offset += 4)
      cases = {cases, 3, offset, 8, 5, 56, 31};
    for (int offset = 0; offset <= 16; offset += 4)
      cases = {cases, 0, offset, 0, 3, 56, 15};
    if ($value$plusargs("slow=%s", text)) begin
      cases = '{0, 0, 0, 0, 0, 0};
      void'($sscanf(text, "%d,%d,%d,%d,%d,%d", cases[0], cases[1], cases[2], cases[3], cases[4], cases[5]));
    end
    ended = 0;
    exposed = 0;
    latest = -100.0;
    for (int i = 0; i + 5 < cases.size(); i += 6) begin
      set_added_delay(cases[i], 16, cases[i + 2], cases[i + 5], cases[i + 3], cases[i + 4]);
      delayed_drop_round(cases[i], cases[i + 1], hit);
      set_added_delay(cases[i], 0, 0, 0);
      if (hit) begin
        ended++;
        if (late_pattern >= EXPOSED_CYCLES)
          exposed++;
        if (late_pattern > latest)
          latest = late_pattern;
      end
    end
    note($sformatf("%0d rx resets after link-up with a slow far die, %0d of them with the far die up when the design's TRAIN came, %0d of those with its earlier pattern words at the pins %0d or more cycles after rx_rst_n (at most %0.1f)",
                   cases.size() / 6, ended, exposed, EXPOSED_CYCLES, latest));
    if (exposed == 0 && cases.size() > 6)
      fail("no rx reset after link-up left far pattern words of an ended session for the design's lock search");
  endtask

  // Parts of the skew run alone, for short runs
  task automatic test_skew_part(input string part);
    q_min = 32'hFFFF_FFF1;
    plan_transpose(2);
    power_up();
    stay_up(1);
    start_feeder(0);
    send_tiles(2);
    wait_traffic_done(10000);
    if (part == "lane_burst")
      lane_burst_lock();
    else if (part == "slow_far_drop")
      slow_far_drop();
    else
      delayed_drop();
  endtask

  task automatic test_skew();
    logic [31:0] value;
    realtime release_time [4];
    real     lock_cycles;
    q_min = 32'hFFFF_FFF1;
    plan_transpose(2);
    for (int p = 0; p < 4; p++)
      apply_skew_pattern(p, (2 * p + seed) % 8);
    power_up();
    stay_up(1);
    start_feeder(0);
    send_tiles(2);
    wait_traffic_done(10000);
    for (int round = 1; round < 8; round++) begin
      stay_up(0);
      for (int p = 0; p < 4; p++)
        set_rx_reset(p, 0);
      cycles(20);
      reg_read(ADDR_PORT_STATUS + round % 4, value);
      if (value[1:0] != 2'b00)
        fail($sformatf("PORT_STATUS%0d is %h during rx_rst_n%0d", round % 4, value, round % 4));
      for (int p = 0; p < 4; p++) begin
        apply_skew_pattern(p, (round + 2 * p + seed) % 8);
        far_status[p].dut_lock_seen_time = 0.0;
      end
      cycles(6);
      for (int p = 0; p < 4; p++) begin
        #((0.17 + 0.6 * p) * period_ns);
        set_rx_reset(p, 1);
        release_time[p] = $realtime;
      end
      wait_links_up(3000);
      for (int p = 0; p < 4; p++) begin
        lock_cycles = (far_status[p].dut_lock_seen_time - release_time[p]) / period_ns;
        note($sformatf("port %0d skews %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d: lock seen %0.1f cycles after rx_rst_n",
                       p, far_knobs[p].skew[0], far_knobs[p].skew[1], far_knobs[p].skew[2],
                       far_knobs[p].skew[3], far_knobs[p].skew[4], far_knobs[p].skew[5],
                       far_knobs[p].skew[6], far_knobs[p].skew[7], far_knobs[p].skew[8],
                       far_knobs[p].skew[9], lock_cycles));
        if (far_status[p].dut_lock_seen_time == 0.0 || lock_cycles > 64 + 24)
          fail($sformatf("port %0d lock took %0.1f cycles on a clean pattern", p, lock_cycles));
      end
      stay_up(1);
      send_tiles(2);
      wait_traffic_done(10000);
      for (int p = 0; p < 4; p++)
        check_port_status(p, 1);
    end

    // lanes low through an rx reset
    for (int p = 0; p < 4; p++)
      blank_lane_reset(p);

    // aligned lanes after a retrain
    retrain_aligned();

    lane_burst_lock();
    delayed_drop();
    slow_far_drop();
  endtask

  // TEST: RESETS ALONE, TOGETHER, AT THEIR MINIMUM LENGTHS
  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_DESC_G, 32'd1, what);
    reg_expect(ADDR_DESC_Q, 32'd0, what);
    reg_expect(ADDR_DESC_TILE, 32'd0, what);
    reg_expect(ADDR_DESC_STATUS, 32'd0, what);
    reg_expect(ADDR_TX_GAP, 32'd0, what);
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'd256, what);
    reg_expect(ADDR_TILE_STATUS, 32'd0, what);
    reg_expect(ADDR_SLOT_STATUS, 32'd0, what);
  endtask

  task automatic check_shadows(input string what);
    reg_expect(ADDR_DESC_G, 32'(shadow_g), what);
    reg_expect(ADDR_DESC_Q, shadow_q, what);
    reg_expect(ADDR_DESC_TILE, 32'(shadow_tile), what);
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'(shadow_timeout), what);
    reg_expect(ADDR_TX_GAP, 32'(tx_gap_value), what);
  endtask

  // A link drop that keeps the tile numbers, then a core reset while the far die's SEE_LOCK
  // pattern, and in the second round its first flit, are still on the way.
  task automatic see_lock_core_reset();
    int port;
    int downs;
    int ups;
    int waited;
    for (int round = 0; round < 2; round++) begin
      port = 1 + round;
      send_tiles(3);
      wait_source_at(port, 30 + 20 * round, 4000);
      stay_up(0);
      downs = far_status[port].down_count;
      far_knobs[port].corrupt_words = 20;
      waited = 0;
      while (far_status[port].down_count == downs) begin
        @(negedge core_clk);
        if (++waited > 2000)
          fail($sformatf("port %0d stayed up through 20 corrupted words", port));
      end
      far_knobs[port].corrupt_words = 0;
      ups = far_status[port].up_count;
      waited = 0;
      while (round == 0 ? far_status[port].code_sent != CODE_SEE_LOCK : far_status[port].up_count == ups) begin
        @(negedge core_clk);
        if (++waited > 4000)
          fail($sformatf("port %0d did not reach SEE_LOCK after a drop", port));
      end
      cycles(2 + round);
      pause_feeder();
      core_reset(16);
      feed_enable = 1;
      wait_traffic_done(20000);
    end
  endtask

  // test_mode bypasses the reset synchronizers. A core reset then must still empty every
  // crossing FIFO on both sides, which keeps the turnaround within its bound.
  task automatic test_mode_core_reset();
    int first;
    send_tiles(2);
    wait_source_at(3, 70, 4000);
    pause_feeder();
    clear_of_edges();
    test_mode = 1;
    cycles(2);
    core_reset(16);
    cycles(8);
    clear_of_edges();
    test_mode = 0;
    check_reset_values("after a core reset in test mode");
    feed_enable = 1;
    wait_traffic_done(20000);

    first = tile_target;
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 1;
    send_tiles(6);
    cycles(200);
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 0;
    wait_traffic_done(20000);
    check_turnaround(first, tile_target, 4);
  endtask

  // The rx reset comes 3.5 cycles after the edge that captures the last flit of the port's share
  // of a tile. Deskew and pointer synchronizer hold a word for at least four cycles, so the flit
  // is still in the crossing, which the reset empties, and the tile must drain as lost.
  task automatic rx_reset_at_last_flit(input int port);
    int      key;
    int      tile;
    int      waited;
    realtime capture;
    send_tiles(2);
    tile = tile_target - 2;
    key = record_key(port, tile);
    waited = 0;
    while (!tile_records.exists(key) || tile_records[key].epoch != dut_epoch ||
           tile_records[key].sends_of_last == 0) begin
      @(negedge core_clk);
      if (++waited > 4000)
        fail($sformatf("port %0d never sent the last flit of tile %0d", port, tile));
    end
    capture = tile_records[key].last_capture;
    #(capture + 3.5 * period_ns - $realtime);
    tile_records[key].cut = 1;
    rx_reset(port, 16);
    wait_traffic_done(20000);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit          done;
    int          downs [4];
    realtime     release_time;
    q_min = 32'hFFFF_FFFB;
    plan_transpose(5);
    power_up();
    start_feeder(4);
    send_tiles(2);
    wait_traffic_done(10000);

    // core reset alone in mid-traffic, with a read waiting across it
    send_tiles(2);
    wait_source_at(0, 60, 4000);
    pause_feeder();
    fork
      begin
        cycles(3);
        reg_expect(ADDR_ID, ID_VALUE, "read across a core reset");
        if (u_csr.last_ack_time < release_time)
          fail("csr_ack rose for a read during a core reset");
      end
      begin
        #(0.41 * period_ns);
        start_core_reset();
        #(16 * period_ns);
        end_core_reset();
        release_time = $realtime;
      end
    join
    check_reset_values("after a core reset");
    feed_enable = 1;
    wait_traffic_done(20000);
    if (lost_low == 0)
      fail("no tile was counted as lost after a core reset in mid-traffic");
    check_quiet_status(0);

    // each rx reset alone in mid-traffic
    for (int port = 0; port < 4; port++) begin
      send_tiles(2);
      wait_source_at(port, 40 + 10 * port, 4000);
      for (int q = 0; q < 4; q++)
        downs[q] = far_status[q].dut_down_events;
      #((0.13 + 0.21 * port) * period_ns);
      rx_reset(port, 16);
      wait_traffic_done(20000);
      for (int q = 0; q < 4; q++)
        if (far_status[q].dut_down_events != downs[q] + (q == port))
          fail($sformatf("rx_rst_n%0d: port %0d went down %0d times", port, q,
                         far_status[q].dut_down_events - downs[q]));
    end
    check_quiet_status(0);

    // each rx reset with the last flit of a tile in the crossing
    for (int port = 0; port < 4; port++)
      rx_reset_at_last_flit(port);
    check_quiet_status(0);

    see_lock_core_reset();
    test_mode_core_reset();

    // register port reset alone in mid-traffic, during a write
    send_tiles(3);
    wait_source_at(1, 30, 4000);
    pause_feeder();
    gap_floor = 0;
    fork
      u_csr.access(1'b1, 16'(ADDR_TX_GAP), 32'd7, value, done);
      begin
        @(posedge csr_req);
        repeat (3) @(posedge reg_clk);
        #(0.7 * period_ns);
        reg_reset(4);
      end
    join
    reg_expect(ADDR_ID, ID_VALUE, "first access after a register port reset");
    reg_read(ADDR_TX_GAP, value);
    if (value != 32'd7 && (done || value != 32'(tx_gap_value)))
      fail($sformatf("TX_GAP is %0d after a write met a register port reset", value));
    tx_gap_value = int'(value);
    check_shadows("after a register port reset");
    reg_write(ADDR_TX_GAP, 32'd0);
    feed_enable = 1;
    wait_traffic_done(20000);

    // every reset at once, each at its minimum length
    send_tiles(2);
    wait_source_at(2, 50, 4000);
    pause_feeder();
    fork
      core_reset(16);
      rx_reset(0, 16);
      rx_reset(1, 16);
      rx_reset(2, 16);
      rx_reset(3, 16);
      begin
        reg_reset(4);
        reg_expect(ADDR_ID, ID_VALUE, "first access after every reset");
      end
    join
    check_reset_values("after every reset");

    // core reset while every link is down
    for (int p = 0; p < 4; p++)
      set_rx_reset(p, 0);
    cycles(24);
    core_reset(16);
    cycles(8);
    for (int p = 0; p < 4; p++)
      set_rx_reset(p, 1);
    wait_links_up(4000);
    check_reset_values("after a core reset with the links down");
    feed_enable = 1;
    send_tiles(2);
  endtask

  // TEST: RESETS STEPPED THROUGH CLOCK CROSSINGS
  task automatic test_reset_steps();
    logic [31:0] value;
    logic [31:0] previous;
    bit          done;
    int          address;
    q_min = 32'hFFFF_FFFB;
    plan_transpose(5);
    power_up();
    start_feeder(4);
    send_tiles(2);
    wait_traffic_done(10000);
    pause_feeder();

    // register port reset at each core cycle of an access
    for (int offset = 0; offset < 48; offset++) begin
      address = (offset % 3 == 2) ? ADDR_DESC_Q : ADDR_ID;
      previous = shadow_q;
      fork
        u_csr.access(address == ADDR_DESC_Q, 16'(address), 32'(offset) * 32'h0101_0101, value, done);
        begin
          @(posedge csr_req);
          #((offset + 0.23) * period_ns);
          reg_reset(4);
        end
      join
      if (address == ADDR_ID && done && value != ID_VALUE)
        fail($sformatf("ID read %h with a register port reset %0d cycles into it", value, offset));
      reg_read(address, value);
      if (address == ADDR_ID && value != ID_VALUE)
        fail($sformatf("first read after a register port reset returned %h", value));
      if (address == ADDR_DESC_Q) begin
        if (value != 32'(offset) * 32'h0101_0101 && (done || value != previous))
          fail($sformatf("DESC_Q is %h after a write met a register port reset", value));
        shadow_q = value;
      end
      reg_write(ADDR_REPLAY_TIMEOUT, 32'(300 + offset));
      reg_expect(ADDR_REPLAY_TIMEOUT, 32'(300 + offset), "after a register port reset");
    end

    // core reset at each core cycle of a read; the read completes after the reset
    for (int offset = 0; offset < 48; offset++) begin
      address = offset[0] ? ADDR_DESC_G : ADDR_ID;
      if (offset[0])
        reg_write(ADDR_DESC_G, 32'h1235);
      fork
        u_csr.access(1'b0, 16'(address), 32'h0, value, done);
        begin
          @(posedge csr_req);
          #((offset + 0.61) * period_ns);
          core_reset(16);
        end
      join
      if (!done)
        fail("read abandoned across a core reset");
      if (address == ADDR_ID && value != ID_VALUE)
        fail($sformatf("ID read %h across a core reset %0d cycles into it", value, offset));
      if (address == ADDR_DESC_G && value != 32'h1235 && value != 32'd1)
        fail($sformatf("DESC_G read %h across a core reset %0d cycles into it", value, offset));
      cycles(8);
    end
    check_reset_values("after stepped core resets");

    // rx reset at quarter-cycle steps through the transfer of a flit
    feed_enable = 1;
    wait_links_up(4000);
    wait_traffic_done(40000);
    for (int step = 0; step < 12; step++) begin
      send_tiles(1);
      wait_source_at(step & 3, 20 + step, 4000);
      @(negedge rx_clk[step & 3]);
      #((step * 0.25 + 0.03) * period_ns);
      rx_reset(step & 3, 16);
      wait_traffic_done(20000);
    end

    // core reset at quarter-cycle steps against rx_clk0, links carrying idle flits
    pause_feeder();
    for (int step = 0; step < 8; step++) begin
      wait_links_up(4000);
      cycles(40);
      @(posedge rx_clk[0]);
      #((step * 0.25 + 0.07) * period_ns);
      core_reset(16);
      reg_expect(ADDR_ID, ID_VALUE, "first access after a core reset");
    end
    wait_links_up(4000);
    check_reset_values("after core resets against rx_clk0");
    feed_enable = 1;
    send_tiles(2);
  endtask

  // TEST: REGISTERS AND DESCRIPTOR QUEUE
  task automatic test_registers();
    int          unlisted [11] = '{'h001, 'h00F, 'h015, 'h01F, 'h022, 'h02F, 'h034, 'h03F, 'h042,
                                   'h100, 'hFFFF};
    logic [31:0] value;
    int          previous;
    int          following;
    int          injected_before;
    int          injected_after;
    q_min = 32'hFFFF_FF2F;
    plan.delete();
    plan.push_back(make_descriptor(1, q_min, 0, 5));
    plan.push_back(make_descriptor(3, q_min + 2, 5, 5));
    plan.push_back(make_descriptor(1, q_min + 4, 6, 5));
    plan.push_back(make_descriptor(7, q_min + 6, 9, 5));
    plan.push_back(make_descriptor(2049, q_min + 8, 1, 5));
    plan.push_back(make_descriptor(1, q_min, 2, 5));
    plan.push_back(make_descriptor(4097, q_min + 10, 3, 5));
    plan.push_back(make_descriptor(5, q_min + 12, 0, 5));
    ingress_bubble_percent = 15;
    power_up();
    stay_up(1);

    // identification, reset values and field widths
    check_reset_values("after power-up");
    reg_write(ADDR_DESC_G, 32'hFFFF_FFFF);
    reg_expect(ADDR_DESC_G, 32'h0001_FFFF, "DESC_G field");
    reg_write(ADDR_DESC_Q, 32'hFFFF_FFFF);
    reg_expect(ADDR_DESC_Q, 32'hFFFF_FFFF, "DESC_Q field");
    reg_write(ADDR_DESC_TILE, 32'hFFFF_FFFF);
    reg_expect(ADDR_DESC_TILE, 32'h0000_071F, "DESC_TILE fields");
    reg_write(ADDR_TX_GAP, 32'hFFFF_FFFF);
    reg_expect(ADDR_TX_GAP, 32'h0000_00FF, "TX_GAP field");
    reg_write(ADDR_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(ADDR_REPLAY_TIMEOUT, 32'h0000_0FFF, "REPLAY_TIMEOUT field");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID is read-only");
    reg_write(ADDR_SLOT_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_SLOT_STATUS, 32'h0, "SLOT_STATUS is read-only");
    reg_expect(ADDR_DESC_PUSH, 32'h0, "DESC_PUSH reads 0");
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    check_shadows("after writes to unlisted addresses");
    reg_expect(ADDR_DESC_STATUS, 32'h0, "no push so far");
    reg_write(ADDR_TX_GAP, 32'd0);
    gap_floor = 0;
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd256);

    // tile starts refused while the queue is empty
    send_tiles(2);
    cycles(800);
    if (egress_beats != 0)
      fail("egress beats without a descriptor");
    reg_expect(ADDR_DESC_STATUS, 32'h0, "empty queue");
    reg_expect(ADDR_SLOT_STATUS, 32'h0, "slots with an empty queue");
    for (int p = 0; p < 4; p++)
      if (far_status[p].naks_received == 0)
        fail($sformatf("port %0d tile start was not refused with an empty queue", p));
    start_feeder(0);
    wait_traffic_done(20000);

    // a push into a full queue is dropped and flagged
    pause_feeder();
    for (int i = 0; i < 4; i++)
      push_descriptor(planned(descriptors.size()));
    reg_write(ADDR_DESC_PUSH, 32'h1);
    reg_expect(ADDR_DESC_STATUS, 32'h104, "push into a full queue");
    reg_write(ADDR_DESC_STATUS, 32'h0);
    reg_expect(ADDR_DESC_STATUS, 32'h104, "DESC_STATUS written with bit 8 low");
    reg_write(ADDR_DESC_STATUS, 32'h100);
    reg_expect(ADDR_DESC_STATUS, 32'h004, "overflow cleared");
    send_tiles(4);
    wait_traffic_done(20000);
    reg_expect(ADDR_DESC_STATUS, 32'h0, "queue used up");

    // writes during traffic, port 3 out of phase across g changes
    far_knobs[3].start_delay = 40;
    far_knobs[3].gap = 40;
    feed_enable = 1;
    send_tiles(10);
    cycles(150);
    set_tx_gap(20);
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd300);
    cycles(200);
    set_tx_gap(5);

    previous = egress_tiles_done;
    reg_write(ADDR_TILE_STATUS, 32'h0);
    following = egress_tiles_done;
    tiles_drained_since_clear = egress_tiles_done - following;
    drained_slack = following - previous;
    tile_status_generation++;
    lost_low = 0;
    lost_high = 0;

    far_knobs[1].error_ppm = 50000;
    injected_before = far_status[1].injected_errors;
    reg_write(ADDR_PORT_STATUS + 1, 32'h0);
    injected_after = far_status[1].injected_errors;
    far_knobs[1].error_ppm = 0;
    cycles(100);
    reg_read(ADDR_PORT_STATUS + 1, value);
    if (int'(value[31:24]) < far_status[1].injected_errors - injected_after ||
        int'(value[31:24]) > far_status[1].injected_errors - injected_before)
      fail($sformatf("PORT_STATUS1 counts %0d CRC errors after a clear during errors (%0d to %0d)",
                     value[31:24], far_status[1].injected_errors - injected_after,
                     far_status[1].injected_errors - injected_before));
    set_tx_gap(0);
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd256);
    wait_traffic_done(30000);
    far_knobs[3].gap = 0;
    clear_port_counters(1);
  endtask

  // TEST: DRAIN ORDER AND EGRESS BACK-PRESSURE
  task automatic test_drain();
    logic [31:0] value;
    int          waits;
    int          q0;
    int          count;
    q_min = 32'hFFFF_FFC5;
    plan.delete();
    for (int r = 0; r < 16; r++) begin
      q0 = 16 * rand_below(256) + r;
      plan.push_back(make_descriptor(2 * q0 + 1, q_min + 32'(r), 1, 1));
    end
    plan.push_back(make_descriptor(4097, q_min + 20, 1, 5));
    plan.push_back(make_descriptor(4097, q_min + 21, 31, 5));
    plan.push_back(make_descriptor(2049, q_min + 22, 1, 1));
    plan.push_back(make_descriptor(1, q_min + 23, 0, 5));
    count = plan.size();
    foreach (plan[i])
      note($sformatf("tile %0d: g %0d q0 %0d (q0 mod 16 = %0d)", i, plan[i].g, plan[i].q0, plan[i].q0 % 16));
    for (int p = 0; p < 4; p++)
      far_knobs[p].gap = 16;
    ingress_bubble_percent = 20;
    power_up();
    stay_up(1);
    set_tx_gap(16);
    sink_ready_percent = 70;
    start_feeder(4);
    send_tiles(count);
    wait_traffic_done(40000);

    // sp_out_ready low for 1 to 5 cycles and for long runs at random beats, then toggled
    sink_ready_percent = 100;
    waits = sink_waits;
    for (int round = 0; round < 3; round++)
      for (int length = 1; length <= 5; length++)
        sink_stalls.push_back(length);
    sink_stalls.push_back(40);
    sink_stalls.push_back(300);
    sink_stalls.push_back(2);
    send_tiles(4);
    wait_traffic_done(40000);
    if (sink_stalls.size() != 0)
      fail($sformatf("%0d egress stalls were not applied", sink_stalls.size()));
    sink_toggle = 1;
    send_tiles(3);
    wait_traffic_done(40000);
    sink_toggle = 0;
    note($sformatf("%0d cycles with an egress beat held by sp_out_ready", sink_waits - waits));
    if (sink_waits - waits < 300 + 40 + 3 * 15 + 128)
      fail($sformatf("only %0d cycles with an egress beat held by sp_out_ready", sink_waits - waits));

    // neither slot drains, so tile starts are refused until the sink takes beats again
    sink_hold = 1;
    send_tiles(4);
    cycles(1500);
    reg_read(ADDR_SLOT_STATUS, value);
    if (value[1:0] < 2 || value[3:2] < 2 || int'(value[19:8]) != (egress_tiles_done & 4095))
      fail($sformatf("SLOT_STATUS %h with the egress held after %0d tiles", value, egress_tiles_done));
    reg_expect(ADDR_DESC_STATUS, 32'(descriptors.size() - egress_tiles_done - 2),
               "queue with both slots full");
    sink_hold = 0;
    sink_ready_percent = 100;
  endtask

  // TEST: LINK DROPS
  // Far core resets 1 to 4 cycles after each link-up, while flit 0 is still on the way, in
  // chains of eight, until the far die has twice gone up before sending any SEE_LOCK code.
  // The design then goes up on that flit, which is followed by the reset pattern. The far
  // die takes the design's tile words only after its code, as the design does, so that it
  // can complete its own conditions late in a pattern period and go up before its code slot.
  task automatic far_reset_after_up();
    int up_early;
    int done;
    int waited;
    stay_up(0);
    far_knobs[0].tiles_after_code = 1;
    send_tiles(16);
    wait_source_at(0, 20, 4000);
    up_early = far_status[0].up_without_see_lock;
    for (int chain = 0; chain < 4 && far_status[0].up_without_see_lock - up_early < 2; chain++) begin
      done = far_status[0].up_resets_done;
      far_knobs[0].up_resets = 8;
      far_knobs[0].core_reset = 1;
      cycles(20);
      far_knobs[0].core_reset = 0;
      waited = 0;
      while (far_status[0].up_resets_done - done < 8) begin
        cycles(10);
        if (++waited > 1000)
          fail($sformatf("port 0 went through %0d of 8 resets after link-up", far_status[0].up_resets_done - done));
      end
      wait_links_up(4000);
    end
    note($sformatf("port 0: %0d far core resets after link-up, %0d with the design going up on the far die's flit",
                   far_status[0].up_resets_done, far_status[0].up_without_see_lock - up_early));
    if (far_status[0].up_without_see_lock - up_early < 2)
      fail("the far die went up before sending SEE_LOCK in fewer than 2 of 32 bring-ups");
    far_knobs[0].tiles_after_code = 0;
    wait_traffic_done(20000);
  endtask

  // A CRC burst from flit 0 of a tile takes the link down with the far transmit number one
  // ahead of the design's receive number. The far die is then reset when the design's SEE_LOCK
  // shows that the design holds those numbers, so the design must drop them. With bit errors,
  // the reset's TRAIN codes and transmit tile words reach the design corrupted. Rounds repeat
  // until one reset has come before any far SEE_LOCK code, with the design's link still down,
  // which needs the far die to take tile words after the code as above. With late_rx set, the
  // far die sends its new receive tile number only that many pattern periods after the reset,
  // well after its LOCKED code and transmit tile word.
  task automatic far_reset_on_see_lock(input int port, input bit corrupt, input int late_rx);
    int down_before;
    int late_before;
    int downs;
    int waited;
    down_before = far_status[port].see_lock_resets_down;
    late_before = far_status[port].late_rx_resets_down;
    far_knobs[port].tiles_after_code = 1;
    far_knobs[port].late_rx_tile = late_rx;
    for (int round = 0; round < 12 && far_status[port].see_lock_resets_down == down_before; round++) begin
      stay_up(0);
      send_tiles(3);
      far_knobs[port].burst_tile = tile_target - 3;
      far_knobs[port].burst_flit = 0;
      far_knobs[port].burst_length = 24;
      far_knobs[port].see_lock_resets = 1;
      far_knobs[port].corrupt_train = corrupt;
      downs = far_status[port].down_count;
      waited = 0;
      while (far_status[port].down_count == downs) begin
        @(negedge core_clk);
        if (++waited > 4000)
          fail($sformatf("port %0d: no drop from a burst at flit 0", port));
      end
      wait_links_up(4000);
      wait_traffic_done(20000);
    end
    far_knobs[port].see_lock_resets = 0;
    far_knobs[port].tiles_after_code = 0;
    far_knobs[port].late_rx_tile = 0;
    note($sformatf("port %0d: %0d far core resets on the design's SEE_LOCK, %0d with both ends down, %0d pattern words corrupted",
                   port, far_status[port].see_lock_resets_done, far_status[port].see_lock_resets_down - down_before,
                   far_status[port].train_words_corrupted));
    if (far_status[port].see_lock_resets_down == down_before)
      fail($sformatf("port %0d: no far core reset came before the far die's SEE_LOCK in 12 rounds", port));
    if (corrupt && far_status[port].train_words_corrupted == 0)
      fail($sformatf("port %0d: no TRAIN or tile word was corrupted", port));
    if (late_rx > 0)
      note($sformatf("port %0d: %0d far core resets with a late receive tile word and the design down, %0d words held",
                     port, far_status[port].late_rx_resets_down - late_before, far_status[port].rx_tile_words_held));
    if (late_rx > 0 && far_status[port].late_rx_resets_down == late_before)
      fail($sformatf("port %0d: no far core reset with a late receive tile word came with the design down", port));
  endtask

  // A far core reset long enough for the design's session guard to end, then the far die's
  // first LOCKED code and receive tile word reach the design without the transmit tile word,
  // and a second far core reset follows at once. The second reset's TRAIN code clears the
  // receive tile number recorded before it, and the new one is sent late_rx periods after
  // the reset. The design must send LOCKED until that word has come.
  task automatic lost_tile_word_reset(input int port, input int late_rx);
    int done;
    int armed;
    int waited;
    stay_up(0);
    done = far_status[port].lost_tx_resets_done;
    armed = far_status[port].holds_armed;
    far_knobs[port].late_rx_tile = late_rx;
    far_knobs[port].lost_tx_reset = 1;
    far_knobs[port].core_reset = 1;
    cycles(100);
    far_knobs[port].core_reset = 0;
    waited = 0;
    while (far_status[port].lost_tx_resets_done == done) begin
      @(negedge core_clk);
      if (++waited > 400)
        fail($sformatf("port %0d: no LOCKED period without its transmit tile word after the far core reset", port));
    end
    wait_links_up(4000);
    far_knobs[port].late_rx_tile = 0;
    note($sformatf("port %0d: far core reset after a LOCKED code and receive tile word without the transmit tile word, %0d held receive tile words answered with LOCKED",
                   port, far_status[port].holds_armed - armed));
    if (far_status[port].holds_armed == armed)
      fail($sformatf("port %0d: the design sent no LOCKED code while the far receive tile word was held", port));
  endtask

  // The far die comes up on the design's SEE_LOCK while one of its own pattern words, sent
  // about 10 cycles before, reaches the design as a CRC error or, with train set, as a TRAIN
  // code on every lane. The design falls back to LOCKED and so ends the far session while
  // the far die's later pattern words and first flits are still on the way, and it must not
  // come up on them. The drop comes on idle traffic and only far die words are corrupted,
  // so the only tiles lost are those the far die has open at its drops, and a design tile
  // that the far die skips was started in a session that the far die never had.
  task automatic fallback_round(input int port, input bit armed, input int step, input bit train,
                                output bit hit);
    logic [31:0] value;
    int          counted;
    int          low;
    int          high;
    int          dropped;
    int          skipped;
    int          fallbacks;
    int          downs;
    int          waited;
    string       kind;
    kind = train ? "a TRAIN code" : "a CRC error";
    stay_up(0);
    reg_read(ADDR_TILE_STATUS, value);
    counted = int'(value[31:16]);
    low = lost_low;
    high = lost_high;
    dropped = far_status[port].tiles_dropped;
    skipped = far_status[port].dut_tiles_skipped;
    fallbacks = far_status[port].dut_fallbacks;
    far_knobs[port].pattern_error = armed;
    far_knobs[port].pattern_error_step = step;
    far_knobs[port].pattern_error_train = train;

    downs = far_status[port].down_count;
    far_knobs[port].corrupt_words = 20;
    waited = 0;
    while (far_status[port].down_count == downs) begin
      @(negedge core_clk);
      if (++waited > 2000)
        fail($sformatf("port %0d stayed up through 20 corrupted words", port));
    end
    far_knobs[port].corrupt_words = 0;
    send_tiles(1);
    wait_links_up(4000);
    wait_traffic_done(20000);
    if (far_knobs[port].pattern_error)
      fail($sformatf("port %0d: no pattern word was corrupted from step %0d", port, step));

    hit = far_status[port].dut_fallbacks != fallbacks;
    dropped = far_status[port].tiles_dropped - dropped;
    reg_read(ADDR_TILE_STATUS, value);
    counted = int'(value[31:16]) - counted;
    if (verbose || hit)
      note($sformatf("port %0d: %s from step %0d, %0d withdrawals by the design after the far die came up, %0d tiles lost",
                     port, kind, step, far_status[port].dut_fallbacks - fallbacks, counted));
    if (lost_low - low != dropped || lost_high - high != dropped || counted != dropped)
      fail($sformatf("port %0d: %0d to %0d tiles lost (TILE_STATUS %0d) after a SEE_LOCK fallback, %0d expected, the far die's tiles open at its drops",
                     port, lost_low - low, lost_high - high, counted, dropped));
    if (far_status[port].dut_tiles_skipped != skipped)
      fail($sformatf("port %0d: the far die skipped %0d of the design's tiles after a SEE_LOCK fallback, none expected",
                     port, far_status[port].dut_tiles_skipped - skipped));
  endtask

  // A bring-up without an error gives the far die's up step after the drop, and the error
  // is swept over the words sent 14 to 4 steps before it.
  task automatic see_lock_fallback(input int port, input bit train);
    int    reference;
    int    hits;
    bit    hit;
    string kind;
    kind = train ? "a TRAIN code" : "a CRC error";
    fallback_round(port, 0, 0, train, hit);
    reference = far_status[port].up_step;
    hits = 0;
    for (int offset = -14; offset <= -4; offset++) begin
      fallback_round(port, 1, reference + offset, train, hit);
      hits += hit;
    end
    note($sformatf("port %0d: far die up %0d steps after the drop, %0d of 11 rounds with the design withdrawing SEE_LOCK on %s after it",
                   port, reference, hits, kind));
    if (hits == 0)
      fail($sformatf("port %0d: the design never withdrew its SEE_LOCK after the far die came up on it", port));
  endtask

  task automatic test_link_drop();
    bit          lost_words [4];
    logic [31:0] value;
    int          downs;
    q_min = 32'hFFFF_FFFB;
    plan_transpose(4);
    plan[3] = make_descriptor(3, q_min, 3, 4);
    power_up();
    start_feeder(4);
    send_tiles(2);
    wait_traffic_done(10000);

    // CRC burst after 64 of port 1's flits takes its link down
    send_tiles(4);
    far_knobs[1].burst_tile = tile_target - 3;
    far_knobs[1].burst_flit = 64;
    far_knobs[1].burst_length = 24;
    wait_traffic_done(20000);
    if (far_status[1].down_count != 1 || lost_low != 1 || lost_high != 1)
      fail($sformatf("CRC burst: %0d link drops, %0d to %0d tiles lost, one each expected",
                     far_status[1].down_count, lost_low, lost_high));

    // far core reset in mid-traffic
    send_tiles(3);
    wait_source_at(2, 50, 4000);
    far_knobs[2].core_reset = 1;
    cycles(20);
    far_knobs[2].core_reset = 0;
    wait_traffic_done(20000);
    if (lost_low != 2)
      fail($sformatf("far core reset: %0d tiles lost in all, 2 expected", lost_low));

    far_reset_after_up();
    far_reset_on_see_lock(1, 0, 0);
    far_reset_on_see_lock(2, 1, 0);
    far_reset_on_see_lock(3, 0, 12);
    lost_tile_word_reset(1, 12);
    see_lock_fallback(0, 0);
    see_lock_fallback(2, 1);

    // bring-up with lost SEE_LOCK words, repeated until every port has lost one
    // The receive resets outlast both sides' session guards, so that the far die
    // records the design's LOCKED code and sends SEE_LOCK codes before the design
    // can come up.
    for (int p = 0; p < 4; p++) begin
      far_knobs[p].lose_see_lock = 1 + (p % 2);
      lost_words[p] = 0;
    end
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++)
        set_rx_reset(p, 0);
      cycles(80);
      for (int p = 0; p < 4; p++) begin
        #((0.3 + 0.5 * round) * period_ns);
        set_rx_reset(p, 1);
      end
      wait_links_up(4000);
      send_tiles(1);
      wait_traffic_done(10000);
      for (int p = 0; p < 4; p++)
        if (far_knobs[p].lose_see_lock == 0)
          lost_words[p] = 1;
      if (lost_words[0] && lost_words[1] && lost_words[2] && lost_words[3])
        break;
    end
    for (int p = 0; p < 4; p++)
      if (!lost_words[p])
        fail($sformatf("port %0d never lost a SEE_LOCK word in eight bring-ups", p));

    // bring-up with bit errors in the markers, which restart the lane search
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        far_knobs[p].marker_error_percent = 40;
        set_rx_reset(p, 0);
      end
      cycles(20);
      for (int p = 0; p < 4; p++) begin
        #((0.2 + 0.45 * round) * period_ns);
        set_rx_reset(p, 1);
      end
      cycles(60 + 20 * round);
      for (int p = 0; p < 4; p++)
        far_knobs[p].marker_error_percent = 0;
      wait_links_up(4000);
      send_tiles(1);
      wait_traffic_done(10000);
    end

    // link drops on idle flits until the link-down count saturates
    for (int round = 0; round < 260; round++) begin
      downs = far_status[3].down_count;
      far_knobs[3].corrupt_words = 20;
      while (far_status[3].down_count == downs)
        cycles(1);
      wait_links_up(4000);
    end
    reg_read(ADDR_PORT_STATUS + 3, value);
    if (value[15:8] != 8'd255)
      fail($sformatf("PORT_STATUS3 link-down count %0d after %0d drops", value[15:8],
                     far_status[3].dut_down_events - base_down[3]));
    send_tiles(2);
  endtask

  // TEST: FAR DIE PROTOCOL ERRORS
  // The far dies wait until every descriptor is queued, so that no tile start is refused.
  task automatic send_tiles_ready(input int count);
    int waited;
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 1;
    send_tiles(count);
    waited = 0;
    while (descriptors.size() < tile_target || feeder_busy) begin
      @(negedge core_clk);
      if (++waited > 5000)
        fail("descriptors were not pushed ahead of the far dies");
    end
    cycles(10);
    for (int p = 0; p < 4; p++)
      far_knobs[p].pause = 0;
  endtask

  // A tile start in order inside an open tile aborts that tile and is NAKed, and its replay
  // starts the next tile. The other ports go on writing the aborted tile's slot.
  task automatic tile_start_in_tile(input int port, input int flit);
    logic [31:0] status_before;
    logic [31:0] status_after;
    int          lost_before;
    reg_read(ADDR_TILE_STATUS, status_before);
    lost_before = lost_low;
    send_tiles(2);
    far_knobs[port].cut_tile = tile_target - 2;
    far_knobs[port].cut_flit = flit;
    wait_traffic_done(20000);
    cycles(20);
    if (far_knobs[port].cut_tile >= 0)
      fail($sformatf("port %0d never reached flit %0d of tile %0d", port, flit, tile_target - 2));
    if (!far_status[port].cut_nak_seen)
      fail($sformatf("port %0d: no NAK for the tile start sent after %0d flits of tile %0d", port, flit,
                     tile_target - 2));
    if (!far_status[port].cut_replayed)
      fail($sformatf("port %0d: the tile start sent inside tile %0d was never replayed", port, tile_target - 2));
    far_status[port].cut_seq = -1;
    if (lost_low != lost_before + 1)
      fail($sformatf("port %0d: %0d tiles lost after a tile start inside tile %0d, one expected", port,
                     lost_low - lost_before, tile_target - 2));
    reg_read(ADDR_TILE_STATUS, status_after);
    if (status_after[31:16] != status_before[31:16] + 16'd1 || status_after[15:0] != status_before[15:0] + 16'd2)
      fail($sformatf("TILE_STATUS went from %h to %h over two tiles, one aborted by port %0d after %0d flits",
                     status_before, status_after, port, flit));
    note($sformatf("port %0d: tile start after %0d flits of tile %0d NAKed, replayed and taken, TILE_STATUS %h",
                   port, flit, tile_target - 2, status_after));
  endtask

  // A flit sent with a sequence number other than E is dropped and NAKed once, with E unchanged.
  task automatic wrong_sequence(input int port, input int offset, input int count, input bit start);
    int events;
    int waited;
    events = far_status[port].relabel_events;
    far_knobs[port].relabel_offset = offset;
    far_knobs[port].relabel_start = start;
    far_knobs[port].relabel_count = count;
    waited = 0;
    while (far_status[port].relabel_events == events || far_status[port].relabel_seq >= 0) begin
      @(negedge core_clk);
      if (++waited > 3000)
        fail($sformatf("port %0d: no NAK for a flit sent as sequence E + %0d", port, offset));
    end
    cycles(60);
  endtask

  task automatic test_far_errors();
    int naks [4];
    int duplicates [4];
    int offsets [10] = '{1, 2, 5, 31, 32, 33, 40, 48, 62, 63};
    int waited;
    q_min = 32'hFFFF_FFFB;
    plan_transpose(3);
    plan[5] = make_descriptor(3, q_min, 5, 3);
    power_up();
    stay_up(1);
    start_feeder(4);
    send_tiles(2);
    wait_traffic_done(10000);

    // tile start inside an open tile, from right after the tile's start to its last flit
    tile_start_in_tile(0, 1);
    tile_start_in_tile(1, 64);
    tile_start_in_tile(2, 127);
    tile_start_in_tile(3, 2);
    tile_start_in_tile(0, 100);
    check_quiet_status(1);

    // sequence numbers other than E, one NAK for each, a pair that shares one
    for (int p = 0; p < 4; p++)
      naks[p] = far_status[p].naks_received;
    send_tiles(12);
    foreach (offsets[i])
      wrong_sequence(i & 3, offsets[i], 1, i == 4);
    wrong_sequence(1, 17, 2, 0);
    wrong_sequence(2, 40, 1, 1);
    wait_traffic_done(20000);
    for (int p = 0; p < 4; p++)
      note($sformatf("port %0d: %0d flits sent with a wrong sequence number, each dropped and NAKed once", p,
                     far_status[p].relabel_events));
    for (int p = 0; p < 4; p++)
      if (far_status[p].relabel_naks != far_status[p].relabel_events)
        fail($sformatf("port %0d: %0d NAKs for %0d flits sent with a wrong sequence number", p,
                       far_status[p].relabel_naks, far_status[p].relabel_events));
    check_quiet_status(1);

    // acknowledgements outside the window with nothing outstanding, the last with a NAK
    for (int p = 0; p < 4; p++) begin
      duplicates[p] = far_status[p].dut_duplicates;
      far_knobs[p].ack_noise = 12;
    end
    cycles(400);
    for (int p = 0; p < 4; p++)
      if (far_status[p].dut_duplicates != duplicates[p] || far_status[p].noise_sent < 12)
        fail($sformatf("port %0d resent %0d flits after %0d acknowledgements outside its empty window",
                       p, far_status[p].dut_duplicates - duplicates[p], far_status[p].noise_sent));
    for (int p = 0; p < 4; p++)
      clear_port_counters(p);
    send_tiles(2);
    wait_traffic_done(20000);

    // acknowledgements outside the window with flits outstanding, then a NAK replays from O
    send_tiles(4);
    for (int p = 0; p < 4; p++) begin
      wait_source_at(p, 20 + 10 * p, 4000);
      far_knobs[p].hold_acks = 1;
      far_knobs[p].window_probe = 1;
      waited = 0;
      while (far_status[p].probe_oldest < 0 || far_status[p].probe_first_resend < 0) begin
        @(negedge core_clk);
        if (++waited > 2000)
          fail($sformatf("port %0d did not replay after a NAK with an acknowledgement outside its window", p));
      end
      far_knobs[p].hold_acks = 0;
      note($sformatf("port %0d: NAK with an acknowledgement outside the window, replay from %0d, oldest unacknowledged %0d",
                     p, far_status[p].probe_first_resend, far_status[p].probe_oldest));
      if (far_status[p].probe_first_resend != far_status[p].probe_oldest)
        fail($sformatf("port %0d replayed from %0d after a NAK with an acknowledgement outside its window, %0d is the oldest unacknowledged",
                       p, far_status[p].probe_first_resend, far_status[p].probe_oldest));
      far_status[p].probe_oldest = -1;
    end
    wait_traffic_done(20000);

    // The far die's own NAK for the resent flits may find the replay over, so it is not counted.
    for (int p = 0; p < 4; p++)
      clear_port_counters(p);
    check_quiet_status(1);

    // data flits without a tile start before, between and after tiles
    for (int p = 0; p < 4; p++) begin
      naks[p] = far_status[p].naks_received;
      far_knobs[p].gap = 6;
      far_knobs[p].stray_flits = 2;
    end
    send_tiles_ready(2);
    wait_traffic_done(20000);
    for (int p = 0; p < 4; p++)
      far_knobs[p].stray_flits = 3;
    cycles(100);
    send_tiles_ready(2);
    wait_traffic_done(20000);
    for (int p = 0; p < 4; p++) begin
      far_knobs[p].gap = 0;
      if (far_status[p].strays_sent != 5 || far_status[p].naks_received != naks[p])
        fail($sformatf("port %0d: %0d NAKs for %0d data flits sent outside a tile, none expected", p,
                       far_status[p].naks_received - naks[p], far_status[p].strays_sent));
    end
  endtask

  // TEST SELECTION
  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    verbose = $test$plusargs("verbose");
    rng_seed(seed);
    text = self_check();
    if (text != "")
      fail({"reference model: ", text});
    core_t0 = 0.5 * period_ns;
    core_reset_first_edge = core_t0;
    choose_clocks();
    default_knobs();
    clear_shadows();
    note($sformatf("test %s, seed %0d, period %0.3f ns, rx phases %0.3f %0.3f %0.3f %0.3f", test_name,
                   seed, period_ns, rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3]));
    fork
      run_core_clock();
      run_reg_clock();
      run_feeder();
    join_none
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      fork
        run_rx_clock(port);
      join_none
    end
    fork
      begin
        #(watchdog_ns());
        show_state();
        fail("watchdog: the run did not finish");
      end
    join_none
    case (test_name)
      "workload":    test_workload();
      "galois":      test_galois();
      "link_errors": test_link_errors();
      "skew":        test_skew();
      "resets":      test_resets();
      "reset_steps": test_reset_steps();
      "registers":   test_registers();
      "drain":       test_drain();
      "link_drop":   test_link_drop();
      "far_errors":  test_far_errors();
      "lane_burst":  test_skew_part(test_name);
      "delayed_drop": test_skew_part(test_name);
      "slow_far_drop": test_skew_part(test_name);
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run(0);
  end

  function automatic real watchdog_ns();
    return 100000.0 * period_ns;
  endfunction

endmodule
