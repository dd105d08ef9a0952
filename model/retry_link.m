-- SIZES
const
  SEQ_MOD: 4;
  WINDOW: 3;
  TILE_MOD: 3;
  CHAN_DEPTH: 1;              -- words in flight each way
  WIRE_DEPTH: 1;              -- words in flight that survive a reset of the receiving core
  RESETS: 2;
  DATA_FROM_B: false;         -- false leaves B sending only idle flits
  BOUND_DOWN_ERRORS: false;
  DOWN_ERRORS: 1;             -- corrupted words received while down, when bounded
  DROPS: 0;                   -- link drops from up by a loss of lock or 16 CRC errors
  RETRAINS: 0;                -- retrains while down and locked, after a CRC error

-- RULE VARIANTS
-- The first two are rules of the specification, turned off only to show that
-- the checks find design review findings R1 and R3. The next four are the
-- bring-up rules that the message model needed (Protocol models, rule changes),
-- and the last three are the guard of Link bring-up.
  HEADER_NEEDS_CRC: true;     -- false believes the acknowledgement of a corrupted flit
  RESET_DROPS_LINK: true;     -- false restarts the retry state on a core reset without a drop
  TRAIN_FIRST: true;          -- a TRAIN code word leaves before the code changes
  IGNORE_WHILE_TRAIN: true;   -- pattern words are recorded only while sending LOCKED or SEE_LOCK
  FORGET_ON_TRAIN: true;      -- a received TRAIN forgets the far code and tile numbers
  FORGET_ON_ERROR: true;      -- so does a CRC error while the link is down
  WITHDRAW_GUARD: true;       -- after a withdrawal nothing of the far side is recorded for a round trip
  RESET_GUARD: true;          -- nor after a core reset
  DROP_GUARD: true;           -- nor after a link drop from up

type
  die_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..SEQ_MOD-1;
  tile_t: 0..TILE_MOD-1;
  pos_t: 0..1;     -- flit 0 is the tile start
  code_t: enum { TRAIN, LOCKED, SEE_LOCK };
  kind_t: enum { MARKER, CODE, TX_TILE, RX_TILE, FLIT };

  word_t: record
    kind: kind_t;
    code: code_t;
    number: tile_t;
    data_valid: boolean;
    seq: seq_t;
    tile: tile_t;
    pos: pos_t;
    ack_valid: boolean;
    ack_seq: seq_t;
    nak: boolean;
    fresh: boolean;     -- sent since the sender's link last went down
    guarded: boolean;   -- sent during the sender's guard
    echo: boolean;      -- the sender had by then heard a guarded word of the receiver
  end;

  chan_t: record
    count: 0..CHAN_DEPTH;
    words: array[0..CHAN_DEPTH-1] of word_t;
  end;

  entry_t: record
    tile: tile_t;
    pos: pos_t;
    taken: boolean;     -- the far receiver took this flit
  end;

  side_t: record
    up: boolean;
    locked: boolean;
    retrain: boolean;
    train_sent: boolean;
    markers: 0..1;
    phase: 0..3;
    far_code: boolean;
    far_tx_valid: boolean;
    far_tx: tile_t;
    far_rx_valid: boolean;
    far_rx: tile_t;
    guard: boolean;
    heard: boolean;     -- a word sent during the far guard has reached this die

    oldest: seq_t;
    next: seq_t;
    replay: seq_t;
    replaying: boolean;
    buffer: array[seq_t] of entry_t;
    tx_tile: tile_t;
    mid_tile: boolean;

    expected: seq_t;
    ack_valid: boolean;
    nak_outstanding: boolean;
    nak_pending: boolean;
    rx_tile: tile_t;
    open: boolean;
    skip: 0..TILE_MOD-1;
  end;

var
  side: array[die_t] of side_t;
  chan: array[die_t] of chan_t;   -- chan[d] carries words into die d
  resets_left: 0..RESETS;
  drops_left: 0..DROPS;
  retrains_left: 0..RETRAINS;
  down_errors_left: 0..DOWN_ERRORS;

-- PROCEDURES
function other(d: die_t): die_t;
begin
  return 1 - d;
end;

function unacked(d: die_t): count_t;
begin
  return (side[d].next + SEQ_MOD - side[d].oldest) % SEQ_MOD;
end;

function in_window(d: die_t; a: seq_t): boolean;
begin
  return (a + SEQ_MOD - side[d].oldest) % SEQ_MOD < unacked(d);
