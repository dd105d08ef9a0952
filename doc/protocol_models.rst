Protocol models
===============

We check the die-to-die link protocol with two Murphi models, run by rumur.
The message model follows one link in both directions between dies A and B:
bring-up with the training pattern and its guard, go-back-N retry with the
acknowledgement piggybacked on every flit, tile resume, core resets and
corrupted words. The cycle model follows the transmit pipeline of one port
clock by clock, with the replay pointers and the replay buffer SRAM. Both take their rules from the
specification ("Link bring-up", "Tile resume after a link drop", "Retry,
receive side", "Retry, transmit side") and the interface note ("PHY lanes").

``make model`` builds and runs every check below and fails unless each one
finishes without an error inside five minutes. ``make -C model
counterexamples`` reruns the failing rule variants of the findings and fails
if a model stops finding one of them. Generated C, verifiers and traces go to
``build/model``.

Message model
-------------

Each die has a transmitter, a receiver and the bring-up state. A channel per
direction carries words in order: a marker, a link code, a tile number word
or a flit. A flit carries ``data_valid``, ``tile_start``, ``seq``,
``ack_valid``, ``ack_seq`` and ``nak`` as in the header, and its data is the
tile number and the flit's place in the tile. The environment may do any of
the following at any time:

- corrupt the word at the head of a channel, which the receiver then sees as a
  CRC error (its header is never read);
- refuse a tile start at the receiver (``rx_tile_ok`` low);
- skip a tile that lies below the resume tile;
- expire the replay time-out while flits are unacknowledged;
- reset the core of either die, which sends the pattern at once, brings that
  side down and empties its receive FIFO except for the words still on the
  wire;
- drop the link of a side that is up, which stands for a loss of lock or the
  16th CRC error in a row (at most ``DROPS`` times);
- request a retrain of a side that is down with its lanes locked, as it reads
  a corrupted word (at most ``RETRAINS`` times).

A lost NAK is a corrupted flit that carried it. Every receive is a case over
the receiver's state (searching, locked and down, up) and the word kind. The
lanes lock after two markers with only pattern words between them, and a
retrain drops the lock.

A side ends a session when its link goes down, and when it withdraws, which
means that its code changes from SEE_LOCK to LOCKED or TRAIN while its link is
down. In the model a withdrawal follows a CRC error, a received TRAIN code or
a retrain request. Every end of a session and every core reset start the guard
of "Link bring-up". A drop from up with words in flight differs from the
other ends because the far side may still be down. It can come up on this
side's last SEE_LOCK words while its own older pattern words are on their way
here. The model has no clock, so the guard is expressed by its timing assumption, with
two ghost bits on every word:

- ``guarded``, set when the word is sent during the sender's guard;
- ``echo``, set when the sender has by then heard a guarded word of the
  receiver.

A side hears a word when the word reaches its die, whether it is then taken,
corrupted or dropped from the FIFO by a core reset. A guard may end at any
moment after the far side has heard it and every word still on the way to
this side carries ``echo``. Every far word that arrives after that was sent
after the far die had received a word sent since the withdrawal, which is the
assumption, and the fixed 64 cycles of the design are one of the endings the
model allows. Both bits are cleared whenever a guard starts or ends. An
unbounded withdrawal count would leave the older words behind in the same way,
so the encoding has no modulus that could alias.

Every drop, whatever its cause, takes the path of a drop on a received code.
The retry state is cleared, the pattern restarts at the marker and the lanes
are retrained once a TRAIN code word has left. A retrain while down keeps the
pattern phase and also waits for a TRAIN code word before the lanes search
again.

A guarded side is always down. Its receive step still runs the lane search and
the CRC-error step, then returns before anything is recorded, so its code
stays LOCKED or TRAIN and neither a SEE_LOCK word nor a flit can bring it up.

A field that no rule reads in the current state is left undefined, so that
states which differ only there count once. Besides the fields of a word that
its kind does not use and the replay entries outside the window, this covers
``fresh`` on an idle flit, ``mid_tile`` while the link is down (bring-up
clears it) and ``train_sent`` while no retrain waits.

The checks are:

- Every flit taken is the next flit of the tile stream (tile start with the
  expected tile number, then the rest of that tile). This catches loss,
  duplication, reordering and tiles misaligned after a resume.
- A flit taken from the sender's current link-up epoch is in the sender's
  window, carries the data of its replay entry, and is taken once.
- No flit is released by an acknowledgement unless the far receiver took it.
- Every acknowledgement received in a good flit lies in the transmit window of
  the receiving side or at O - 1. The far die errors of the specification are
  not modelled, so any other value is an error.
- At most ``WINDOW`` flits are unacknowledged.
- When both ends are up and idle, each transmit tile number equals the far
  receive tile number.
- Liveness: from every reachable state a state is reachable in which both ends
  are up, nothing is unacknowledged or in flight and no tile is open. This
  covers deadlock, livelock of the retry, and both ends agreeing on up and
  down. The number of core resets is bounded, so after the last one the link
  must recover on its own.

Cycle model
-----------

One rule is one core cycle. Its inputs are the acknowledgement and NAK of a
good flit from the receive side, the time-out and whether the scheduler has a
flit. The far receiver only acknowledges flits already sent and never goes
back, so an acknowledgement lies between O - 1 and S - 1. The state is O, S,
the replay pointer, the replay buffer SRAM with a registered read, a lap bit
written with each new flit, and the read in flight. A link drop may happen in
any cycle.

The only stalls and bypasses are the ones the specification states: a new
flit is written at S and sent in the same cycle, new flits wait while a replay
is in progress or the window is full, and a NAK or time-out restarts the
replay from O. The checks are:

- every replay flit carries the data last written for its number, was
  written since the link came up and is never the entry of the next new flit;
- a read and a write never address the same entry in one cycle, and at most
  one flit leaves per cycle;
- at most ``WINDOW`` flits are unacknowledged, and the replay pointer stays
  inside the window;
- a new acknowledgement is always taken and a repeated one never.

Runs
----

The sizes are the smallest at which the window wraps onto itself (window one
less than the sequence modulus). Tiles have two flits and tile numbers are
counted modulo 3, the smallest modulus at which the comparison by the sign of
the difference can go either way.

.. list-table::
   :header-rows: 1

   * - run
     - model and sizes
     - states
     - time
   * - link_reset
     - message model, sequence modulo 4, window 3, data from A to B and acknowledgements both ways, one word in flight each way, two core resets
     - 1,083,681
     - 29 s
   * - link_both
     - message model, sequence modulo 3, window 2, data both ways, no core reset, no corrupted word while a side is down
     - 1,332,999
     - 32 s
   * - link_deep
     - message model, sequence modulo 3, window 2, data from A to B, two words in flight each way (one survives a reset), one core reset
     - 2,822,307
     - 92 s
   * - link_withdraw
     - message model, sequence modulo 2, window 1, data from A to B, three words in flight each way, no core reset, one corrupted word while a side is down
     - 660,481
     - 17 s
   * - link_deep_reset
     - message model, sequence modulo 2, window 1, data from A to B, three words in flight each way (one survives a reset), one core reset, no corrupted word while a side is down
     - 1,795,787
     - 51 s
   * - link_drop_guard
     - message model, sequence modulo 2, window 1, data from A to B, three words in flight each way, no core reset, no corrupted word while a side is down, one link drop from up
     - 2,133,164
     - 64 s
   * - link_down_retrain
     - message model, sequence modulo 2, window 1, data from A to B, three words in flight each way, no core reset, one corrupted word while a side is down, one retrain while down
     - 1,354,426
     - 36 s
   * - tx_pipeline
     - cycle model, sequence modulo 8, window 7
     - 8,046
     - 1 s

In the message runs corrupted words are unlimited unless the table says
otherwise. The figures are from one ``make model`` at commit e35d0b3 with
four threads on an otherwise idle machine, 6.7 minutes for all eight runs.
About four fifths of each message run's time is the liveness proof, which
rumur runs on one thread. The longest run, link_deep, takes 92 s of its
300 s limit.

The drop traces also take three words in flight each way. With two, and one
link drop, the checks pass with the drop guard turned off. The withdrawal
traces below take three words in flight as well. With two words in flight
each way, window 2, one core reset and corrupted words while down, the checks
pass with the withdrawal and drop guards turned off.

Other sizes and rule variants were run with the same Makefile and the
constants overridden, three at a time at four threads each and a 300 s limit.
None of them is among the runs of ``make model``. Two of the larger ones pass
within the limit and three do not finish.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - result
   * - link_deep_reset with DOWN_ERRORS=1 (a core reset and a corrupted word while down, three words in flight)
     - 4,722,791
     - pass in 148 s
   * - link_down_retrain with DROPS=1 (a link drop and a retrain while down, three words in flight)
     - 10,187,990
     - liveness proof not finished in 300 s
   * - link_both with RESETS=1
     - 8,515,583
     - pass in 212 s
   * - link_both with BOUND_DOWN_ERRORS=false
     - 14,155,914
     - liveness proof not finished in 300 s
   * - link_both with CHAN_DEPTH=2 DOWN_ERRORS=1
     - 44,700,000 explored
     - search not finished, 907,927 states queued at 298 s
   * - link_drop_guard with CHAN_DEPTH=2 DROP_GUARD=false
     - 230,808
     - pass in 5 s
   * - link_deep with WITHDRAW_GUARD=false DROP_GUARD=false
     - 3,260,345
     - pass in 102 s

Findings
--------

With the rules of the specification, the checks found that R1 and R3 of the
design review are caught. Believing the acknowledgement of a corrupted flit
releases a flit that B refused (B NAKs flit 0 for back-pressure, and a
corrupted idle flit from B read as ack 0 releases it), and restarting the
retry state on a core reset without a drop misaligns the tiles. Both rules
are in the specification and hold in the model.

Without rule changes 2 and 3 the bring-up fails in three ways, all through
state kept across a core reset. In each case the checks fail on a tile taken
out of order or on the tile numbers of an idle link.

Pattern words taken during the retrain
   A is reset. After its guard its retrain is still pending and its lanes are
   still locked, so it records B's receive tile number 1. B is then reset, and
   B's TRAIN code passes while A searches for the lanes. A relocks, records
   B's SEE_LOCK and resumes at tile 1, while B expects tile 0.

Far values kept across the far reset
   A holds B's receive tile number 1. B is reset and its numbers return to 0.
   A receives B's TRAIN but keeps the old number, and when B reaches SEE_LOCK
   A resumes at tile 1 while B expects tile 0.

Far values kept across a corrupted TRAIN
   B holds A's transmit tile number 1. A is reset, and both its TRAIN code and
   its new transmit tile word reach B corrupted. B resumes at tile 1 and skips
   tile 0, which A sends.

Rule change 3 only works if the far side sees the TRAIN code. If the reset
side may skip it altogether, B holds A's transmit tile number 1 when A is
reset, and A's retrain takes effect before any TRAIN code leaves. B keeps the
old number, and when both ends reach SEE_LOCK B skips tile 0, which A sends.
The pattern after a drop or a core reset therefore carries at least one TRAIN
code word (rule change 1).

Without the guard a side can go up on a flit of a far session that it has
already ended, and its acknowledgements then reach the far side's next
session. The acknowledgement check finds this in four forms, each with three
words in flight.

Withdrawal on a CRC error
   Both ends send SEE_LOCK. A's marker reaches B corrupted, so B falls back to
   LOCKED while A's SEE_LOCK and tile number words are still on their way to
   B. A goes up on B's earlier SEE_LOCK and sends flit 0, and B's LOCKED takes
   A down again. B records A's three pattern words, all sent before A went up,
   returns to SEE_LOCK and goes up on flit 0, which it takes. A relocks on B's
   pattern and goes up on B's next flit, whose acknowledgement 0 lies outside
   A's empty window.

Withdrawal on a received TRAIN
   B is reset while A sends SEE_LOCK, and B's TRAIN makes A fall back to
   LOCKED. B has by then recorded A's SEE_LOCK pattern, goes up on it and
   sends an idle flit before A's LOCKED takes it down. A records B's pattern
   words from before B went up and goes up on that idle flit, in a session
   that B has ended. The same then happens the other way round. B's TRAIN
   takes A down, B goes up on A's flit 0 of the ended session and takes it,
   and its acknowledgement 0 reaches A outside the window.

Link drop from up
   A goes up on B's SEE_LOCK and sends flit 0, then loses lock and sends its
   marker and TRAIN code, while B's pattern words from before B came up are
   still on their way to A. B comes up on A's older SEE_LOCK words and takes
   flit 0. A relocks on B's older pattern, records B's code and tile numbers
   and goes up on B's next idle flit, in the session that A's TRAIN ends. Its
   acknowledgement 0 lies outside A's empty window.

Core reset
   A goes up, sends flit 0 and is reset before B has read it, so A's marker
   and TRAIN word wait behind flit 0. A relocks on B's pattern, which B still
   sends as SEE_LOCK, and reaches SEE_LOCK itself. B goes up on flit 0 from
   before the reset and takes it, and B's acknowledgement 0 brings A up
   outside its empty window.

With the guard at every drop, the traces of a withdrawal on a CRC error and
on a received TRAIN no longer fail with only the withdrawal guard turned off,
since each of them passes through a drop from up. Their counterexample runs
therefore turn off the drop guard as well.

Without the acknowledgement check the other checks find the same sessions,
as tile numbers that disagree on the idle link or, when A has already sent its
new flit 0 as B's next acknowledgement 0 arrives, as a flit released that B
never took. With the guard a side records nothing until the far die has
received one of its words sent since the withdrawal or the reset. By then the
far session that the withdrawn SEE_LOCK or the reset left behind has ended,
and none of its words can bring the side up.

The cycle model found one gap. If "replay in progress" ends when the last
replay read is issued, a NAK arrives in the cycle that sends flit 0, the read
of entry 0 is issued next, and in the cycle after both the read data and a
new flit 1 are due on the same launch flops. The replay has to count as in
progress until its last flit has left the SRAM output (rule change 5).

Nothing else failed. In particular a replay read and a new write never meet
on one entry, whether the first replay read is issued in the NAK cycle or the
cycle after. In the cycle model an acknowledgement that passes the replay
pointer is safe whether the pointer is moved to O or the released flits are
resent, but resending them costs extra NAKs at the receiver.

Rule changes
------------

These rules are checked in the model and are part of the specification.
Rules 1 to 4 and 14 are in "Link bring-up", the rest in the retry sections.

1. After a drop, or a core reset that meets a running core, the pattern
   starts with the marker, and at least one code word with TRAIN is sent
   before the code changes.
2. A side records the far code and tile numbers only while it sends LOCKED or
   SEE_LOCK. Pattern words received while it sends TRAIN are ignored.
3. A received TRAIN, or a CRC error while the link is down, clears the
   recorded far code and tile numbers. A side sending SEE_LOCK then falls back
   to LOCKED, which takes the far side down again if it has already come up.
4. "Sending SEE_LOCK" means that the side's code is SEE_LOCK before the word
   is received. A SEE_LOCK word that completes the side's own conditions does
   not also bring the link up. The next SEE_LOCK or flit does.
5. A replay is in progress from the NAK or time-out until its last flit has
   been sent, including the cycle in which the last read's data leaves the
   SRAM. New flits wait for it.
6. A NAK or time-out that finds nothing unacknowledged (after taking the NAK's
   acknowledgement) starts no replay. Otherwise the replay covers O to S - 1
   with S after the current cycle's write, so a new flit sent in the NAK cycle
   is replayed too.
7. An acknowledgement that passes the replay pointer moves it to O, and one
   that leaves nothing unacknowledged ends the replay.
8. The window test of an acknowledgement uses S before the current cycle's
   write.
9. A replay flit's header carries the current ``ack_valid``, ``ack_seq`` and
   ``nak``, not the ones sent with the original flit.
10. A link drop cancels a replay read in flight.
11. Two NAKs raised before the next flit leaves are sent as one ``nak`` bit.
12. A good flit received while the link is down and the code is not SEE_LOCK
    is dropped, and its acknowledgement fields are ignored.
13. Tiles still to be skipped when the link drops are forgotten, and the next
    bring-up computes R again. This is safe because the far transmit number is
    at least the old R.
14. A side that ends a session, by a drop of its link or by ceasing to send
    SEE_LOCK while its link is down, and a side after a core reset, records
    nothing of the far side for a guard longer than the round trip to the far
    die and back (64 core cycles). A retrain request while down is one way of
    ceasing to send SEE_LOCK.

A further point is not checked by the models. After a core reset on one die
its tile numbers restart at 0 while the far die's keep counting, so the resume
rule may skip or drop up to 2,047 tiles. The specification therefore treats a
core reset as a restart of the exchange ("Tile resume after a link drop").

Testbench tests
---------------

Each trace above should become a bench test, in addition to the runs named
for R1, R3 and R13 in the design review:

- a far core reset within a few cycles of link-up, with the first flit still
  in flight (core reset);
- a CRC error on a far pattern word while the design sends SEE_LOCK, with the
  far SEE_LOCK and tile number words and the far die's first flit right
  behind it (withdrawal on a CRC error);
- a far core reset while the design sends SEE_LOCK (withdrawal on a received
  TRAIN);
- a far core reset while the design is retraining after a drop, with the far
  die's receive tile number already recorded (pattern words taken during the
  retrain);
