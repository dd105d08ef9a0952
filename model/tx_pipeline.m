-- SIZES
const
  SEQ_MOD: 8;
  WINDOW: 7;

-- RULE VARIANTS
  FIRST_READ_AT_START: false;   -- true issues the first replay read in the NAK or time-out cycle
  NEW_WAITS_FOR_READ: true;     -- false lets a new flit go while the last replay read is in flight
  MOVE_REPLAY_ON_ACK: true;     -- an acknowledgement that passes the replay pointer moves it to O

type
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..SEQ_MOD-1;
  data_t: 0..1;                 -- a new flit carries the lap of its number
  source_t: enum { IDLE, NEW, REPLAY };

var
  oldest: seq_t;
  next: seq_t;
  replay: seq_t;
  replaying: boolean;

  read_valid: boolean;          -- SRAM output holds a replay flit this cycle
  read_seq: seq_t;
  read_data: data_t;

  sram: array[seq_t] of data_t;
  lap: data_t;
  golden: array[seq_t] of data_t;      -- data of the latest new flit with this number, undefined if none since the link came up

  sent: source_t;               -- this cycle's output, for the trace
  sent_seq: seq_t;

-- PROCEDURES
function distance(first: seq_t; last: seq_t): count_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function unacked(): count_t;
begin
  return distance(oldest, next);
end;

function in_window(a: seq_t): boolean;
begin
  return distance(oldest, a) < unacked();
end;

function replay_busy(): boolean;
begin
  if NEW_WAITS_FOR_READ then
    return replaying | read_valid;
  endif;
  return replaying;
end;

-- ONE CORE CYCLE
-- Inputs are the acknowledgement fields of a good flit from the receive side,
-- the replay time-out and whether the link scheduler has a flit ready. The far
-- receiver acknowledges only flits already sent and never goes back, so ack
-- lies in O - 1 to S - 1.
ruleset ack_valid: boolean; ack: seq_t; nak: boolean; time_out: boolean; ready: boolean do
  rule "cycle"
    (!ack_valid | distance(oldest, (ack + 1) % SEQ_MOD) <= unacked())
    & (ack_valid | ack = 0)
    & (!time_out | unacked() > 0)
  ==>
  var
    write_valid: boolean;
    issue_valid: boolean;
    issue_seq: seq_t;
    start: boolean;
    sends: 0..2;
    next_before: seq_t;
  begin
    next_before := next;
    sends := 0;
    sent := IDLE;
    undefine sent_seq;

    -- output mux
    if read_valid then
      assert read_data = golden[read_seq] "replay flit carries data of another flit";
      sent := REPLAY;
      sent_seq := read_seq;
      sends := sends + 1;
    endif;

    write_valid := !replay_busy() & unacked() < WINDOW & ready;
    if write_valid then
      sent := NEW;
      sent_seq := next;
      sends := sends + 1;
    endif;

    assert sends <= 1 "two flits sent in one cycle";

    -- acknowledgement, against S before this cycle's write
    if ack_valid then
      if distance(oldest, ack) < distance(oldest, next_before) then
        assert ack != (oldest + SEQ_MOD - 1) % SEQ_MOD "repeated acknowledgement taken";
        oldest := (ack + 1) % SEQ_MOD;
      else
        assert ack = (oldest + SEQ_MOD - 1) % SEQ_MOD "new acknowledgement ignored";
      endif;
    endif;

    -- replay read
    start := nak | time_out;
    issue_valid := false;
    undefine issue_seq;
    if start & FIRST_READ_AT_START then
      if oldest != next_before then
        issue_valid := true;
        issue_seq := oldest;
      endif;
    elsif replaying then
      issue_valid := true;
      issue_seq := replay;
    endif;

    if issue_valid then
      if write_valid then
        assert issue_seq != next_before "read and write address one entry";
      endif;
      assert !isundefined(golden[issue_seq]) "replay reads an entry not written since the link came up";
      assert issue_seq != next_before "replay reads the entry of the next new flit";
    endif;

    -- sram, the read returns the entry before this cycle's write
    read_valid := issue_valid;
    if issue_valid then
      read_seq := issue_seq;
      read_data := sram[issue_seq];
    else
      undefine read_seq;
      undefine read_data;
    endif;

    if write_valid then
      sram[next] := lap;
      golden[next] := lap;
      next := (next + 1) % SEQ_MOD;
      if next = 0 then lap := 1 - lap; endif;
    endif;

    -- replay pointer
    if issue_valid then
      replay := (issue_seq + 1) % SEQ_MOD;
      replaying := replay != next;
    endif;

    if start & !FIRST_READ_AT_START then
      replaying := unacked() > 0;
      replay := oldest;
    endif;

    if MOVE_REPLAY_ON_ACK & replaying then
      if unacked() = 0 then
        replaying := false;
      elsif !in_window(replay) then
        replay := oldest;
      endif;
    endif;

    if !replaying then
      undefine replay;
    endif;
  endrule;
endruleset;

rule "link drop"
  true
==>
begin
  oldest := 0;
  next := 0;
  replaying := false;
  undefine replay;
  read_valid := false;
  undefine read_seq;
  undefine read_data;
  for i: seq_t do
    undefine sram[i];
    undefine golden[i];
  endfor;
  lap := 0;
  sent := IDLE;
  undefine sent_seq;
endrule;

-- START
startstate
begin
  oldest := 0;
  next := 0;
  replaying := false;
  undefine replay;
  read_valid := false;
  undefine read_seq;
  undefine read_data;
  for i: seq_t do
    undefine sram[i];
    undefine golden[i];
  endfor;
  lap := 0;
  sent := IDLE;
  undefine sent_seq;
endstartstate;

-- PROPERTIES
invariant "window bound"
  unacked() <= WINDOW;

invariant "replay pointer inside the window"
  replaying -> in_window(replay);

invariant "replay pointer runs only while flits are unacknowledged"
  replaying -> unacked() > 0;