end;

function later(a: tile_t; b: tile_t): tile_t;
var diff: 0..TILE_MOD-1;
begin
  diff := (b + TILE_MOD - a) % TILE_MOD;
  if diff != 0 & 2 * diff < TILE_MOD then return b; endif;
  return a;
end;

function link_code(d: die_t): code_t;
begin
  if !side[d].locked | side[d].retrain then return TRAIN; endif;
  if side[d].far_code & side[d].far_tx_valid & side[d].far_rx_valid then return SEE_LOCK; endif;
  return LOCKED;
end;

function settled(d: die_t): boolean;
begin
  return side[d].up & unacked(d) = 0 & !side[d].replaying & !side[d].mid_tile
       & !side[d].open & side[d].skip = 0 & !side[d].nak_pending & chan[d].count = 0;
end;

-- CHANNELS
procedure stamp(d: die_t; var w: word_t);
begin
  w.guarded := side[d].guard;
  w.echo := side[d].heard;
end;

procedure push(d: die_t; w: word_t);
begin
  assert chan[d].count < CHAN_DEPTH "channel overflow";
  chan[d].words[chan[d].count] := w;
  chan[d].count := chan[d].count + 1;
end;

procedure pop(d: die_t);
begin
  for i := 0 to CHAN_DEPTH - 1 do
    if i + 1 < chan[d].count then
      chan[d].words[i] := chan[d].words[i + 1];
    endif;
  endfor;
  chan[d].count := chan[d].count - 1;
  undefine chan[d].words[chan[d].count];
end;

-- A drop or reset of d ends its transmit epoch, so its flits still in flight
-- no longer match any replay buffer entry.
procedure mark_stale(d: die_t);
var o: die_t;
begin
  o := other(d);
  for i := 0 to CHAN_DEPTH - 1 do
    if i < chan[o].count then
      if chan[o].words[i].kind = FLIT & chan[o].words[i].data_valid then
        chan[o].words[i].fresh := false;
      endif;
    endif;
  endfor;
end;

-- GUARD
-- The guard stands for the 64-cycle count and its timing assumption. It may
-- end once every word still to reach d was sent after the far die had received
-- a word that d sent during the guard. The ghost bits are cleared whenever a
-- guard starts or ends, as an unbounded withdrawal count would leave the older
-- words behind, so no old word can pass for a new one.
procedure clear_echoes(d: die_t);
var o: die_t;
begin
  o := other(d);
  side[o].heard := false;
  for i := 0 to CHAN_DEPTH - 1 do
    if i < chan[o].count then
      chan[o].words[i].guarded := false;
    endif;
    if i < chan[d].count then
      chan[d].words[i].echo := false;
    endif;
  endfor;
end;

procedure start_guard(d: die_t);
begin
  side[d].guard := true;
  clear_echoes(d);
end;

function round_trip_done(d: die_t): boolean;
begin
  if !side[other(d)].heard then return false; endif;
  for i := 0 to CHAN_DEPTH - 1 do
    if i < chan[d].count then
      if !chan[d].words[i].echo then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure hear(d: die_t; w: word_t);
begin
  if w.guarded then side[d].heard := true; endif;
end;

-- LINK STATE
procedure clear_retry(d: die_t);
begin
  side[d].oldest := 0;
  side[d].next := 0;
  undefine side[d].replay;
  side[d].replaying := false;
  for i: seq_t do
    undefine side[d].buffer[i];
  endfor;

  side[d].expected := 0;
  side[d].ack_valid := false;
  side[d].nak_outstanding := false;
  side[d].nak_pending := false;
  side[d].open := false;
  side[d].skip := 0;
end;

procedure clear_far(d: die_t);
begin
  side[d].far_code := false;
  side[d].far_tx_valid := false;
  undefine side[d].far_tx;
  side[d].far_rx_valid := false;
  undefine side[d].far_rx;
end;

procedure go_down(d: die_t);
begin
  side[d].up := false;
  side[d].retrain := true;
  side[d].train_sent := false;
  side[d].phase := 0;
  side[d].mid_tile := false;
  clear_far(d);
  clear_retry(d);
  mark_stale(d);
end;