- a far core reset while the link is down and both sides have exchanged tile
  numbers (far values kept across the far reset);
- the same with bit errors on the TRAIN code word and the tile number word
  that follows the reset (far values kept across a corrupted TRAIN);
- a NAK in the cycle that sends a new flit with nothing else unacknowledged,
  with the scheduler ready again right at the end of the replay (cycle model
  trace), checking that one flit leaves per cycle and that flit 0 is resent.

Every test checks that the tile numbers of both ends agree after the link
comes up and that no tile is delivered twice or out of order.

What the models leave out
-------------------------

- Sizes: 2 flits per tile instead of 128, sequence numbers modulo 2 to 4
  (message model) and 8 (cycle model) instead of 64, tile numbers modulo 3
  instead of 4,096, and at most three words in flight each way.
- The count of 16 CRC errors. A drop from up and a retrain while down are
  nondeterministic events, each bounded to one per run, and no run has both.
  A retrain is only requested as a corrupted word is read.
- A loss of lock while the link is down, the emptied crossing FIFO after
  ``rx_rst_n``, and words lost by a crossing FIFO overflow. A lock loss while
  up keeps the lanes locked until a TRAIN code word has left, as on any other
  drop, so words received in that time are ignored rather than searched. A
  corrupted word only becomes a CRC error, never another valid pattern word.
