// Go-back-N transmit retry with the replay buffer and the replay time-out.
module tx_retry (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [11:0]  timeout,
  input  logic         link_up,
  input  logic [11:0]  resume_tile,

  // QUEUE HEAD
  input  logic         head_valid,
  input  logic         head_start,
  input  logic [127:0] head_data,
  output logic         pop,

  // RECEIVED ACKNOWLEDGEMENT
  input  logic         ack_strobe,
  input  logic         ack_valid,
  input  logic         ack_nak,
  input  logic [5:0]   ack_seq,

  // FLIT TO THE FRAMER
  output logic         send_up,
  output logic         send_valid,
  output logic         send_start,
  output logic [5:0]   send_seq,
  output logic [127:0] send_data,

  output logic [11:0]  tile_number,   // next tile start to take
  output logic         event_replay
);

  logic [5:0]   oldest;           // O
  logic [5:0]   next_seq;         // S
  logic [5:0]   replay_pointer;
  logic [5:0]   unacked;          // S - O
  logic         replaying;
  logic         resume_pending;
  logic [12:0]  timer;

  logic         window_full;
  logic         pending;
  logic         resume_here;
  logic         discard;
  logic         send_new;
  logic         send_replay;
  logic [5:0]   ack_offset;
  logic         ack_take;
  logic [5:0]   oldest_next;
  logic [5:0]   next_seq_next;
  logic [5:0]   unacked_after_ack;
  logic [5:0]   unacked_kept;
  logic         timed_out;
  logic         replay_start;
  logic [5:0]   pointer_step;
  logic         pointer_overtaken;
  logic [5:0]   pointer_kept;

  logic         stage_replay;
  logic         stage_start;
  logic [127:0] stage_data;
  logic [128:0] replay_word;

  // SEND CHOICE
  assign window_full = unacked == 6'd63;
  assign pending     = unacked != 6'd0;
  assign resume_here = head_start & (tile_number == resume_tile);

  // After the link comes up, queued flits are dropped up to the start of the resume tile.
  assign discard     = link_up & resume_pending & head_valid & ~resume_here;
  assign send_new    = link_up & head_valid & ~replaying & ~window_full & (~resume_pending | resume_here);
  assign send_replay = replaying;   // cleared with the link
  assign pop         = send_new | discard;

  // ACKNOWLEDGEMENT
  assign ack_offset    = ack_seq - oldest;
  assign ack_take      = ack_strobe & ack_valid & (ack_offset < unacked);
  assign oldest_next   = ack_take ? ack_seq + 6'd1 : oldest;
  assign next_seq_next = next_seq + {5'd0, send_new};

  // Flits left unacknowledged after this cycle, formed for either outcome of
  // the window check so that the check and the send choice only select.
  assign unacked_after_ack = next_seq - ack_seq - 6'd1;
  assign unacked_kept      = ack_take ? unacked_after_ack : unacked;

  // REPLAY
  assign timed_out    = (timeout != 12'd0) & (timer > {1'b0, timeout}) & pending;
  assign replay_start = ((ack_strobe & ack_nak) | timed_out) & ((unacked_kept != 6'd0) | send_new);

  // An acknowledgement may overtake the replay, which then goes on from the new oldest flit.
  assign pointer_step      = replay_pointer + {5'd0, send_replay};
  assign pointer_overtaken = ack_take & ((pointer_step - oldest) <= ack_offset);
  assign pointer_kept      = pointer_overtaken ? oldest_next : pointer_step;

  always_ff @(posedge clk) begin
    if (!reset_n || !link_up) begin
      oldest         <= 6'd0;
      next_seq       <= 6'd0;
      replay_pointer <= 6'd0;
      unacked        <= 6'd0;
      replaying      <= 1'b0;
      timer          <= 13'd0;
    end else begin
      oldest         <= oldest_next;
      next_seq       <= next_seq_next;
      replay_pointer <= replay_start ? oldest_next : pointer_kept;
      unacked        <= unacked_kept + {5'd0, send_new};
      replaying      <= replay_start | (replaying & (pointer_kept != next_seq));
      if (!pending || ack_take || replay_start)
        timer <= 13'd0;
      else if (!timer[12])
        timer <= timer + 13'd1;
    end
  end

  // TILE RESUME
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_number    <= 12'd0;
      resume_pending <= 1'b1;
    end else begin
      if (pop && head_start)
        tile_number <= tile_number + 12'd1;
      if (!link_up)
        resume_pending <= 1'b1;
      else if (head_valid && resume_here)
        resume_pending <= 1'b0;
    end
  end

  // REPLAY BUFFER
  replay_ram u_replay_ram (
    .clk           (clk),
    .write_enable  (send_new),
    .write_address (next_seq),
    .write_data    ({head_start, head_data}),
    .read_enable   (send_replay),
    .read_address  (replay_pointer),
    .read_data     (replay_word)
  );

  // FRAMER STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_up      <= 1'b0;
      send_valid   <= 1'b0;
      stage_replay <= 1'b0;
      event_replay <= 1'b0;
    end else begin
      send_up      <= link_up;
      send_valid   <= send_new | send_replay;
      stage_replay <= send_replay;
      event_replay <= link_up & replay_start;
    end
  end

  // Idle flits go out with sequence and data zero.
  always_ff @(posedge clk) begin
    send_seq    <= send_replay ? replay_pointer : (send_new ? next_seq : 6'd0);
    stage_start <= send_new & head_start;
    stage_data  <= send_new ? head_data : 128'd0;
  end

  assign send_start = stage_replay ? replay_word[128] : stage_start;
  assign send_data  = stage_replay ? replay_word[127:0] : stage_data;

endmodule