procedure go_up(d: die_t);
var resume: tile_t;
begin
  side[d].up := true;
  undefine side[d].phase;

  side[d].tx_tile := later(side[d].tx_tile, side[d].far_rx);
  side[d].mid_tile := false;
  resume := later(side[d].rx_tile, side[d].far_tx);
  side[d].skip := (resume + TILE_MOD - side[d].rx_tile) % TILE_MOD;

  clear_far(d);
end;

procedure drop(d: die_t);
begin
  go_down(d);
  if DROP_GUARD then start_guard(d); endif;
end;

-- TRANSMIT SIDE
procedure start_replay(d: die_t);
begin
  if unacked(d) > 0 then
    side[d].replaying := true;
    side[d].replay := side[d].oldest;
  else
    side[d].replaying := false;
    undefine side[d].replay;
  endif;
end;

procedure take_ack(d: die_t; a: seq_t);
begin
  if in_window(d, a) then
    while side[d].oldest != (a + 1) % SEQ_MOD do
      assert side[d].buffer[side[d].oldest].taken "flit released that the far receiver did not take";
      undefine side[d].buffer[side[d].oldest];
      side[d].oldest := (side[d].oldest + 1) % SEQ_MOD;
    endwhile;
    -- an acknowledgement that passes the replay pointer moves it up to O
    if side[d].replaying then
      if unacked(d) = 0 then
        side[d].replaying := false;
        undefine side[d].replay;
      elsif !in_window(d, side[d].replay) then
        side[d].replay := side[d].oldest;
      endif;
    endif;
  endif;
end;

procedure header(d: die_t; var w: word_t);
begin
  w.kind := FLIT;
  w.ack_valid := side[d].ack_valid;
  if side[d].ack_valid then
    w.ack_seq := (side[d].expected + SEQ_MOD - 1) % SEQ_MOD;
  endif;
  w.nak := side[d].nak_pending;
  side[d].nak_pending := false;
  w.fresh := true;
  stamp(d, w);
end;

-- RECEIVE SIDE
procedure nak(d: die_t);
begin
  side[d].nak_pending := true;
  side[d].nak_outstanding := true;
end;

procedure take(d: die_t; w: word_t);
var o: die_t;
begin
  o := other(d);
  side[d].expected := (side[d].expected + 1) % SEQ_MOD;
  side[d].nak_outstanding := false;
  side[d].ack_valid := true;

  if w.pos = 0 then
    assert !side[d].open "tile start inside an open tile";
    assert w.tile = side[d].rx_tile "tile taken out of order";
    side[d].open := true;
    side[d].rx_tile := (side[d].rx_tile + 1) % TILE_MOD;
  else
    assert side[d].open "flit taken outside a tile";
    assert w.tile = (side[d].rx_tile + TILE_MOD - 1) % TILE_MOD "flit taken from another tile";
    side[d].open := false;
  endif;

  if w.fresh then
    assert in_window(o, w.seq) "taken flit is not outstanding at the sender";
    assert !side[o].buffer[w.seq].taken "flit taken twice";
    assert side[o].buffer[w.seq].tile = w.tile & side[o].buffer[w.seq].pos = w.pos "flit data differs from its replay entry";
    side[o].buffer[w.seq].taken := true;
  endif;
end;

procedure retry_receive(d: die_t; w: word_t; refuse: boolean);
begin
  if w.ack_valid then
    assert in_window(d, w.ack_seq) | w.ack_seq = (side[d].oldest + SEQ_MOD - 1) % SEQ_MOD
      "acknowledgement outside the window";
    take_ack(d, w.ack_seq);
  endif;
  if w.nak then
    start_replay(d);
  endif;

  if w.data_valid then
    if w.seq != side[d].expected then
      if !side[d].nak_outstanding then nak(d); endif;
    elsif w.pos = 0 & (refuse | side[d].skip > 0) then
      nak(d);
    else
      take(d, w);
    endif;
  endif;
end;