- Bit and word alignment of the lanes. Lock is two markers with only pattern
  words between them.
- Timing. Either side of the message model may send or stay silent at will,
  so the PHY's one word per cycle enters only through rule change 1 and the
  guard's timing assumption. The lane, capture and FIFO latencies are not
  modelled, and whether 64 cycles exceed the round trip is taken from the
  specification, not checked. The time-out count is replaced by a time-out
  that may expire whenever flits are unacknowledged.
- A core reset retrains the lanes in the model. The design keeps lock and
  relies on the reset of the crossing FIFO, which the model covers only
  through the stricter retrain.
- Far die errors. Both dies keep the protocol, so an acknowledgement outside
  the window, a tile start taken inside an open tile and a flit taken outside
  a tile are failures of the model, not cases that it answers.
- The descriptor queue, the slot states and the rule on a change of g. They
  appear only as tile starts that the receiver may refuse at any time.
- In the cycle model the receive side, the header and the CRC. Its inputs are
  any acknowledgement between O - 1 and S - 1, any NAK and any time-out.
- Data in both directions is checked only with one word in flight each way,
  without core resets and without corrupted words while a side is down. Every
  other message run carries data from A to B, with acknowledgements both ways.
- No run with three words in flight has a window above 1, and no run
  with three words in flight combines two of a core reset, a corrupted word
  while a side is down and a link drop from up. The table of other runs
  above gives the two such combinations that were tried.
