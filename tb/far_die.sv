module far_die #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  output logic [159:0] rx_data,
  input  logic         tx_clk,
  input  logic [159:0] tx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import gamboge_idx_ref::*;
  import gamboge_idx_tb_pkg::*;

  localparam int RX_LATENCY     = 3;     // least cycles from our sample to the far core
  localparam int RETRAIN_CYCLES = 6;
  localparam int CRC_RUN_LIMIT  = 16;
  localparam int GUARD_CYCLES   = 64;    // nothing of the design recorded after a session ends

  typedef struct {
    logic [159:0] word;
    realtime      stamp;
    int           epoch;     // design epoch at the launching edge
  } sample_t;

  typedef struct {
    int           tile;
    int           flit;
    logic [127:0] data;
  } replay_entry_t;

  // SAMPLING OF THE DESIGN LANES
  sample_t samples [$];

  always @(posedge tx_clk) begin
    realtime launch;
    #(0.25 * period_ns);
    launch = $realtime - 0.25 * period_ns;
    check_reset_pattern(tx_data, launch);
    samples.push_back('{tx_data, $realtime, (launch < core_reset_assert_time) ? dut_epoch - 1 : dut_epoch});
  end

  // LINK STATE
  bit  locked;
  int  retrain_wait;
  bit  marker_seen;
  int  since_marker;
  bit  link_up;
  bit  heard_code;
  bit  heard_tx_tile;
  bit  heard_rx_tile;
  int  peer_tx_tile;
  int  peer_rx_tile;
  int  pattern_phase;
  bit  in_reset;
  int  word_epoch;
  bit  train_due;              // no design code word seen since its link went down
  int  down_steps;             // steps since the pattern restarted at the marker
  int  guard_left;
  bit  up_on_see_lock;         // up on the design's SEE_LOCK code, no design flit yet
  bit  ended_by_code;          // down on a design code word, no SEE_LOCK code sent since
  realtime ended_time;

  // RECEIVE RETRY
  int  expect_seq;
  bit  nak_out;
  bit  ack_valid;
  int  nak_pending;
  int  crc_run;
  int  rx_tile;
  bit  rx_open;
  int  rx_open_tile;
  int  rx_flit;

  // TRANSMIT RETRY
  int            oldest;
  int            next_seq;
  int            replay_ptr;
  bit            replaying;
  int            timeout_count;
  replay_entry_t replay_buffer [64];
  int            last_ack_delivered;
  bit            last_ack_valid_sent;
  int            last_ack_sent;
  bit            held_ack_valid;
  int            held_ack_seq;

  // OWN CORE RESETS
  int  reset_left;             // cycles of a self-timed core reset still to run
  int  reset_delay;            // cycles from link-up to the next self-timed reset
  int  rx_latency;
  int  see_lock_codes_sent;    // since the last drop
  bit  corrupting_train;

  // DESIGN FLITS
  bit           dut_ack_valid_seen;
  bit           ack_valid_fell;
  int           fall_ack_seq;
  bit           data_sent_since_up;
  logic [127:0] taken_data [64];
  bit           taken_start [64];
  int           last_taken_seq;   // seq of the previous word if it was taken, else -1
  int           prior_seq;
  bit           resend_open;

  // RECEIVE TILE WORD HELD BACK
  int           rx_hold_left;       // cycles of the transmit tile word sent in its slot
  realtime      word_launch;        // design launch time of the word being received
  realtime      hold_start;
  realtime      hold_end;
  bit           hold_armed;         // the design has answered the reset's TRAIN code

  // SOURCE
  int  src_tile;
  int  src_flit;
  int  gap_left;
  int  delay_left;
  int  burst_left;
  int  probe_step;
  int      relabel_nak_ack;
  realtime relabel_nak_time;

  // LANE SKEW
  logic [15:0] lane_prev1 [10];
  logic [15:0] lane_prev2 [10];
  logic [15:0] lane_prev3 [10];

  // ADDED DELAY TO THE DESIGN, newest first
  logic [159:0] line_out [$];

  initial begin
    far_status[PORT] = '{default: 0};
    far_status[PORT].resend_seq = -1;
    far_status[PORT].cut_seq = -1;
    far_status[PORT].relabel_seq = -1;
    far_status[PORT].probe_oldest = -1;
    far_status[PORT].probe_first_resend = -1;
    rx_data = '0;
    locked = 0;
    retrain_wait = 0;
    marker_seen = 0;
    since_marker = 0;
    link_up = 0;
    pattern_phase = 0;
    in_reset = 0;
    train_due = 0;
    down_steps = 0;
    guard_left = GUARD_CYCLES - 1;
    up_on_see_lock = 0;
    ended_by_code = 0;
    ended_time = 0.0;
    rx_tile = 0;
    src_tile = 0;
    src_flit = 0;
    gap_left = 0;
    delay_left = 0;
    burst_left = 0;
    probe_step = 0;
    relabel_nak_ack = -1;
    relabel_nak_time = 0.0;
    peer_tx_tile = 0;
    peer_rx_tile = 0;
    reset_left = 0;
    reset_delay = 0;
    rx_latency = RX_LATENCY;
    corrupting_train = 0;
    last_taken_seq = -1;
    prior_seq = -1;
    resend_open = 0;
    rx_hold_left = 0;
    hold_start = 0.0;
    hold_end = 0.0;
    hold_armed = 0;
    for (int lane = 0; lane < 10; lane++) begin
      lane_prev1[lane] = '0;
      lane_prev2[lane] = '0;
      lane_prev3[lane] = '0;
    end
    clear_retry();
  end

  // PROCEDURES
  function automatic int my_tx_tile();
    return (src_flit == 0) ? src_tile : src_tile + 1;
  endfunction

  function automatic int current_code();
    if (in_reset || !locked || retrain_wait > 0)
      return CODE_TRAIN;
    if (!(heard_code && heard_tx_tile && heard_rx_tile))
      return CODE_LOCKED;
    return CODE_SEE_LOCK;
  endfunction

  function automatic bit chance(input int ppm);
    if (ppm <= 0)
      return 0;
    return rand_below(1000000) < ppm;
  endfunction

  function automatic logic [159:0] flip_bit(input logic [159:0] word, input logic [9:0] lanes);
    int lane;
    int position;
    if (lanes == '0)
      lanes = '1;
    do
      lane = rand_below(10);
    while (!lanes[lane]);
    position = 16 * lane + rand_below(16);
    word[position] = !word[position];
    return word;
  endfunction

  function automatic string port_text();
    return $sformatf("port %0d", PORT);
  endfunction

  function automatic string skew_text();
    string text;
    text = "lane skews";
    for (int lane = 0; lane < 10; lane++)
      text = $sformatf("%s %0d", text, far_knobs[PORT].skew[lane]);
    return text;
  endfunction

  function automatic void clear_retry();
    expect_seq = 0;
    nak_out = 0;
    ack_valid = 0;
    nak_pending = 0;
    crc_run = 0;
    oldest = 0;
    next_seq = 0;
    replay_ptr = 0;
    replaying = 0;
    timeout_count = 0;
    last_ack_delivered = 63;
    last_ack_valid_sent = 0;
    last_ack_sent = 63;
    held_ack_valid = 0;
    held_ack_seq = 63;
    rx_open = 0;
    heard_code = 0;
    heard_tx_tile = 0;
    heard_rx_tile = 0;
    see_lock_codes_sent = 0;
    dut_ack_valid_seen = 0;
    ack_valid_fell = 0;
    data_sent_since_up = 0;
    last_taken_seq = -1;
    resend_open = 0;
  endfunction

  function automatic void forget_peer();
    heard_code = 0;
    heard_tx_tile = 0;
    heard_rx_tile = 0;
  endfunction

  // The reset empties our own crossing FIFO, which settles again at 3 to 6 words. That moves
  // our pattern against the design's, whose phase is set by its drop.
  function automatic void start_own_reset(input int length);
    reset_left = length;
    reset_delay = 0;
    rx_latency = RX_LATENCY + rand_below(4);
  endfunction

  // TILE RECORDS
  function automatic void record_send(input replay_entry_t entry, input bit fresh, input bit clean);
    int           key;
    tile_record_t record;
    if (entry.tile < 0)
      return;
    key = record_key(PORT, entry.tile);
    if (tile_records.exists(key))
      record = tile_records[key];
    if (!tile_records.exists(key) || (fresh && entry.flit == 0 && record.epoch != dut_epoch)) begin
      record.epoch = dut_epoch;
      record.sent = '0;
      record.acked = '0;
      record.dropped = 0;
      record.last_capture = 0.0;
      record.sends_of_last = 0;
      record.cut = 0;
    end
    record.last_send_down = far_status[PORT].down_count;
    if (clean) begin
      record.sent[entry.flit] = 1'b1;
      if (entry.flit == TILE_FLITS - 1) begin
        record.last_capture = $realtime + (0.5 + real'((15 + max_skew()) / 16) + far_knobs[PORT].delay_out) * period_ns;
        record.sends_of_last++;
      end
    end
    tile_records[key] = record;
  endfunction

  function automatic void record_ack(input replay_entry_t entry);
    int key;
    if (entry.tile < 0)
      return;
    key = record_key(PORT, entry.tile);
    if (tile_records.exists(key))
      tile_records[key].acked[entry.flit] = 1'b1;
  endfunction

  function automatic void record_drop(input int tile);
    int key;
    key = record_key(PORT, tile);
    far_status[PORT].tiles_dropped++;
    if (tile_records.exists(key))
      tile_records[key].dropped = 1'b1;
  endfunction

  function automatic int max_skew();
    int result;
    result = 0;
    for (int lane = 0; lane < 10; lane++)
      if (int'(far_knobs[PORT].skew[lane]) > result)
        result = int'(far_knobs[PORT].skew[lane]);
    return result;
  endfunction

  // LINK UP AND DOWN
  function automatic void go_down(input bit retrain);
    if (verbose && link_up)
      note($sformatf("%s: far link down, retrain %0d, expecting %0d, oldest %0d next %0d", port_text(),
                     retrain, expect_seq, oldest, next_seq));
    if (link_up && far_knobs[PORT].stay_up)
      fail($sformatf("%s: link went down with no error injected and no reset (design code %0d, %s)",
                     port_text(), far_status[PORT].dut_code, skew_text()));
    if (link_up) begin
      far_status[PORT].down_count++;
      pattern_phase = 0;
      down_steps = 0;
      guard_left = GUARD_CYCLES;
    end
    link_up = 0;
    up_on_see_lock = 0;
    clear_retry();
    if (retrain) begin
      locked = 0;
      retrain_wait = (far_knobs[PORT].search_delay > 0) ? far_knobs[PORT].search_delay : RETRAIN_CYCLES;
      marker_seen = 0;
      since_marker = 0;
    end
  endfunction

  function automatic void go_up();
    int resume_tx;
    int resume_rx;
    link_up = 1;
    ended_by_code = 0;
    far_status[PORT].up_count++;
    far_status[PORT].up_step = down_steps;
    far_status[PORT].up_time = $realtime;
    if (far_knobs[PORT].up_resets > 0) begin
      far_knobs[PORT].up_resets--;
      reset_delay = 1 + rand_below(4);
      if (see_lock_codes_sent == 0)
        far_status[PORT].up_without_see_lock++;
    end
    resume_tx = later_tile(my_tx_tile(), peer_rx_tile);
    resume_rx = later_tile(peer_tx_tile, rx_tile);
    if (src_flit != 0)
      record_drop(src_tile);
    if (src_flit != 0 || src_tile != resume_tx) begin
      src_tile = resume_tx;
      src_flit = 0;
    end
    far_status[PORT].dut_tiles_skipped += (resume_rx - rx_tile) & 4095;
    rx_tile = resume_rx;
    rx_open = 0;
    far_status[PORT].resume_tx = resume_tx;
    far_status[PORT].resume_rx = resume_rx;
    if (verbose)
      note($sformatf("%s: far link up, resume tx %0d rx %0d", port_text(), resume_tx, resume_rx));
  endfunction

  // A core reset forces the pattern from its first clock edge, so every word launched
  // at a later edge of the reset must be a pattern word with the TRAIN code, and the word
  // of the first edge is the marker. The reset present from time 0 gets two more edges,
  // since a random start has no falling edge.
  function automatic void check_reset_pattern(input logic [159:0] word, input realtime launch);
    word_kind_t kind;
    int         value;
    realtime    first;
    first = core_reset_first_edge + ((core_reset_assert_time < 0.0) ? 2.0 * period_ns : 0.0);
    if (!core_in_reset || launch < first - 0.01)
      return;
    kind = classify(word, value);
    if (launch < first + 0.01) begin
      if (core_reset_assert_time >= 0.0 && kind != WORD_MARKER)
        fail($sformatf("%s: word %h launched at the first edge of a core reset is not the marker",
                       port_text(), word));
      return;
    end
    if (kind == WORD_FLIT || kind == WORD_ERROR)
      fail($sformatf("%s: word %h sent during a core reset is not a pattern word", port_text(), word));
    if (kind == WORD_CODE && value != CODE_TRAIN)
      fail($sformatf("%s: code %0d sent during a core reset", port_text(), value));
  endfunction

  // Names the ingress flit that a wrong flit carries, to tell a misplaced flit from a corrupted one.
  function automatic string find_ingress(input logic [127:0] data);
    for (int epoch = dut_epoch; epoch >= 0 && epoch >= dut_epoch - 2; epoch--)
      for (int tile = 0; tile <= rx_tile + 2; tile++)
        for (int flit = 0; flit < TILE_FLITS; flit++)
          for (int port = 0; port < 4; port++)
            if (ingress_flit(seed, epoch, tile, flit, port) == data)
              return $sformatf(" (flit %0d of tile %0d, port %0d, epoch %0d)", flit, tile, port, epoch);
    return " (not an ingress flit)";
  endfunction

  // RECEIVE
  // The design's transmitter takes no flit while its link is down, so no ingress beat may be
  // taken then. Ten cycles at each end cover the scheduler pipeline and our own latency.
  function automatic void check_ingress_stall(input realtime seen_down, input realtime seen_up);
    realtime down;
    realtime up;
    down = seen_down - (far_knobs[PORT].delay_in + far_knobs[PORT].receive_delay) * period_ns;
    up = seen_up - (far_knobs[PORT].delay_in + far_knobs[PORT].receive_delay) * period_ns;
    foreach (ingress_times[i])
      if (ingress_times[i] > down + 10.0 * period_ns && ingress_times[i] < up - 10.0 * period_ns)
        fail($sformatf("%s: ingress beat taken at %0.3f ns while the link was down from %0.3f to %0.3f ns",
                       port_text(), ingress_times[i], down, up));
  endfunction

  function automatic void track_design(input word_kind_t kind, input int value);
    if (kind == WORD_FLIT) begin
      if (!far_status[PORT].dut_sending_flits && far_status[PORT].dut_down_since > 0.0 &&
          far_status[PORT].dut_down_since > core_reset_assert_time + 40.0 * period_ns)
        check_ingress_stall(far_status[PORT].dut_down_since, $realtime);
      far_status[PORT].dut_sending_flits = 1;
    end else if (kind != WORD_ERROR) begin
      if (far_status[PORT].dut_sending_flits) begin
        if (kind != WORD_MARKER)
          fail($sformatf("%s: the pattern after the last flit starts with a word of kind %s, not the marker",
                         port_text(), kind.name()));
        far_status[PORT].dut_down_events++;
        far_status[PORT].dut_down_since = $realtime;
        train_due = 1;
      end
      far_status[PORT].dut_sending_flits = 0;
      if (kind == WORD_CODE) begin
        if (!train_due && value == CODE_TRAIN && far_status[PORT].dut_code != CODE_TRAIN)
          far_status[PORT].dut_retrains++;
        if (train_due && value != CODE_TRAIN)
          fail($sformatf("%s: code %0d is the first code after the link went down, TRAIN expected",
                         port_text(), value));
        train_due = 0;
        if (value != far_status[PORT].dut_code) begin
          if (verbose)
            note($sformatf("%s: design sends code %0d", port_text(), value));
          far_status[PORT].dut_code_changes++;
          far_status[PORT].dut_code_time = $realtime;
        end
        if (value != CODE_TRAIN && far_status[PORT].dut_code == CODE_TRAIN)
          far_status[PORT].dut_lock_seen_time = $realtime;
        if (value != CODE_SEE_LOCK && word_launch > hold_start && word_launch < hold_end) begin
          if (!hold_armed)
            far_status[PORT].holds_armed++;
          hold_armed = 1;
        end
        if (value == CODE_SEE_LOCK && hold_armed && word_launch < hold_end)
          fail($sformatf("%s: design sent SEE_LOCK at %0.3f ns after the far reset's TRAIN, before the far receive tile word sent from %0.3f ns",
                         port_text(), word_launch, hold_end));
        far_status[PORT].dut_code = value;
      end
    end
  endfunction

  function automatic void take_acknowledgement(input logic [15:0] header);
    int acknowledged;
    int span;
    if (header[7]) begin
      acknowledged = int'(header[5:0]);
      span = (next_seq - oldest) & 63;
      if (((acknowledged - oldest) & 63) < span) begin
        if (far_status[PORT].cut_seq >= 0 && !far_status[PORT].cut_nak_seen &&
            ((far_status[PORT].cut_seq - oldest) & 63) <= ((acknowledged - oldest) & 63))
          fail($sformatf("%s: design acknowledged flit %0d, the tile start sent inside an open tile, before any NAK for it",
                         port_text(), far_status[PORT].cut_seq));
        for (int s = oldest; s != ((acknowledged + 1) & 63); s = (s + 1) & 63)
          record_ack(replay_buffer[s]);
        oldest = (acknowledged + 1) & 63;
        timeout_count = 0;
        span = (next_seq - oldest) & 63;
        if (replaying && (oldest == next_seq || ((replay_ptr - oldest) & 63) >= span)) begin
          replay_ptr = oldest;
          replaying = (oldest != next_seq);
        end
      end else if (acknowledged != ((oldest - 1) & 63)) begin
        fail($sformatf("%s: design acknowledged flit %0d with flits %0d to %0d outstanding",
                       port_text(), acknowledged, oldest, (next_seq - 1) & 63));
      end
    end
    if (header[6]) begin
      if (verbose)
        note($sformatf("%s: NAK from the design, ack %0d valid %0d, oldest %0d next %0d", port_text(),
                       header[5:0], header[7], oldest, next_seq));
      far_status[PORT].naks_received++;
      // A NAK for an earlier flit, such as a refused tile start, hides the relabelled flit,
      // which is then relabelled again.
      if (far_status[PORT].relabel_seq >= 0) begin
        if (header[7] && int'(header[5:0]) == ((far_status[PORT].relabel_seq - 1) & 63)) begin
          far_status[PORT].relabel_naks++;
          relabel_nak_ack = int'(header[5:0]);
          relabel_nak_time = $realtime;
        end else if (header[7] && ((int'(header[5:0]) - far_status[PORT].relabel_seq) & 63) < 32) begin
          fail($sformatf("%s: NAK with ack_seq %0d after a flit sent with a wrong sequence number in place of %0d, which must not move E",
                         port_text(), header[5:0], far_status[PORT].relabel_seq));
        end else begin
          far_status[PORT].relabel_events--;
          far_knobs[PORT].relabel_count = 1;
        end
        far_status[PORT].relabel_seq = -1;
      end else if (header[7] && int'(header[5:0]) == relabel_nak_ack &&
                   $realtime - relabel_nak_time < 5.0 * period_ns) begin
        fail($sformatf("%s: second NAK with ack_seq %0d %0.1f cycles after the first, while one was outstanding",
                       port_text(), header[5:0], ($realtime - relabel_nak_time) / period_ns));
      end
      if (far_status[PORT].cut_seq >= 0 && !far_status[PORT].cut_nak_seen && header[7] &&
          int'(header[5:0]) == ((far_status[PORT].cut_seq - 1) & 63))
        far_status[PORT].cut_nak_seen = 1;
      replay_ptr = oldest;
      replaying = (oldest != next_seq);
      timeout_count = 0;
    end
  endfunction

  function automatic void send_nak();
    nak_pending++;
    nak_out = 1;
  endfunction

  function automatic void deliver(input bit tile_start, input logic [127:0] data);
    logic [127:0] expected;
    if (tile_start) begin
      if (rx_open)
        fail($sformatf("%s: tile start after %0d flits of tile %0d", port_text(), rx_flit,
                       rx_open_tile));
      rx_open = 1;
      rx_open_tile = rx_tile;
      rx_tile++;
      rx_flit = 0;
    end else if (!rx_open) begin
      fail($sformatf("%s: data flit outside a tile (next tile %0d)", port_text(), rx_tile));
    end
    expected = ingress_flit(seed, word_epoch, rx_open_tile, rx_flit, PORT);
    if (data !== expected)
      fail($sformatf("%s: flit %0d of tile %0d is %h, ingress gave %h%s", port_text(), rx_flit,
                     rx_open_tile, data, expected, find_ingress(data)));
    far_status[PORT].flits_checked++;
    rx_flit++;
    if (rx_flit == TILE_FLITS)
      rx_open = 0;
  endfunction

  function automatic void receive_flit(input logic [159:0] word);
    logic [15:0] header;
    int          seq;
    int          outstanding;
    header = word[143:128];
    crc_run = 0;
    up_on_see_lock = 0;

    // ack_valid is set by the first flit taken since link-up and stays set until the link
    // drops. The flit launched in the cycle after the drop carries it cleared, so a fall is
    // accepted only when the pattern follows.
    if (ack_valid_fell)
      fail($sformatf("%s: design cleared ack_valid with the link up (ack_seq %0d, expecting %0d)",
                     port_text(), fall_ack_seq, expect_seq));
    if (header[7]) begin
      if (!data_sent_since_up)
        fail($sformatf("%s: design sent ack_valid before any flit was sent to it since link-up", port_text()));
      dut_ack_valid_seen = 1;
    end else if (dut_ack_valid_seen) begin
      ack_valid_fell = 1;
      fall_ack_seq = int'(header[5:0]);
    end

    take_acknowledgement(header);
    if (!header[15]) begin
      if (resend_open)
        far_status[PORT].resend_idles++;
      return;
    end
    seq = int'(header[13:8]);

    // a new flit followed at once by its own replay, and the flit after that
    if (resend_open) begin
      far_status[PORT].resend_follower = seq;
      resend_open = 0;
    end
    if (seq == prior_seq) begin
      if (taken_data[seq] !== word[127:0] || taken_start[seq] != header[14])
        fail($sformatf("%s: flit %0d resent with start %0d data %h, one cycle after start %0d data %h",
                       port_text(), seq, header[14], word[127:0], taken_start[seq], taken_data[seq]));
      far_status[PORT].nak_cycle_resends++;
      if (far_status[PORT].resend_seq < 0) begin
        far_status[PORT].resend_seq = seq;
        far_status[PORT].resend_follower = -1;
        far_status[PORT].resend_idles = 0;
        resend_open = 1;
      end
    end

    if (seq != expect_seq && far_status[PORT].probe_oldest >= 0 && far_status[PORT].probe_first_resend < 0)
      far_status[PORT].probe_first_resend = seq;
    if (seq != expect_seq) begin
      if (((expect_seq - seq) & 63) <= 32) begin
        far_status[PORT].dut_duplicates++;
        if (far_status[PORT].first_duplicate_time == 0.0)
          far_status[PORT].first_duplicate_time = $realtime;
      end
      if (!nak_out)
        send_nak();
      return;
    end
    outstanding = ((seq - last_ack_delivered - 1) & 63) + 1;
    if (outstanding > WINDOW)
      fail($sformatf("%s: design sent flit %0d with %0d flits unacknowledged", port_text(), seq,
                     outstanding));
    if (outstanding > far_status[PORT].max_dut_outstanding)
      far_status[PORT].max_dut_outstanding = outstanding;
    if (header[14] && far_knobs[PORT].refuse_starts) begin
      far_status[PORT].refused_starts++;
      send_nak();
      return;
    end
    expect_seq = (expect_seq + 1) & 63;
    nak_out = 0;
    ack_valid = 1;
    taken_data[seq] = word[127:0];
    taken_start[seq] = header[14];
    last_taken_seq = seq;
    deliver(header[14], word[127:0]);
  endfunction

  function automatic void hold_rx_tile(input int length);
    rx_hold_left = length + 4 * far_knobs[PORT].late_rx_tile;
    hold_start = $realtime;
    hold_end = $realtime + real'(rx_hold_left) * period_ns;
    hold_armed = 0;
  endfunction

  function automatic void receive_down(input word_kind_t kind, input int value,
                                       input logic [159:0] word);
    bit see_lock_before;
    int length;
    if (retrain_wait == 0 && !locked) begin
      since_marker++;
      if (kind == WORD_MARKER) begin
        if (marker_seen && since_marker == 4)
          locked = 1;
        marker_seen = 1;
        since_marker = 0;
      end
      return;
    end
    if (!locked || retrain_wait > 0)
      return;

    // design SEE_LOCK: both sides hold each other's tile numbers
    if (kind == WORD_CODE && value == CODE_SEE_LOCK && far_knobs[PORT].see_lock_resets > 0) begin
      far_knobs[PORT].see_lock_resets--;
      far_status[PORT].see_lock_resets_done++;
      if (see_lock_codes_sent == 0)
        far_status[PORT].see_lock_resets_down++;
      corrupting_train = far_knobs[PORT].corrupt_train;
      length = 16 + rand_below(8);
      start_own_reset(length);

      // The receive tile word is replaced by the transmit tile word from the reset on, so the
      // design holds only the far receive number recorded before the reset. Once the design
      // has answered the reset's TRAIN code, it must send LOCKED until the word returns.
      if (far_knobs[PORT].late_rx_tile > 0) begin
        hold_rx_tile(length);
        if (see_lock_codes_sent == 0)
          far_status[PORT].late_rx_resets_down++;
      end
      if (verbose)
        note($sformatf("%s: far core reset on the design's SEE_LOCK, %0d SEE_LOCK codes sent", port_text(),
                       see_lock_codes_sent));
      return;
    end

    if (guard_left > 0)
      return;

    // A SEE_LOCK word that completes our own conditions does not also bring the link up.
    see_lock_before = (current_code() == CODE_SEE_LOCK);
    case (kind)
      WORD_CODE: begin
        if (value == CODE_TRAIN)
          forget_peer();
        else
          heard_code = 1;
      end
      WORD_ERROR: forget_peer();
      WORD_TX_TILE: begin
        peer_tx_tile = value;
        heard_tx_tile = heard_tx_tile | heard_code | !far_knobs[PORT].tiles_after_code;
      end
      WORD_RX_TILE: begin
        peer_rx_tile = value;
        heard_rx_tile = heard_rx_tile | heard_code | !far_knobs[PORT].tiles_after_code;
      end
      default: ;
    endcase
    if (see_lock_before) begin
      if (kind == WORD_CODE && value == CODE_SEE_LOCK) begin
        go_up();
        up_on_see_lock = 1;
      end else if (kind == WORD_FLIT) begin
        go_up();
        receive_flit(word);
      end
    end

    // Our last SEE_LOCK words may have brought the design up, and its flits may follow
    // them. Lanes lose lock only on a retrain from up, so only a CRC error or a TRAIN code
    // withdraws SEE_LOCK here.
    if (see_lock_before && !link_up && current_code() != CODE_SEE_LOCK) begin
      far_status[PORT].withdrawals++;
      guard_left = GUARD_CYCLES;
      if (verbose)
        note($sformatf("%s: far die withdraws SEE_LOCK on a word of kind %s", port_text(), kind.name()));
    end
  endfunction

  function automatic void receive_up(input word_kind_t kind, input int value,
                                     input logic [159:0] word);
    case (kind)
      WORD_FLIT: receive_flit(word);
      WORD_CODE: begin
        if (value == CODE_TRAIN || value == CODE_LOCKED) begin
          if (up_on_see_lock)
            far_status[PORT].dut_fallbacks++;
          ended_by_code = 1;
          ended_time = $realtime;
          go_down(1);
        end
      end
      WORD_MARKER, WORD_TX_TILE, WORD_RX_TILE: ;
      default: begin
        crc_run++;
        if (!nak_out)
          send_nak();
        if (crc_run >= CRC_RUN_LIMIT)
          go_down(1);
      end
    endcase
  endfunction

  function automatic void receive_word(input logic [159:0] word);
    word_kind_t kind;
    int         value;
    bit         injected;
    kind = classify(word, value);
    injected = 0;
    prior_seq = last_taken_seq;
    last_taken_seq = -1;
    if (link_up && kind == WORD_FLIT && word[143]) begin
      if (far_knobs[PORT].dut_errors > 0 || chance(far_knobs[PORT].dut_error_ppm)) begin
        if (far_knobs[PORT].dut_errors > 0)
          far_knobs[PORT].dut_errors--;
        word = flip_bit(word, '1);
        kind = classify(word, value);
        injected = 1;
      end
    end else if (link_up && kind == WORD_FLIT && far_knobs[PORT].corrupt_idle > 0) begin
      far_knobs[PORT].corrupt_idle--;
      word = flip_bit(word, '1);
      kind = classify(word, value);
      injected = 1;
    end
    if (kind == WORD_ERROR && !injected && locked && retrain_wait == 0)
      fail($sformatf("%s: design sent %h, which is neither a flit nor a pattern word", port_text(), word));
    track_design(kind, value);
    if (kind != WORD_FLIT && kind != WORD_ERROR)
      ack_valid_fell = 0;

    // Only our flits or SEE_LOCK codes bring the design up, and we have sent none since
    // its code word took our link down, so these flits answer the session it ended.
    if (kind == WORD_FLIT && ended_by_code && !link_up)
      fail($sformatf("%s: design came up on the far session that its own code word ended at %0.3f ns, before any far SEE_LOCK code since",
                     port_text(), ended_time));
    if (in_reset || reset_left > 0)
      return;
    if (link_up)
      receive_up(kind, value, word);
    else
      receive_down(kind, value, word);
  endfunction

  // TRANSMIT
  function automatic bit source_ready();
    return !far_knobs[PORT].pause && delay_left == 0 && gap_left == 0 &&
           src_tile < far_knobs[PORT].tile_limit;
  endfunction

  // Wide results are returned through output arguments: Verilator 5.046 evaluates both arms
  // of an if-else or ?: that picks between two wide function results.
  function automatic void make_pattern(output logic [159:0] lanes);
    logic [15:0] word;
    int          code;
    int          length;
    code = current_code();
    if ((pattern_phase & 3) == 3 && rx_hold_left > 0) begin
      word = pattern_word(2, code, my_tx_tile(), rx_tile);
      far_status[PORT].rx_tile_words_held++;
    end else if ((pattern_phase & 3) == 2 && code != CODE_TRAIN && far_knobs[PORT].lost_tx_reset) begin
      // The design reads the code and then the receive tile word, as when its crossing FIFO
      // refuses the transmit tile word. The reset restarts the pattern before the next slot.
      word = pattern_word(3, code, my_tx_tile(), rx_tile);
      far_knobs[PORT].lost_tx_reset = 0;
      far_status[PORT].lost_tx_resets_done++;
      length = 16 + rand_below(8);
      start_own_reset(length);
      hold_rx_tile(length);
      if (verbose)
        note($sformatf("%s: far core reset after a LOCKED code and receive tile word without the transmit tile word",
                       port_text()));
    end else begin
      word = pattern_word(pattern_phase, code, my_tx_tile(), rx_tile);
    end
    lanes = all_lanes(word);
    if ((pattern_phase & 3) == 0)
      far_status[PORT].marker_time = $realtime;
    if ((pattern_phase & 3) == 1 && code == CODE_SEE_LOCK && far_knobs[PORT].lose_see_lock > 0) begin
      far_knobs[PORT].lose_see_lock--;
      lanes = flip_bit(lanes, 10'b00_0000_1000);
    end else if ((pattern_phase & 3) == 1 && code == CODE_SEE_LOCK) begin
      see_lock_codes_sent++;
      ended_by_code = 0;
    end

    // TRAIN codes and transmit tile words of a reset, up to the first tile word after it
    if (corrupting_train && (((pattern_phase & 3) == 1 && code == CODE_TRAIN) || (pattern_phase & 3) == 2)) begin
      lanes = flip_bit(lanes, '1);
      far_status[PORT].train_words_corrupted++;
      if (!in_reset && (pattern_phase & 3) == 2)
        corrupting_train = 0;
    end
    if ((pattern_phase & 3) == 0 && chance(10000 * far_knobs[PORT].marker_error_percent))
      lanes = flip_bit(lanes, '1);

    // one word of the down period, from a set step on
    if (far_knobs[PORT].pattern_error && down_steps >= far_knobs[PORT].pattern_error_step &&
        (!far_knobs[PORT].pattern_error_train || (pattern_phase & 3) == 1)) begin
      if (far_knobs[PORT].pattern_error_train)
        lanes = all_lanes(pattern_word(1, CODE_TRAIN, my_tx_tile(), rx_tile));
      else
        lanes = flip_bit(lanes, '1);
      far_knobs[PORT].pattern_error = 0;
      if (verbose)
        note($sformatf("%s: pattern word %0d steps after the drop corrupted, TRAIN code %0d", port_text(),
                       down_steps, far_knobs[PORT].pattern_error_train));
    end
  endfunction

  function automatic void make_flit(output logic [159:0] word);
    logic [15:0]   header;
    replay_entry_t entry;
    bit            carries_data;
    bit            fresh;
    bit            corrupted;
    bit            bogus_ack;
    bit            relabelled;
    header = '0;
    carries_data = 0;
    fresh = 0;
    bogus_ack = 0;
    relabelled = 0;

    // acknowledgement fields
    if (far_knobs[PORT].hold_acks) begin
      header[7] = held_ack_valid;
      header[5:0] = 6'(held_ack_seq);

      // Ahead of the design's S, then behind its O with a NAK, both outside its window once
      // 16 or more of its flits wait for our acknowledgement. The replay must start at O.
      if (far_knobs[PORT].window_probe && held_ack_valid && ((expect_seq - 1 - held_ack_seq) & 63) >= 16) begin
        bogus_ack = 1;
        if (probe_step == 0) begin
          header[5:0] = 6'(held_ack_seq + 45);
          probe_step = 1;
        end else begin
          header[5:0] = 6'(held_ack_seq - 8);
          header[6] = 1'b1;
          far_status[PORT].probe_oldest = (held_ack_seq + 1) & 63;
          far_status[PORT].probe_first_resend = -1;
          far_knobs[PORT].window_probe = 0;
          probe_step = 0;
        end
      end
    end else if (far_knobs[PORT].ack_noise > 0 && nak_pending == 0) begin
      far_knobs[PORT].ack_noise--;
      header[7] = 1'b1;
      header[6] = (far_knobs[PORT].ack_noise == 0);
      header[5:0] = 6'(rand_below(64));
      bogus_ack = 1;
      far_status[PORT].noise_sent++;
    end else begin
      header[7] = ack_valid;
      header[5:0] = 6'(expect_seq - 1);
      held_ack_valid = ack_valid;
      held_ack_seq = int'(header[5:0]);
      if (nak_pending > 0) begin
        header[6] = 1'b1;
        nak_pending--;
      end
    end

    // data: replay first, then new flits inside the window
    if (replaying) begin
      entry = replay_buffer[replay_ptr];
      if (replay_ptr == far_status[PORT].cut_seq && far_status[PORT].cut_nak_seen)
        far_status[PORT].cut_replayed = 1;
      header[15] = 1'b1;
      header[14] = (entry.flit == 0);
      header[13:8] = 6'(replay_ptr);
      replay_ptr = (replay_ptr + 1) & 63;
      if (replay_ptr == next_seq)
        replaying = 0;
      carries_data = 1;
    end else if (((next_seq - oldest) & 63) < WINDOW && far_knobs[PORT].stray_flits > 0 &&
                 src_flit == 0 && !source_ready()) begin
      entry.tile = -1;
      entry.flit = -1;
      entry.data = far_flit(seed ^ 32'h57A7, far_status[PORT].strays_sent, 0, PORT, q_min);
      replay_buffer[next_seq] = entry;
      header[15] = 1'b1;
      header[13:8] = 6'(next_seq);
      next_seq = (next_seq + 1) & 63;
      far_knobs[PORT].stray_flits--;
      far_status[PORT].strays_sent++;
      carries_data = 1;
      fresh = 1;
    end else if (((next_seq - oldest) & 63) < WINDOW && source_ready()) begin
      // The rest of the tile is left out and the next tile starts in its place.
      if (src_tile == far_knobs[PORT].cut_tile && src_flit == far_knobs[PORT].cut_flit) begin
        record_drop(src_tile);
        src_tile++;
        src_flit = 0;
        far_knobs[PORT].cut_tile = -1;
        far_status[PORT].cut_seq = next_seq;
        far_status[PORT].cut_nak_seen = 0;
        far_status[PORT].cut_replayed = 0;
        if (verbose)
          note($sformatf("%s: tile %0d starts at sequence %0d inside tile %0d", port_text(), src_tile,
                         next_seq, src_tile - 1));
      end
      entry.tile = src_tile;
      entry.flit = src_flit;
      entry.data = far_flit(seed, src_tile, src_flit, PORT, q_min);
      replay_buffer[next_seq] = entry;
      header[15] = 1'b1;
      header[14] = (src_flit == 0);
      header[13:8] = 6'(next_seq);
      if (far_knobs[PORT].relabel_count > 0 && (!far_knobs[PORT].relabel_start || src_flit == 0)) begin
        header[13:8] = 6'(next_seq + far_knobs[PORT].relabel_offset);
        if (far_status[PORT].relabel_seq < 0) begin
          far_status[PORT].relabel_seq = next_seq;
          far_status[PORT].relabel_events++;
        end
        far_knobs[PORT].relabel_count--;
        far_knobs[PORT].relabel_start = 0;
        relabelled = 1;
        if (verbose)
          note($sformatf("%s: flit %0d of tile %0d sent as sequence %0d in place of %0d", port_text(),
                         src_flit, src_tile, header[13:8], next_seq));
      end
      next_seq = (next_seq + 1) & 63;
      if (src_tile == far_knobs[PORT].burst_tile && src_flit == far_knobs[PORT].burst_flit) begin
        burst_left = far_knobs[PORT].burst_length;
        far_knobs[PORT].burst_tile = -1;
        if (verbose)
          note($sformatf("%s: burst of %0d errors from flit %0d of tile %0d, sequence %0d", port_text(),
                         burst_left, src_flit, src_tile, (next_seq - 1) & 63));
      end
      src_flit++;
      if (src_flit == TILE_FLITS) begin
        src_tile++;
        src_flit = 0;
        gap_left = far_knobs[PORT].gap + 1;   // counted down once in this step
      end
      carries_data = 1;
      fresh = 1;
    end
    word = frame(header, carries_data ? entry.data : 128'h0);

    // error injection
    corrupted = 1;
    if (header[6] && far_knobs[PORT].lose_naks > 0) begin
      far_knobs[PORT].lose_naks--;
      far_status[PORT].naks_lost++;
      word = flip_bit(word, 10'h0FF);
    end else if (burst_left > 0) begin
      burst_left--;
      word = flip_bit(word, '1);
    end else if (far_knobs[PORT].corrupt_words > 0) begin
      far_knobs[PORT].corrupt_words--;
      word = flip_bit(word, far_knobs[PORT].error_lanes);
    end else if (far_knobs[PORT].corrupt_acks > 0 && (!far_knobs[PORT].corrupt_acks_after_nak || nak_out)) begin
      far_knobs[PORT].corrupt_acks--;
      word[128 +: 6] ^= 6'(1 + rand_below(63));
    end else if (chance(far_knobs[PORT].error_ppm) && !(far_knobs[PORT].spare_naks && header[6])) begin
      word = flip_bit(word, far_knobs[PORT].error_lanes);
    end else begin
      corrupted = 0;
    end

    if (corrupted) begin
      far_status[PORT].injected_errors++;
    end else if (bogus_ack) begin
      if (header[6] && far_knobs[PORT].hold_acks)
        far_status[PORT].naks_sent++;
    end else begin
      if (header[7])
        last_ack_delivered = int'(header[5:0]);
      if (header[6])
        far_status[PORT].naks_sent++;
    end
    if (header[7] && (!last_ack_valid_sent || int'(header[5:0]) != last_ack_sent))
      far_status[PORT].last_ack_advance_time = $realtime;
    last_ack_valid_sent = header[7];
    last_ack_sent = int'(header[5:0]);
    if (carries_data) begin
      data_sent_since_up = 1;
      record_send(entry, fresh, !corrupted && !relabelled);
    end
  endfunction

  function automatic logic [159:0] apply_skew(input logic [159:0] word);
    logic [159:0] skewed;
    logic [63:0]  history;
    for (int lane = 0; lane < 10; lane++) begin
      history = {word[16 * lane +: 16], lane_prev1[lane], lane_prev2[lane], lane_prev3[lane]};
      skewed[16 * lane +: 16] = history[48 - int'(far_knobs[PORT].skew[lane]) +: 16];
      lane_prev3[lane] = lane_prev2[lane];
      lane_prev2[lane] = lane_prev1[lane];
      lane_prev1[lane] = word[16 * lane +: 16];
    end
    return skewed;
  endfunction

  // FAR CORE, ONE STEP PER CYCLE OF ITS OWN CLOCK
  function automatic void step();
    logic [159:0] word;
    sample_t      sample;
    int           latency;

    if (reset_delay > 0) begin
      reset_delay--;
      if (reset_delay == 0) begin
        far_status[PORT].up_resets_done++;
        start_own_reset(16 + rand_below(8));
        if (verbose)
          note($sformatf("%s: far core reset after link-up", port_text()));
      end
    end

    // Far core reset keeps lane lock and clears everything else. The pattern restarts at
    // the marker on its first cycle only, so that TRAIN codes go out during the reset.
    if (far_knobs[PORT].core_reset || reset_left > 0) begin
      if (reset_left > 0)
        reset_left--;
      if (!in_reset) begin
        go_down(0);
        pattern_phase = 0;
        down_steps = 0;
      end
      in_reset = 1;
      guard_left = GUARD_CYCLES;
      clear_retry();
      src_tile = 0;
      src_flit = 0;
      rx_tile = 0;
      gap_left = 0;
      delay_left = 0;
      burst_left = 0;
    end else begin
      in_reset = 0;
    end

    if (far_knobs[PORT].start_delay > 0) begin
      delay_left = far_knobs[PORT].start_delay;
      far_knobs[PORT].start_delay = 0;
    end

    latency = rx_latency + far_knobs[PORT].receive_delay + far_knobs[PORT].delay_in;
    while (samples.size() > 0 && samples[0].stamp <= $realtime - latency * period_ns) begin
      sample = samples.pop_front();
      word_epoch = sample.epoch;
      word_launch = sample.stamp - 0.25 * period_ns;
      receive_word(sample.word);
    end

    if (link_up && oldest != next_seq) begin
      timeout_count++;
      if (far_knobs[PORT].timeout > 0 && timeout_count > far_knobs[PORT].timeout) begin
        replay_ptr = oldest;
        replaying = 1;
        timeout_count = 0;
      end
    end

    if (!link_up || in_reset)
      make_pattern(word);
    else
      make_flit(word);
    if (verbose && (far_status[PORT].code_sent != current_code()))
      note($sformatf("%s: far die sends code %0d", port_text(), current_code()));
    pattern_phase = (pattern_phase + 1) & 3;
    down_steps++;
    if (guard_left > 0)
      guard_left--;
    if (retrain_wait > 0)
      retrain_wait--;
    if (rx_hold_left > 0)
      rx_hold_left--;
    if (delay_left > 0)
      delay_left--;
    if (gap_left > 0)
      gap_left--;

    // one lane bit inverted in a run of words
    if (far_knobs[PORT].flip_words > 0) begin
      if (far_knobs[PORT].flip_start > 0) begin
        far_knobs[PORT].flip_start--;
      end else if (far_knobs[PORT].lock_markers > 0 && far_status[PORT].marker_time == $realtime) begin
        far_knobs[PORT].lock_markers--;
        if (far_knobs[PORT].lock_markers == 0)
          far_knobs[PORT].flip_words = far_knobs[PORT].lock_tail;
      end else begin
        word[16 * far_knobs[PORT].flip_lane + far_knobs[PORT].flip_bit] ^= 1'b1;
        far_knobs[PORT].flip_words--;
        far_status[PORT].last_flip_time = $realtime;
      end
    end

    // The skew history runs on under a blank, so the words after it are unchanged.
    word = apply_skew(word);
    line_out.push_front(word);
    if (line_out.size() > 64)
      void'(line_out.pop_back());
    word = (far_knobs[PORT].delay_out < line_out.size()) ? line_out[far_knobs[PORT].delay_out] : '0;
    rx_data <= far_knobs[PORT].blank ? '0 : word;

    far_status[PORT].link_up = link_up;
    far_status[PORT].locked = locked;
    far_status[PORT].code_sent = current_code();
    far_status[PORT].peer_tx_tile = peer_tx_tile;
    far_status[PORT].peer_rx_tile = peer_rx_tile;
    far_status[PORT].src_tile = src_tile;
    far_status[PORT].src_flit = src_flit;
    far_status[PORT].rx_tile = rx_tile;
    far_status[PORT].rx_open = rx_open;
    far_status[PORT].rx_flit = rx_flit;
    far_status[PORT].unacked = (next_seq - oldest) & 63;
  endfunction

  always @(negedge rx_clk)
    step();

endmodule