procedure receive(d: die_t; w: word_t; bad: boolean; refuse: boolean);
begin
  -- lane search
  if !side[d].locked then
    if bad then
      side[d].markers := 0;
    else
      switch w.kind
      case MARKER:
        if side[d].markers = 1 then
          side[d].locked := true;
          side[d].markers := 0;
        else
          side[d].markers := 1;
        endif;
      case CODE, TX_TILE, RX_TILE:
      case FLIT:
        side[d].markers := 0;
      endswitch;
    endif;
    return;
  endif;

  -- crc error
  if bad then
    if side[d].up then
      if !side[d].nak_outstanding then nak(d); endif;
    elsif FORGET_ON_ERROR then
      clear_far(d);
    endif;
    return;
  endif;

  -- link up
  if side[d].up then
    switch w.kind
    case MARKER, TX_TILE, RX_TILE:
    case CODE:
      if w.code != SEE_LOCK then drop(d); endif;
    case FLIT:
      retry_receive(d, w, refuse);
    endswitch;
    return;
  endif;

  -- link down, nothing recorded during the guard
  if side[d].guard | (IGNORE_WHILE_TRAIN & link_code(d) = TRAIN) then
    return;
  endif;
  switch w.kind
  case MARKER:
  case CODE:
    if w.code = SEE_LOCK & link_code(d) = SEE_LOCK then
      go_up(d);
    elsif w.code != TRAIN then
      side[d].far_code := true;
    elsif FORGET_ON_TRAIN then
      clear_far(d);
    endif;
  case TX_TILE:
    side[d].far_tx_valid := true;
    side[d].far_tx := w.number;
  case RX_TILE:
    side[d].far_rx_valid := true;
    side[d].far_rx := w.number;
  case FLIT:
    if link_code(d) = SEE_LOCK then
      go_up(d);
      retry_receive(d, w, refuse);
    endif;
  endswitch;
end;

-- A side that stops sending SEE_LOCK while down starts its guard.
procedure arrive(d: die_t; w: word_t; bad: boolean; refuse: boolean; retrain: boolean);
var see_lock: boolean;
begin
  hear(d, w);
  see_lock := !side[d].up & link_code(d) = SEE_LOCK;
  receive(d, w, bad, refuse);
  if retrain then
    side[d].retrain := true;
    side[d].train_sent := false;
  endif;
  if WITHDRAW_GUARD & see_lock & !side[d].up & link_code(d) != SEE_LOCK then
    start_guard(d);
  endif;
end;

