package gamboge_idx_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // RUN SETTINGS
  real         period_ns = 1.0;
  int unsigned seed = 1;
  string       test_name = "workload";
  logic [31:0] q_min = 32'hFFFF_FFFB;
  realtime     core_t0 = 0.0;   // first core_clk rising edge
  bit          failed = 0;
  bit          verbose = 0;

  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Core edges up to and including time t. Clocks never share an edge time in this bench.
  function automatic longint core_edges_until(input realtime t);
    if (t < core_t0)
      return 0;
    return longint'($floor((t - core_t0) / period_ns + 1.0e-6)) + 1;
  endfunction

  // FAR DIE KNOBS
  typedef struct {
    int              tile_limit;     // the source sends tiles numbered below this
    int              gap;            // idle cycles after each tile
    int              start_delay;
    bit              pause;
    logic [9:0][5:0] skew;           // bit times per lane
    int              error_ppm;      // random single-bit errors on flits sent while up
    logic [9:0]      error_lanes;
    bit              spare_naks;
    int              burst_tile;
    int              burst_flit;
    int              burst_length;
    int              corrupt_words;  // corrupt this many of the next flits
    int              corrupt_acks;
    bit              corrupt_acks_after_nak;
    int              lose_naks;
    bit              hold_acks;
    int              dut_error_ppm;  // bit errors on data flits received from the design
    int              dut_errors;
    bit              refuse_starts;
    int              timeout;
    bit              core_reset;
    int              lose_see_lock;
    int              marker_error_percent;   // markers sent with one bit flipped
    bit              stay_up;        // no error or reset planned, so a link drop is a failure
    int              up_resets;      // core resets 1 to 4 cycles after link-up
    int              see_lock_resets;   // core resets on the design's SEE_LOCK while down
    bit              corrupt_train;  // bit errors on the TRAIN and transmit tile words of those resets
    int              corrupt_idle;   // corrupt this many of the next idle flits from the design
    bit              tiles_after_code;   // count tile words only after a LOCKED or SEE_LOCK code
    int              late_rx_tile;   // periods after those resets before the receive tile word is sent again
    bit              blank;          // lanes held low, as by a PHY whose clock is not yet stable
    bit              pattern_error;  // corrupt one pattern word of the next down period
    int              pattern_error_step;   // the first word at or after this step of it
    bit              pattern_error_train;  // the first code word, read as TRAIN on every lane
    int              flip_words;     // words sent with one bit of one lane inverted
    int              flip_start;     // steps before the first of them
    int              flip_lane;
    int              flip_bit;
    int              lock_markers;   // markers of a flip run sent clean, so that the design's lanes can lock
    int              lock_tail;      // words of the run still inverted after the last of them
    bit              lost_tx_reset;  // next LOCKED period without its transmit tile word, then a core reset
    int              delay_in;       // cycles added between the design's pins and our link logic
    int              delay_out;      // cycles added between our link logic and the design's pins
    int              receive_delay;  // cycles of our own receive path over the least
    int              search_delay;   // cycles from a retrain to the start of our lock search, 0 for the default

    // protocol errors of a faulty far die
    int              cut_tile;       // this tile ends early with the next tile's start
    int              cut_flit;
    int              relabel_count;  // new flits sent with a wrong sequence number
    int              relabel_offset;
    bit              relabel_start;  // wait for a tile start before relabelling
    int              stray_flits;    // data flits without a tile start, sent between tiles
    int              ack_noise;      // idle flits with random acknowledgements, the last with a NAK
    bit              window_probe;   // acknowledgements outside the window while acks are held
  } far_knobs_t;

  // FAR DIE STATUS
  typedef struct {
    bit      link_up;
    bit      locked;
    int      code_sent;
    int      down_count;
    int      up_count;
    int      injected_errors;       // CRC errors put on the wire while up
    int      naks_sent;
    int      naks_lost;
    int      naks_received;
    int      dut_down_events;
    bit      dut_sending_flits;
    int      dut_code;
    int      dut_code_changes;
    realtime dut_down_since;        // first pattern word after flits
    realtime dut_code_time;
    realtime dut_lock_seen_time;
    int      peer_tx_tile;
    int      peer_rx_tile;
    int      src_tile;
    int      src_flit;
    int      rx_tile;
    bit      rx_open;
    int      rx_flit;
    int      flits_checked;
    int      unacked;
    int      max_dut_outstanding;
    int      dut_duplicates;
    realtime first_duplicate_time;
    realtime last_ack_advance_time;
    int      resume_tx;
    int      resume_rx;
    int      refused_starts;
    int      up_resets_done;
    int      up_without_see_lock;   // of those, after no SEE_LOCK code, so the design went up on a flit
    int      see_lock_resets_done;
    int      see_lock_resets_down;  // of those, with no SEE_LOCK code sent, so the design was down
    int      train_words_corrupted;
    int      rx_tile_words_held;
    int      late_rx_resets_down;   // of the resets with a held receive tile word, with the design down
    int      nak_cycle_resends;     // a new flit followed at once by its own replay
    int      resend_seq;
    int      resend_follower;       // next data flit after that replay
    int      resend_idles;          // idle flits between the two
    realtime marker_time;           // latest step that sent the marker
    int      up_step;               // steps from the latest drop to the latest link-up
    realtime up_time;               // step of the latest link-up
    int      dut_fallbacks;         // link-ups on the design's SEE_LOCK that its next code word ended
    int      dut_tiles_skipped;     // design tiles skipped here by the resume rule
    int      withdrawals;           // SEE_LOCK given up while down, each starting the guard
    int      tiles_dropped;         // own tiles left unfinished by a drop
    realtime last_flip_time;        // step that sent the last word with an inverted bit
    int      dut_retrains;          // design TRAIN codes after LOCKED or SEE_LOCK, with no flit between
    int      lost_tx_resets_done;
    int      holds_armed;           // held receive tile words that the design answered with LOCKED

    // protocol errors of a faulty far die
    int      cut_seq;               // sequence number of the tile start sent inside a tile
    bit      cut_nak_seen;
    bit      cut_replayed;
    int      relabel_seq;           // real sequence number of the latest relabelled flit, while unanswered
    int      relabel_events;
    int      relabel_naks;
    int      strays_sent;
    int      noise_sent;
    int      probe_oldest;          // design's oldest unacknowledged flit at the probe's NAK
    int      probe_first_resend;
    bit      probe_done;
  } far_status_t;

  far_knobs_t  far_knobs [4];
  far_status_t far_status [4];

  // PER-TILE RECORD OF WHAT EACH FAR DIE SENT
  typedef struct {
    int           epoch;
    logic [127:0] sent;              // flits put on the wire without an error
    logic [127:0] acked;
    int           last_send_down;    // far link-down count at the latest send
    bit           dropped;
    realtime      last_capture;      // rx_clk edge that captures the last transmission of flit 127
    int           sends_of_last;
    bit           cut;               // a flit lost in the crossing to an rx reset
  } tile_record_t;

  tile_record_t tile_records [int];

  function automatic int record_key(input int port, input int tile);
    return port * 65536 + (tile & 4095);
  endfunction

  // DESIGN RESETS
  int dut_epoch = 0;
  bit core_in_reset = 0;
  realtime core_reset_first_edge = 0.0;
  realtime core_reset_assert_time = -1.0;
  bit reg_in_reset = 0;

  // INGRESS
  int ingress_tile_target = 0;
  int ingress_beats = 0;
  int ingress_bubble_percent = 0;
  int tx_gap_value = 0;
  int gap_floor = 0;
  bit gap_exact = 0;
  int gaps_checked = 0;
  int gap_lengths [$];
  realtime ingress_times [$];      // recent accepted beats

  // EGRESS
  typedef struct {
    int           epoch;
    logic [511:0] data;
    realtime      stamp;
    longint       edge_count;
  } egress_beat_t;

  egress_beat_t egress_queue [$];
  int tile_status_generation = 0;  // counts TILE_STATUS clears and core resets
  int jobs_pending = 0;
  int sink_ready_percent = 100;
  bit sink_hold = 0;
  int sink_stalls [$];             // runs of sp_out_ready low, each begun at a random beat
  bit sink_toggle = 0;             // sp_out_ready toggled every cycle
  int sink_waits = 0;              // cycles with a beat held by sp_out_ready
  int egress_beats = 0;
  int egress_tiles_done = 0;
  int tiles_checked = 0;
  int tiles_drained_since_clear = 0;
  int lost_low = 0;
  int lost_high = 0;
  int positions_checked = 0;
  int positions_skipped = 0;
  realtime last_beat_time [int];
  longint  last_beat_edge [int];
  int      turnaround [int];

  // DESCRIPTORS
  typedef struct {
    int          g;          // as written to DESC_G, below 2N
    logic [31:0] q;
    int          c;
    int          log_m;
    int          q0;         // computed at the push
  } descriptor_t;

  descriptor_t descriptors [$];
  int desc_target = 0;
  bit feed_enable = 0;
  int feed_depth = 4;
  bit feeder_busy = 0;

endpackage