-- RULES
ruleset d: die_t do

  rule "send pattern"
    !side[d].up & chan[other(d)].count < CHAN_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    switch side[d].phase
    case 0:
      w.kind := MARKER;
    case 1:
      w.kind := CODE;
      w.code := link_code(d);
      if w.code = TRAIN & side[d].retrain then side[d].train_sent := true; endif;
    case 2:
      w.kind := TX_TILE;
      w.number := side[d].tx_tile;
    case 3:
      w.kind := RX_TILE;
      w.number := side[d].rx_tile;
    endswitch;
    stamp(d, w);
    push(other(d), w);
    side[d].phase := (side[d].phase + 1) % 4;
  endrule;

  rule "send new flit"
    (d = 0 | DATA_FROM_B) & side[d].up & !side[d].replaying & unacked(d) < WINDOW & chan[other(d)].count < CHAN_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    header(d, w);
    w.data_valid := true;
    w.seq := side[d].next;
    if side[d].mid_tile then
      w.tile := (side[d].tx_tile + TILE_MOD - 1) % TILE_MOD;
      w.pos := 1;
      side[d].mid_tile := false;
    else
      w.tile := side[d].tx_tile;
      w.pos := 0;
      side[d].tx_tile := (side[d].tx_tile + 1) % TILE_MOD;
      side[d].mid_tile := true;
    endif;
    side[d].buffer[side[d].next].tile := w.tile;
    side[d].buffer[side[d].next].pos := w.pos;
    side[d].buffer[side[d].next].taken := false;
    side[d].next := (side[d].next + 1) % SEQ_MOD;
    push(other(d), w);
  endrule;

  rule "send replay flit"
    side[d].up & side[d].replaying & chan[other(d)].count < CHAN_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    header(d, w);
    w.data_valid := true;
    w.seq := side[d].replay;
    w.tile := side[d].buffer[side[d].replay].tile;
    w.pos := side[d].buffer[side[d].replay].pos;
    side[d].replay := (side[d].replay + 1) % SEQ_MOD;
    if side[d].replay = side[d].next then
      side[d].replaying := false;
      undefine side[d].replay;
    endif;
    push(other(d), w);
  endrule;

  rule "send idle flit"
    side[d].up & !side[d].replaying & chan[other(d)].count < CHAN_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    header(d, w);
    w.data_valid := false;
    undefine w.fresh;
    push(other(d), w);
  endrule;

  rule "replay time-out"
    side[d].up & unacked(d) > 0
  ==>
  begin
    start_replay(d);
  endrule;

  rule "retrain lanes"
    side[d].retrain & (side[d].train_sent | !TRAIN_FIRST)
  ==>
  begin
    side[d].locked := false;
    side[d].markers := 0;
    side[d].retrain := false;
    side[d].train_sent := false;
  endrule;

  ruleset refuse: boolean do
    rule "receive word"
      chan[d].count > 0
      & (!refuse | (chan[d].words[0].kind = FLIT & chan[d].words[0].data_valid))
    ==>
    var w: word_t;
    begin
      w := chan[d].words[0];
      pop(d);
      arrive(d, w, false, refuse, false);
    endrule;
  endruleset;

  -- The 16th CRC error in a row while down with the lanes locked requests a
  -- retrain. The model allows it on any corrupted word, within RETRAINS.
  ruleset garbage: seq_t; retrain: boolean do
    rule "receive corrupted word"
      chan[d].count > 0 & (HEADER_NEEDS_CRC -> garbage = 0)
      & !(BOUND_DOWN_ERRORS & !side[d].up & down_errors_left = 0)
      & (retrain -> (retrains_left > 0 & !side[d].up & side[d].locked & !side[d].retrain))
    ==>
    var w: word_t;
    begin
      w := chan[d].words[0];
      pop(d);
      if BOUND_DOWN_ERRORS & !side[d].up then
        down_errors_left := down_errors_left - 1;
      endif;
      if retrain then
        retrains_left := retrains_left - 1;
      endif;
      if !HEADER_NEEDS_CRC & side[d].up & w.kind = FLIT then
        take_ack(d, garbage);
      endif;
      arrive(d, w, true, false, retrain);
    endrule;
  endruleset;

  -- A loss of lock, or the 16th CRC error in a row, while the link is up. The
  -- lanes are retrained after the TRAIN code has left, as on any other drop.
  rule "link drop"
    drops_left > 0 & side[d].up
  ==>
  begin
    drops_left := drops_left - 1;
    drop(d);
  endrule;

  rule "guard ends"
    side[d].guard & round_trip_done(d)
  ==>
  begin
    side[d].guard := false;
    clear_echoes(d);
  endrule;

  rule "skip tile"
    side[d].up & side[d].skip > 0 & !side[d].open
  ==>
  begin
    side[d].rx_tile := (side[d].rx_tile + 1) % TILE_MOD;
    side[d].skip := side[d].skip - 1;
  endrule;

  rule "core reset"
    resets_left > 0
  ==>
  var keep: 0..CHAN_DEPTH;
  begin
    resets_left := resets_left - 1;
    if RESET_DROPS_LINK | !side[d].up then
      go_down(d);
    else
      clear_retry(d);
      mark_stale(d);
    endif;
    side[d].tx_tile := 0;
    side[d].mid_tile := false;
    side[d].rx_tile := 0;
    if RESET_GUARD then start_guard(d); endif;

    -- the receive FIFO empties, words still on the wire arrive later
    -- The dropped words have reached this die, so they count as heard.
    keep := chan[d].count;
    if keep > WIRE_DEPTH then keep := WIRE_DEPTH; endif;
    while chan[d].count > keep do
      hear(d, chan[d].words[0]);
      pop(d);
    endwhile;
  endrule;

endruleset;

-- START
startstate
begin
  for d: die_t do
    undefine side[d];
    side[d].up := false;
    side[d].locked := false;
    side[d].retrain := false;
    side[d].train_sent := false;
    side[d].markers := 0;
    side[d].phase := 0;
    clear_far(d);
    side[d].guard := false;
    side[d].heard := false;
    clear_retry(d);
    side[d].tx_tile := 0;
    side[d].mid_tile := false;
    side[d].rx_tile := 0;
    undefine chan[d];
    chan[d].count := 0;
  endfor;
  resets_left := RESETS;
  drops_left := DROPS;
  retrains_left := RETRAINS;
  down_errors_left := DOWN_ERRORS;
end;

-- PROPERTIES
invariant "window bound"
  forall d: die_t do unacked(d) <= WINDOW endforall;

invariant "settled link agrees on tiles"
  (settled(0) & settled(1)) -> forall d: die_t do side[d].tx_tile = side[other(d)].rx_tile endforall;

liveness "link settles with both ends up"
  settled(0) & settled(1);
