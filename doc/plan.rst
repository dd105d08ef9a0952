Gamboge-IDX specification
=========================

Gamboge-IDX moves polynomial coefficients between the 16 chiplets of an FHE
accelerator. Each chiplet holds one sixteenth of every polynomial as 32-bit
RNS residues, and the chiplets form a four-dimensional hypercube with one
die-to-die port per dimension. The unit runs the global transpose of four-step
NTTs and the Galois index scatter as all-to-all transfers.

Each port sends and receives one 128-bit flit (four coefficients) per core
cycle, so the unit moves 16 coefficients per cycle and a tile of 2,048
coefficients takes 128 cycles. The receive side places each coefficient by the
index law into a two-tile reorder buffer, which the scratchpad drains in
coefficient order. The transmit side splits scratchpad beats into flits and
sends them over the four links with go-back-N retry.

The design has two levels. The port partition ``idx_port`` is hardened once and
placed four times (``u_port0`` to ``u_port3``). The top ``gamboge_idx`` holds
the write crossbar, the reorder buffer, the read rotator, the link scheduler
and the register port. Ports and registers are listed in the interface note.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source and relation
   * - core_clk
     - 1.0 ns
     - chiplet PLL, main clock of both levels
   * - rx_clk0 to rx_clk3
     - 1.0 ns
     - forwarded by each far die, asynchronous to core_clk and to each other
   * - tx_clk0 to tx_clk3
     - 1.0 ns
     - core_clk through a clock gate on the launch row, forwarded with the data
   * - reg_clk
     - 4.0 ns
     - chiplet management, asynchronous, top only

The chiplets share the package reference clock, so each rx_clk has core_clk's
frequency and an unknown, slowly moving phase, which the crossing FIFO absorbs.
There are two modes: ``func`` and ``shift`` (scan shift, every clock at 10 ns).
Uncertainty is 30 ps for setup and 10 ps for hold in both. Timing is signed off
at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Tiles and the index law
-----------------------

A polynomial of degree N (2,048 to 65,536, a power of two) is split into
M = N / 2,048 tiles. Tile c (0 to M-1) is the residue class of source indices
s with s mod M = c, in the order s = c + M j for element j = 0 to 2,047.

A tile is described by its descriptor (c, g, N, q), where g is an odd Galois
element below 2N and q the modulus. Element j has destination d = s g mod 2N.
Writing c g = q0 M + r with 0 <= r < M, the destination lies in tile r at
position

    x = (q0 + g j) mod 4,096

where x >= 2,048 means d >= N. The coefficient then goes to position x - 2,048
and is negated modulo q (q - v for v > 0, and 0 stays 0). Inputs are taken to be
below q. Only g mod 4,096 and q0 mod 4,096 affect the placement.

The receive side stores element j at position y = (g j) mod 2,048, which leaves
out the tile constant q0, and negates it where x >= 2,048. The drain adds q0
back: egress position x of the tile is read from stored position
y = (x - q0) mod 2,048. The destination tile number r is software's concern;
the unit does not use it.

Element j of a tile travels as coefficient k of flit t of port p, with
j = 16 t + 4 p + k. Every port sends its 128 flits of a tile in order.

Descriptors
~~~~~~~~~~~

Software writes ``DESC_G``, ``DESC_Q`` and ``DESC_TILE`` and pushes the
descriptor with ``DESC_PUSH`` into a queue of four entries. Receive tiles take
descriptors from the queue in order, one per tile. The top computes
q0 = floor(c g / M) mod 4,096 when the descriptor is pushed.

A tile's descriptor is frozen once, when the first port starts or skips that
tile, into an entry that belongs to the tile's slot. Every port and the drain
take g, q and q0 from that entry, so ports that start the tile at different
times, or after software has pushed further descriptors, still agree.

Two lanes never meet on one bank in a cycle as long as every port writes with
the same g (see the write crossbar). A tile whose g differs from the previous
tile's is therefore started by a port only after every port has finished the
previous tile. Until then its tile start is refused.

Receive path (idx_port)
-----------------------

Lane capture and deskew
~~~~~~~~~~~~~~~~~~~~~~~

The 160 capture flops take ``rx_data`` on the rising edge of rx_clk. Each lane
keeps the current word and the three before it, and its deskewed word is a
16-bit window of that history at a delay of 0 to 47 bit times. A lane may
arrive up to 31 bit times later than the earliest lane of its port. The delay
range is wider than the skew because the latest lane's own bit phase (0 to 15)
adds to the largest spread, 31 + 15 = 46.

After ``rx_rst_n`` is released, and after each retrain request from the core
side, the receiver searches for the marker word of the training pattern. It
finds each lane's bit phase from the 16 ones of the marker (where bit errors
make a longer run of ones, from the earliest 16 of them), then aligns the
lanes by word so that all ten show the marker in the same cycle and the ten
delays span at most 31 bit times. The span rule matters because the pattern
repeats every 64 bits, so for a spread of 17 bits or more a second alignment,
with the late lane matched to the early lane's next marker, also fits in the
0 to 47 range. That alignment spans at least 33 bits and puts data words one
pattern period apart. The lanes are
locked once the aligned marker has been seen on all ten lanes in two
consecutive pattern periods. With a clean pattern, lock follows within 64
rx_clk cycles of the start of the search. Delays stay constant while locked.
Lock is lost only by rx_rst_n or a retrain request.

Bit errors in the markers during the search can lock a lane at a wrong bit
phase or word delay: a marker with its first bit inverted, followed by a code
word, shows 16 ones that end one bit late, and two such periods pass the
check. Every word read after such a lock is a CRC error, so the core side
requests a retrain after 16 consecutive CRC errors while the link is down, as
it does while the link is up (Link bring-up), and the next search on the clean
pattern finds the right phase.

Crossing FIFO
~~~~~~~~~~~~~

Once the lanes are locked, every deskewed 160-bit word is written into the
crossing FIFO, one per rx_clk cycle. The FIFO has 6 entries in flops, with
pointers counting modulo 12 in a Gray code and two-flop synchronizers each way.
The core side reads whenever the FIFO is not empty and never stalls it. A word
that finds the FIFO full, as the write side sees it, is lost and recovered by
retry.

A Gray code of even length serves, so the depth need not be a power of two.
The pointers count 0 to 11 and are coded as the 4-bit reflected Gray codes of
2 to 13, whose first and last differ in the top bit only.
Each side decodes the other's synchronized pointer to its count. The FIFO
is empty when the two counts are equal and full when they differ by 6
modulo 12. The usual test on the top two Gray bits does not hold for this
code.

The depth is the least that never refuses a word at full rate. Let a word be
written at rx_clk edge t and let core_clk edges fall at t + f + n, with the
phase f between 0 and 1. The read pointer's synchronizer takes the write at
t + f and t + f + 1, and the word is read at edge t + f + 2. The write side's
synchronizer takes that read at t + 3 and t + 4, so the write at t + 5 is the
first to see the entry free. Writes t to t + 4 see it occupied, so the write
side finds at most 4 entries taken before a write. A synchronizer whose first
stage resolves late adds one cycle. On the core side that happens only for f
near 0, when the write pointer changes just before the core edge, and on the
rx side only for f near 1, when the read pointer does. One phase cannot do
both, so the worst case is 5 entries taken, and 6 entries never refuse a word
at a steady phase. Five would refuse words at the late phases. The core side
holds a word for at most 3 core cycles, so the storage never holds more than
4 words.

The phase moves slowly, and the FIFO never runs empty while the lanes stay
locked, so the phase history counts as well. A link that locks with one
synchronizer late and whose phase then moves by most of a cycle in the
direction that delays the other can see 6 entries taken, and one word is
refused. Six entries therefore absorb up to about 0.9 ns of phase movement
after lock, and each further cycle of movement in that direction costs one
refused word, which retry recovers. A deeper FIFO only moves that bound by
a cycle an entry.

A reset of either side empties the FIFO on both sides. The other side's
pointers are reset through a reset synchronizer in its own domain. Deskew
settings are never reset from the core side.

Word classification
~~~~~~~~~~~~~~~~~~~

Each word read from the FIFO is checked in one core cycle. A word whose CRC
matches is a flit. A word whose ten lanes all carry the same valid pattern word
is a pattern word. Any other word is a CRC error.

Link bring-up
~~~~~~~~~~~~~

Each port's link is down after a core reset, after a far core reset, after its
lanes lose lock and after 16 consecutive CRC errors. While it is down the
transmitter sends the training pattern, whose link code is:

- TRAIN while this side's lanes are not locked, or a retrain is pending
  (after a link drop, or after 16 consecutive CRC errors while the link is
  down and the lanes are locked);
- LOCKED once they are, until the far side's code LOCKED or SEE_LOCK and both
  of its tile numbers have been received since the link went down;
- SEE_LOCK after that.

The link goes up when this side is sending SEE_LOCK and either receives
SEE_LOCK, or receives a flit with a good CRC. Sending SEE_LOCK means that the
code was SEE_LOCK before the word arrived, so a SEE_LOCK word that completes
this side's own conditions does not also bring the link up. The flit that
brings the link up is processed as the first flit. A good flit received while
the link is down and the code is not SEE_LOCK is dropped, with its
acknowledgement fields. Once up, only a received TRAIN or LOCKED code takes
the link down. SEE_LOCK, marker and tile words received while up are ignored,
since the far side sends them until it has seen this side's SEE_LOCK.

The far side's code and tile numbers are recorded only while this side sends
LOCKED or SEE_LOCK, and pattern words received while it sends TRAIN are
ignored. A received TRAIN code, or a CRC error while the link is down, clears
the recorded code and tile numbers, so a side sending SEE_LOCK falls back to
LOCKED. That takes the far side down again if it has already come up. After a
drop, or a core reset that meets a running core, the pattern starts with the
marker, and at least one TRAIN code word is sent before the code changes. At
power-up the pattern can start at any of its four words, and its tile numbers
are undefined until the second cycle of the reset (see the interface note,
Resets). Without these rules a side
could resume with tile numbers recorded before the far die's reset, from
words still in flight during its own retrain, or across a corrupted TRAIN
word, and the two ends would resume at different tiles.

A side that ends a link session may have far pattern words still on their
way that the far side sent before it came up on this side's last SEE_LOCK
words. A side ends a session when its link goes down (a received TRAIN or
LOCKED code, 16 consecutive CRC errors, a loss of lock), and when it stops
sending SEE_LOCK while its link is down (a CRC error, a received TRAIN code, a
loss of lock, a retrain request), since its last SEE_LOCK words may already
have brought the far side up. The far side then sends flits of a session that
this side's next LOCKED or TRAIN code word ends. For 64 core cycles from the
end of a session, and for 63 cycles after a core reset, the side therefore
marks none of the far code and tile numbers as received, so it sends no
SEE_LOCK and cannot come up.

The guard must be longer than the round trip from the end of a session to the
arrival at this side's link logic of a far pattern word that the far side sent
after it received this side's first word since then. Between two of these
units that round trip is:

- up to 2 cycles until the first code word after the end leaves the link
  logic (the pattern restarts with the marker after a drop);
- about 22 cycles through both units' transmit and receive paths (lanes,
  capture and crossing FIFO each way);
- the PHY and package delay, which the interface note (PHY lanes) allows to
  be up to 16 cycles each way, 32 in all.

That is 56 cycles at most, 8 inside the guard. A far die of another design
keeps the protocol with this guard when its own transmit and receive paths
add no more than these units' own, or when the PHY and package delay is
shorter by what they add.

Every far pattern word recorded after the guard was then sent after the far
side had received a word that this side sent since the end of the session. A
far side that was up by then sends no pattern word until its session has
ended, and one that was still down can no longer come up on the ended
SEE_LOCK, so no flit of such a session can bring the link up. A far session
that survives because each LOCKED code word was corrupted on the way still
ends, since this side keeps sending LOCKED until it records a far pattern
word.

While the link is down and the lanes are locked, 16 consecutive CRC errors
request a retrain of the lanes, as they take the link down while it is up. A
clean far die sends only valid pattern words and good flits, so such a run
means that the lanes locked at a wrong bit phase or delay (Lane capture and
deskew). A flit or a valid pattern word restarts the count, so occasional bit
errors while a link trains cause no retrain. A retrain while this side sends
SEE_LOCK ends a session like any withdrawal, and starts the guard.

A core reset keeps lane lock, so after it the side sends LOCKED at once
rather than retraining. What keeps the far die's older pattern words from
being recorded then is the core reset of the crossing FIFO, which drops every
word received before and during the 16-cycle minimum reset. The protocol
models retrain on a core reset instead, which is the stricter case.

Going up on SEE_LOCK alone would let the two ends disagree. A side that goes up
on the far LOCKED code could miss the far side's last pattern word and keep the
far side down, or be dropped again by pattern words still in flight after the
far side had already advanced its sequence numbers.

When the link goes down, both directions' retry state returns to sequence 0,
the replay buffer is emptied, a partial receive tile is aborted (its unwritten
flits counted as written and the tile marked as having lost flits), and the
core side requests a retrain of the lanes. The retrain request is a level that
the rx side sees through a synchronizer. It is held until the synchronized lock
status has fallen, and the TRAIN code is sent meanwhile.

Tile resume after a link drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flit header carries no tile number, so the two ends agree on one while the
link is down. Each side counts tiles with 12-bit numbers from its core reset:

- the transmit tile number is the number of the next tile start that the port
  will take from the link scheduler;
- the receive tile number is the number of the next tile that the port will
  start or skip.

Both are sent in the training pattern. While the link is down the transmitter
takes no flits from the scheduler, so both numbers stay constant. When the link
comes up, each side computes the resume tile R as the later of the transmit
side's and the receive side's numbers, comparing modulo 4,096 by the sign of
the difference. The transmitter drops the rest of a tile it was sending and
every tile numbered below R, and sends from the tile start of tile R on. The
receiver skips each tile numbered below R, which counts that port's share of
the tile as written and lost, and then starts tile R normally. Its first skip
can come in the cycle in which the link comes up, and the transmitter still
sends a pattern word in the next cycle, so the last pattern word before the
first flit may carry a receive number already advanced towards R.

This keeps every later tile aligned on all four ports. A tile that lost flits
is still drained whole, so the egress stream keeps its 128-beat framing, and the
loss is counted in ``TILE_STATUS``. Tiles still to be skipped when the link
drops again are forgotten, and the next bring-up computes R afresh, which is
safe because the far transmit number is at least the old R.

A core reset of one die restarts its tile numbers at 0 while the far dies keep
theirs, so the resume rule can skip up to 2,047 tiles on either side. A core
reset is therefore a restart of the exchange: software resets or drains every
die of the exchange before it pushes new descriptors, and the unit only
guarantees that no tile is taken twice or out of order.

Retry, receive side
~~~~~~~~~~~~~~~~~~~

The receiver keeps the expected sequence number E, starting at 0.

- A flit with a bad CRC is dropped and NAKed, unless a NAK is already
  outstanding.
- A data flit with a good CRC and seq not equal to E is dropped and NAKed,
  unless a NAK is already outstanding.
- A data flit with seq = E is taken, and E advances. The outstanding NAK is
  cleared. A tile start is refused instead while a tile is open, while tiles
  remain to be skipped, within five cycles of the port's last tile pulse, or
  unless ``rx_tile_ok`` has been high for three cycles (see the inputs from
  the top). A refused start is dropped and NAKed, even with a NAK
  outstanding, so that each replay of it is answered, and E and the
  acknowledged number stay as they were.
- A taken data flit that is not a tile start while no tile is open is
  discarded after being taken (a framing error). A tile closes after its 128th
  flit.

The acknowledgement fields of every flit with a good CRC are passed to the
transmit side, whether its data are taken or not. Every flit sent carries
``ack_valid`` (set once a flit has been taken since the link came up),
``ack_seq`` = E - 1, and ``nak`` once for each NAK.

Far die errors
~~~~~~~~~~~~~~

A far die that keeps the protocol never sends the cases below, but a faulty
one can, and the unit answers them in a defined way without losing its own
state:

- A tile start taken in order while a tile is open aborts the open tile. Its
  unwritten flits are counted as written and lost, as after a link drop, and
  the tile start itself is dropped and NAKed, so that its replay starts the
  new tile once the abort has reached the top.
- A data flit whose sequence number lies outside the window, that is anywhere
  but E, is dropped and NAKed as any out-of-order flit. It never moves E.
- An acknowledgement outside the transmit window is ignored, and a NAK with
  it still starts a replay from O.
- A data flit that is not a tile start while no tile is open is taken and
  discarded, as stated above.

Retry, transmit side
~~~~~~~~~~~~~~~~~~~~

The transmitter keeps the oldest unacknowledged number O, the next new number
S and the replay pointer. At most 63 flits are unacknowledged.

- A new flit from the scheduler is written into the replay buffer at S with its
  tile start bit, sent, and S advances. New flits are sent only while fewer than
  63 are unacknowledged and no replay is in progress. Otherwise, and when there
  is nothing to send, an idle flit is sent.
- An acknowledgement a is taken when it lies in the window, that is when
  (a - O) mod 64 < (S - O) mod 64. O then becomes a + 1. Any other
  acknowledgement is ignored.
- A NAK first takes its acknowledgement as above, then starts a replay from O.
- A replay also starts when flits are unacknowledged and the time-out count
  exceeds ``REPLAY_TIMEOUT``. The count is 0 in the cycle after each
  acknowledgement progress, each replay start and each first flit into an
  empty window, and rises by one a cycle from there.
- A replay resends O to S - 1 in order from the replay buffer, then new flits
  follow. A NAK or time-out during a replay restarts it from O.
- A replay is in progress from the NAK or time-out until its last flit has
  been sent, including the cycle in which the last read's data leaves the
  SRAM, and new flits wait for it. Otherwise a replayed flit and a new flit
  would be due on the launch flops in the same cycle.
- A NAK or time-out that finds nothing unacknowledged, after taking the NAK's
  acknowledgement, starts no replay. Otherwise the replay covers O to S - 1
  with S taken after the current cycle's write, so a new flit sent in the NAK
  cycle is replayed too.
- The window test of an acknowledgement uses S before the current cycle's
  write. An acknowledgement that passes the replay pointer moves the pointer
  to O, and one that leaves nothing unacknowledged ends the replay.
- A replayed flit carries the current ``ack_valid``, ``ack_seq`` and ``nak``,
  not those sent with the original. Two NAKs raised before the next flit
  leaves are sent as one ``nak`` bit. A link drop cancels a replay read in
  flight.

The replay buffer has 64 entries of 129 bits in three 64x64 two-clock SRAMs,
both clocks on core_clk. The SRAM read takes one cycle. A replay read and a new
write never address the same entry in one cycle, because a replay reads only
entries below S and the new write goes to S.

The bring-up and retry rules above are model-checked in Murphi at the
smallest sizes at which requests collide. The note "Protocol models" gives the
models, their sizes, what they leave out and the traces that led to the rules
on recorded far values, the TRAIN word after a reset and the end of a replay.
``make model`` runs them.

Index unit
~~~~~~~~~~

At a tile start the port latches the frozen descriptor (g mod 4,096, q0, q)
and counts flits t from 0. For coefficient k it computes w = g (16 t + 4 p + k)
mod 4,096 incrementally (adding 16 g per flit), the stored position
y = w mod 2,048, and the negation flag (q0 + w) mod 4,096 >= 2,048. The second
stage negates, and the result leaves the partition from registers. Two stages.

Inputs from the top
~~~~~~~~~~~~~~~~~~~

The configuration and slot-control inputs (``cfg_timeout``, ``rx_tile_ok``,
``rx_desc_g``, ``rx_desc_q0`` and ``rx_desc_q``) come from registers in the
top's register file and slot control, which lie up to about 300 um away, and
they are registered again in the partition next to their pins. The top's wire
then has a cycle of its own, and the partition's core_clk input budget holds
no logic. The cycle is allowed on each of them:

- ``cfg_timeout`` is a setting. A write of ``REPLAY_TIMEOUT`` takes effect one
  cycle later than before, which no rule depends on.
- ``rx_tile_ok`` and the descriptor are read only at the partition's tile
  pulses (start or skip). The top holds its answer low in the cycle after
  it sees a pulse and gives the new answer a cycle later, the boundary
  register adds one cycle, and the index unit reads the descriptor two
  cycles before a start. The partition therefore keeps its tile pulses five
  cycles apart and takes a tile start only when ``rx_tile_ok`` has been high
  for three cycles. The boundary register delays the answer and the
  descriptor alike, so three cycles still cover the descriptor stage. A tile start that comes earlier is dropped and NAKed, as any
  refused start. Tile starts of one port are 128 flits apart in normal
  traffic, so only skips and refused starts see the longer spacing.

The transmit flit inputs are not registered again. They leave the
scheduler's registers in the column above the partition, and
``tx_flit_ready`` is registered in the partition with four entries free, so
no path there needs the extra cycle. Every output to the top leaves the
partition from a register.

Transmit path (idx_port)
------------------------

The framer adds the header and CRC to each flit and hands the 160-bit word to
the launch flops, which drive ``tx_data`` with no logic after them. While the
link is down the framer sends the training pattern instead. A core reset forces
the pattern from its first clock edge.

``tx_clk`` is core_clk through the clock gate ``tx_clock_gate``, placed in the
middle of the launch row on the launch flops' leaf net, followed by a delay
matched to the launch flop's clock-to-output at SS and FF. The gate's enable is
held high in function, since the far die needs the clock during our resets too.

Top (gamboge_idx)
-----------------

Write crossbar
~~~~~~~~~~~~~~

With y = (g j) mod 2,048 and j = 16 t + 4 p + k, coefficient k of port p always
goes to bank y[3:0] = (g (4 p + k)) mod 16, which depends on g alone. Within a
flit the four coefficients differ in y[1:0]. Stage 1, one per port, sorts its
four coefficients into four slots by y[1:0]. Stage 2, one per bank group
(group y[1:0] holds banks y[1:0], +4, +8, +12), is a 4x4 crossbar by y[3:2].
Each stage ends in registers, and the write into the SRAM follows in the next
cycle.

Reorder buffer
~~~~~~~~~~~~~~

Sixteen 128x64 two-clock SRAMs with bit write mask, both clocks on core_clk.
Stored position y of the tile in slot s is in bank y[3:0], word {s, y[10:5]},
half y[4] (the low half is bits [31:0]). Row r of a slot is the 16 positions
16r to 16r+15, in half r mod 2 of word r/2 in every bank.

Tile i (counted from the core reset in descriptor order) uses slot i mod 2.
A slot is free, filling, readable, or draining. It is claimed (free to filling)
by the first start or skip of its tile, which freezes the descriptor. It
becomes readable when all four ports have written, or been counted for, all 128
of their flits. It is free again when the drain has read its last beat.

A port may start or skip tile i when the slot of tile i is free and the
descriptor queue is not empty, or the slot already holds tile i, and in both
cases when tile i's g equals tile i-1's or tile i-1 is no longer filling.

Drain and read rotator
~~~~~~~~~~~~~~~~~~~~~~

The drain reads tiles in order, 128 beats each. Egress beat b carries output
positions 16 b + k on lanes k = 0 to 15. Position x is stored at
y = (x - q0) mod 2,048, so lane k reads bank (k - q0) mod 16 at the word and
half of y. With q0 = 16 a + r0, lanes k >= r0 read row b - a and lanes k < r0
read row b - a - 1 (rows modulo 128). Each bank is read once per beat.

The SRAMs do not promise read data from a word that is written in the same
cycle, even under a mask, and rows 2m and 2m+1 share every word. The drain
therefore reads a row only when both rows of its word pair are complete, after
which no write reaches that word until the slot is free. A tile with
g mod 4,096 = 1 places like g = 1, and its row pair m is complete when every
port has written at least 2m + 2 flits. For a tile with any other g mod 4,096
the drain waits until the tile is readable, since the rows of most such tiles
complete only near the end of the fill.

The drain's pipeline has three steps, one cycle each. The read is issued to
the sixteen banks. Stage B registers each bank's read data after selecting
the half that its lane needs, so it holds sixteen 32-bit coefficients in bank
order and lies in the bank's own column. Stage A rotates them by r0 into lane
order and writes the beat into the egress buffer. Only the selected halves
cross between columns, 512 bits where the raw reads were 1,024.

Egress buffer
~~~~~~~~~~~~~

``sp_out_ready`` arrives 400 ps into the cycle, and the read enables of the
sixteen banks lie across the whole band, so the ready never reaches the read
enables in the same cycle. The egress buffer holds four beats in flops.
``sp_out_data`` and ``sp_out_valid`` come from the buffer's head entry, which
a registered read pointer selects, and ``sp_out_ready`` only moves the read
pointer and the count of beats held or on their way. Each column keeps its
own copy of the read pointer for the lanes above it. The drain issues a read
when that count is below four, so a beat always finds a free entry, and the
pipeline never stalls.

The depth follows from the read latency. A read issued at edge n, when the
bank takes its address, is registered by stage B at edge n + 1 and written
into the buffer at edge n + 2, is shown on ``sp_out`` in the following cycle
and leaves at edge n + 3 if the scratchpad is ready. The count counts it
from edge n to edge n + 3, so with the scratchpad always ready the count
that the drain reads holds three beats, and a fourth entry lets the drain
issue in every cycle. A beat enters the buffer at the edge where the former
stage A register loaded it, so the drain's latency, and with it the
turnaround, is unchanged. When the scratchpad holds ``sp_out_ready`` low, at
most four beats wait in the buffer, the drain stops issuing, and it resumes
in the cycle after the count falls below four.

Link scheduler
~~~~~~~~~~~~~~

The scheduler takes an ingress beat when every port can take a flit and no gap
is running, and gives slot p of the beat to port p. It counts 128 beats per
tile, marks flit 0 of each tile as a tile start, and after the last beat of a
tile holds ``sp_in_ready`` low for ``TX_GAP`` cycles.

For a transpose (g = 1) rows complete in output order and the drain follows
one or two rows behind, so a slot is free soon after its last write and tiles
follow with no gap. For any other g a slot becomes readable only after its
last write. Tile i fills from cycle T to T + 128, is readable at about
T + 128 + 12 and drained 128 cycles later, at T + 268 plus the drain's three
cycles of latency, so the slot is free at about T + 271. The top's answer
register loads at T + 272 and the partition's boundary register at T + 273,
and with rx_tile_ok high for three cycles a start is taken from T + 275.
Tile i+2 reuses the slot and starts at T + 2 (128 + G) for a gap G, so
G >= 10 avoids refusing its tile start. We program G = 16 for a Galois
scatter, which leaves 12 cycles for phase differences between the four far
dies, and G = 0 for a transpose.

Register port
~~~~~~~~~~~~~

``csr_req`` is registered in reg_clk and synchronized into core_clk, where the
registers live. The core side performs the access, holds the read data in a
core register, and raises an acknowledge that is synchronized back into
reg_clk, where ``csr_rdata`` is registered from the held data and ``csr_ack``
rises. After ``csr_req`` falls the core side lowers its acknowledge. Address
and data cross held by the handshake.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - rx_clk FIFO write pointer
     - core_clk
     - Gray code, two-flop synchronizer
   * - core_clk FIFO read pointer
     - rx_clk
     - Gray code, two-flop synchronizer
   * - FIFO storage
     - core_clk
     - qualified by the synchronized write pointer
   * - lane lock
     - core_clk
     - two-flop synchronizer
   * - retrain request
     - rx_clk
     - two-flop synchronizer, level held until lock falls
   * - csr request and acknowledge
     - reg_clk and core_clk
     - four-phase handshake, data held by it
   * - every reset input, and each FIFO side's reset into the other side
     - its domain
     - reset synchronizer

Synchronizers, reset synchronizers, clock gates and SRAMs each sit behind a
wrapper (``cdc_sync``, ``reset_sync``, ``clock_gate``, ``replay_ram``,
``reorder_ram``).

Resets
------

Each clock domain has its own reset input, asserted asynchronously and
released through a reset synchronizer in that domain. Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
effect and minimum length of each reset alone are given in the interface note.

The minimum lengths cover what each reset must clear. A core reset must reach
the rx side of all four FIFOs through their reset synchronizers (three rx_clk
cycles) and hold the pattern long enough for a far receiver to see at least one
whole TRAIN period (four cycles), so 16 core cycles leave margin for both. An
rx reset must clear a three-stage deskew history and the FIFO's core side,
within 16 rx_clk cycles. A register port reset must outlast the acknowledge's
return through its synchronizer, about three core cycles and two reg_clk
cycles, so four reg_clk cycles suffice.

Throughput and turnaround
-------------------------

Within a tile each port writes one flit per cycle, so a tile takes 128 cycles.
The budget from the rx_clk edge that captures a tile's last flit until the tile
is readable, in core cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - capture and deskew into the FIFO
     - 2
   * - pointer synchronizer, with up to one cycle of phase
     - 3
   * - FIFO read, CRC and sequence check
     - 1
   * - index unit and partition output register
     - 2
   * - crossbar stages 1 and 2
     - 2
   * - SRAM write
     - 1
   * - tile count and readable flag
     - 1
   * - total (the specification allows 15)
     - 12

The testbench sees readability at the ports only, through the tile's last
egress beat. With the scratchpad always ready and g = 1 that beat needs the
last row pair, so it appears on ``sp_out`` when the tile is readable plus the
drain's three cycles. The drain takes its row-pair flag from the flit counts
in the same edge as the SRAM write, one cycle ahead of the readable flag, and
beats 126 and 127 leave one cycle apart, so the figure comes to 15 by this
budget, at the bound.

Figures
~~~~~~~

The testbench's sustained workload is a transpose (g = 1) on all four ports at
full rate with the scratchpad always ready. It prints ``FIGURE tile_interval N``,
the core cycles from the first to the last of at least 16 tiles' last egress
beats divided by the number of intervals and rounded (128 is the
specification's), and ``FIGURE turnaround_cycles N``, the largest number of
core_clk rising edges from the rx_clk edge that captures a tile's last flit on
its last port to the core_clk edge after which that tile's last egress beat is
on ``sp_out`` with ``sp_out_valid`` high (at most 15). The tile is readable
before that edge, so the figure bounds the turnaround from above. A Galois-scatter run prints its own tile interval, which is
reported and not bounded.

Floorplan
---------

Sizes
~~~~~

The first estimates were 20,000 cells for the partition and 18,000 for the
top. The flow's synthesis of the RTL frozen at commit 5eb8ebe measured the
figures below, and the layout adds the clock trees, repair and hold buffers.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - cell area
     - SRAMs
     - placed cells
   * - idx_port
     - 22,662
     - 4,517
     - 3,541 um2
     - 3 x 64x64, 702 um2
     - 23,429 (run final_idx_port_2)
   * - gamboge_idx
     - 23,523
     - 4,014
     - 3,467 um2
     - 16 x 128x64, 4,494 um2
     - 36,382 (run final_gamboge_idx_3)

The placed total, 4 x 23,429 + 36,382 = 130,098 cells, is a third above
the specification's "about 98,000". Synthesis alone already gives 114,000,
because each partition has 4,517 flops where about 3,500 were estimated, and
the top's layout adds clock, repair and hold buffers (the run records count
them by class). The FIFO of 6 entries removes 320 rx_clk flops from the partition, and the
egress buffer adds about 1,550 flops to the top. The rebuilt partition
synthesizes to 22,620 cells and 3,367 um2 (run final_idx_port_6), and the
top of commit 6f82d35 to 31,979 cells and 4,480 um2. In the release 1.0
layout the partition synthesizes to 22,750 cells and 3,379 um2 and the top
to 31,881 cells and 4,457 um2 (cells in sign-off's count, area from the
flow's synthesis), and each partition holds
23,729 placed cells and the top 37,801, 132,717 in all (run release_1_0,
the project's cell report).


The partition is 100 um wide along the PHY edge. Its south edge carries the
receive lanes in the west half with rx_clk and rx_rst_n in the middle of them,
and the transmit lanes in the east half with tx_clk in the middle. The 160
capture flops and the 160 launch flops stand in a row along that edge, each
within a few um of its pin. The three replay SRAMs stand in the east half above
the launch row with their pin edge facing the transmit logic. The core side
lies in the middle and north, with core_clk at the north edge's centre and the
pins to and from the top above the units that use them. The partition routes on
M1 to M6 and starts at 56% utilization.

The top places the four partitions in a row along the south edge, 8 um apart,
with a strip of 3.24 um under them for the top's port buffers, which
sign-off's electrical check wants at every switching port. North of them a
band holds four columns, column p above partition p with crossbar stage 1 for
port p, the scheduler's slice for port p and bank group p as two mirrored
SRAM pairs whose pin edges face a shared logic channel. The SRAMs sit at the
north of the band, leaving a corridor above the partitions for the
horizontal buses. Columns 0 and 1 keep their SRAMs to the west of the column
and columns 2 and 3 to the east, so the band's middle is free of macros.
Ingress pins for slot p and egress pins for lanes k with k mod 4 = p lie on
the north edge above column p, over the part of the column that its SRAMs
leave free, so that their nets reach the corridor without crossing the
SRAMs, over which only M5 to M7 are open. The register port lies at the north-west end.
The top routes on M1 to M7, over the partitions on M7 only.

Pins and macros as built
~~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of both levels is on M5 at the die edge, on an M5 track.
The pin positions of the top are listed in the integration notes, section
Pins. The supply pins are the M9 straps of the top and the M6 straps of the
partition.

.. list-table:: Pin plan by interface (runs final_gamboge_idx_5, clean_build_1 and release_1_0, the same)
   :header-rows: 1

   * - interface
     - pins
     - edge and place
   * - PHY port p
     - ``rx_clk{p}``, ``rx_rst_n{p}``, ``rx_data{p}``, ``tx_clk{p}``,
       ``tx_data{p}``, 323 a port
     - south, each directly under the partition pin that it feeds, 0.288 um
       pitch
   * - scratchpad, column p
     - ``sp_in_data`` slot p (128) and ``sp_out_data`` lanes p, p+4, p+8,
       p+12 (128)
     - north, over the part of column p that its SRAMs leave free, 0.192 um
       pitch
   * - scratchpad control and core clock
     - ``sp_in_valid``, ``sp_in_ready``, ``core_rst_n``, ``core_clk``,
       ``sp_out_valid``, ``sp_out_ready``
     - north, at the centre, 0.576 um pitch
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``csr_*``, 85 pins
     - north, from x = 8 um, 0.192 um pitch
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, 22 pins
     - north, ending 2 um from the east corner, 0.192 um pitch
   * - partition, PHY side
     - receive lanes with ``rx_clk`` and ``rx_rst_n`` in their middle,
       transmit lanes with ``tx_clk`` in their middle
     - south, receive in the west half, transmit in the east half
   * - partition, core side
     - 393 pins to and from the top, with ``core_clk`` and the scan ports
     - north, above the units that use them

.. list-table:: Macros (runs final_gamboge_idx_5, clean_build_1 and release_1_0, the same; lower left corner in um)
   :header-rows: 1

   * - instance
     - cell
     - place
     - orientation
   * - ``u_port0`` to ``u_port3``
     - idx_port, 100 x 76.68 um
     - x = 3.888 + 108p, y = 4.32
     - R0
   * - reorder banks p and p+8, columns 0 and 1
     - fakeregfile_128x64, 8.36 x 33.6 um
     - x = 3.888 + 108p and 38.608 + 108p, y = 101.52
     - MY
   * - reorder banks p+4 and p+12, columns 0 and 1
     - fakeregfile_128x64
     - x = 24.248 + 108p and 58.968 + 108p, y = 101.52
     - R0
   * - reorder banks p and p+8, columns 2 and 3
     - fakeregfile_128x64
     - x = 40.448 + 108p and 75.168 + 108p, y = 101.52
     - MY
   * - reorder banks p+4 and p+12, columns 2 and 3
     - fakeregfile_128x64
     - x = 60.808 + 108p and 95.528 + 108p, y = 101.52
     - R0
   * - replay SRAMs of each partition
     - fakeregfile_64x64, 8.36 x 28 um
     - x = 53.794, 72.154 and 90.514, y = 12.96 (partition coordinates)
     - R0

Each mirrored pair faces its pins (on the SRAM's west edge in R0) into the
12 um logic channel between its two banks. The replay SRAMs face west, to
the transmit logic.

Fixed outlines
~~~~~~~~~~~~~~

A hardened partition's outline is its contract with the top, so both
levels' outlines are numbers in the flow and no longer follow each
synthesis. The partition's core is 97.84 um wide, and its height was derived
once from the synthesized cells and SRAMs at the starting utilization of
56%: (3,367 + 702) um2 / 0.56 / 97.84 um gives 276 rows, 74.52 um of core
and a 76.68 um die (run final_idx_port_6). The partition is therefore 100 x
76.68 um. Its floorplan stage fails when synthesis fills that core outside
56 +/- 2%. The repeatable synthesis gives 3,416.7 um2 of cells, which fills
56.5%.

The top has two outlines, chosen by the make variable ``OUTLINE``. The band
outline of release 1.0 is 432 x 138.24 um. The wings outline below is
537.192 x 111.24 um. Each builds in a folder of its own, and the top's sign-off
configuration takes the outline as ``-D variant=band`` or ``wings``.

Band outline (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The width is set by the partition row: four partitions of 100 um, three
channels of 8 um and 4 um at each end for the core margin and the edge pins,
432 um in all.

The height is the core margin (1.08 um at each edge), the strip, the
partition, the corridor and the SRAMs (33.6 um). The partition's core is
97.84 um wide, and its height is the synthesized cell and SRAM area at 56%
over that width plus its own margins. With the 8-entry FIFO that was
(3,566 + 702) um2 / 0.56 / 97.84 um = 78 um of core and an 80.19 um die
(run final_idx_port_5). With 6 entries it is (3,367 + 702) um2 / 0.56 /
97.84 um, 276 rows or 74.52 um of core, and a 76.68 um die (run
final_idx_port_6). The corridor is sized by the
east-west wires that cross a column boundary:

.. list-table::
   :header-rows: 1

   * - source
     - nets across the middle
   * - stage B to stage A, each bank's selected half to all sixteen lanes
     - 512
   * - crossbar stage 1 to stage 2, the two slots of each port that go to
       the other half of the die, with their positions
     - about 320
   * - scheduler, slot control and drain control
     - about 60

About 900 nets cross the middle, and about 830 the boundaries next to the
SRAM groups of columns 1 and 2. The horizontal layers offer about 62 tracks
per um (M2, M4 and M6), of which the global router's layer adjustments leave
a little over half, and over an SRAM only M6 runs east-west, about 420 tracks
across the 33.6 um. With the raw reads (1,024 bits) about 1,340 nets crossed,
and a corridor of 27 um was needed (run route_gamboge_idx_trial_1). Halving
the rotator's crossing bits brings the estimate to about 13 um. We started
with 18 um. Global routing then had no overflow, but the corridor's
horizontal layers were about 80% full in the band's middle, and detailed
routing still held 12,502 violations after three passes, most of them
there (run route_gamboge_idx_trial_7). The corridor is therefore 22.32 um,
what the die-area limit leaves, and the top then routed clean in 17 passes
(run route_gamboge_idx_trial_8).

That gives 432 x 138.24 um, 59,720 um2 against the specification's limit
of 60,000 um2. The aspect ratio is about 3.1:1, not the specification's
about 5:1. At 432 um a 5:1 outline is 86 um high, which holds the partition
but not the band of corridor and SRAMs (51.6 um) above it, and a wider die
only adds empty band beside the partition row. The band could stand beside
the row instead (about 540 x 108 um), but then every crossbar and drain
path of the outer ports runs along the whole row, and the columns lose the
short vertical path from each partition to its bank group that the
turnaround budget's two crossbar cycles rely on.

Wings outline
~~~~~~~~~~~~~

The specification's outline is about 5:1 with the partitions in a row along
the south edge. The band outline cannot give that, because the band of
corridor and SRAMs stands above the row. In the wings outline the sixteen
reorder SRAMs stand beside the row instead, eight at each end, and the top
is only as tall as the partition with its strip and corridor. The partition
row, the strip, the partition pins and every path between partitions and
the corridor stay as in the band outline, shifted east by 52.704 um.

Height, from the south edge up:

.. list-table::
   :header-rows: 1

   * - item
     - um
   * - core margin
     - 1.08
   * - strip of port buffers
     - 3.24
   * - partition
     - 76.68
   * - corridor
     - 29.16
   * - core margin
     - 1.08
   * - die
     - 111.24

Width, from the west edge:

.. list-table::
   :header-rows: 1

   * - item
     - um
   * - core margin
     - 1.08
   * - west wing, four SRAM columns and two 10 um logic channels
     - 53.44
   * - space to the row, so that the row starts on the 0.432 um grid
     - 2.072
   * - partition row, four partitions and three 8 um channels
     - 424.00
   * - space, east wing and core margin, the west side's mirror image and
       0.008 um over, since the die is a whole number of sites (9,948)
     - 56.60
   * - die
     - 537.192

The die is 537.192 x 111.24 um, 59,757 um2 against the specification's goal
of 60,000 um2, and its aspect ratio is 4.83:1. The core has 404 rows. The
height leaves room for a taller corridor than the band outline's 22.32 um.
The first plan took 25.92 um with 12 um wing channels (545.94 x 108 um,
58,962 um2, 5.05:1), counting about 920 nets across the corridor's middle
(see below). Global route then found about 1,400 crossing it against about
1,390 horizontal tracks and ended 1,152 over (attempt 1, below). The third
attempt narrows the wing channels to 10 um and gives the 8 um saved in width
to height: 29.16 um of corridor, about 12% more tracks at the middle, inside
the area goal.

Banks
^^^^^

Each wing holds two bank groups, in two tiers of SRAMs. Tier 1 stands at
y = 2.16 um and tier 2 at y = 36.72 um, 34.56 um apart, so that both lie on
the 2.16 um grid that the M4 tracks and the rows share. The SRAM's pins are
on its west edge in R0 and on its east edge in MY, so each group's four
banks face one 10 um channel from both sides, and the group's crossbar
stage 2 and its four stage B registers stand in that channel, beside the
pins that they drive or read.

.. list-table:: Bank places in the wings outline (lower left corner in um)
   :header-rows: 1

   * - channel, group
     - west of the channel
     - east of the channel
   * - 1, group 0
     - banks 0 (tier 1) and 8 (tier 2), x = 1.08, MY
     - banks 4 and 12, x = 19.44, R0
   * - 2, group 1
     - banks 1 and 9, x = 27.80, MY
     - banks 5 and 13, x = 46.16, R0
   * - 3, group 2
     - banks 2 and 10, x = 482.664, MY
     - banks 6 and 14, x = 501.024, R0
   * - 4, group 3
     - banks 3 and 11, x = 509.384, MY
     - banks 7 and 15, x = 527.744, R0

The two middle columns of each wing abut back to back, where neither has
pins. Rows stop 1.08 um from a macro, so the 0.96 um strip between the
tiers holds no cells. Above tier 2 (from y = 71.4 um up) each wing is open
over its whole width, 38.76 um high, and the buses come in from the
corridor over partition 0 or 3 and enter the channels from there.

Paths
^^^^^

The partition row keeps every path of the band outline between partitions,
corridor and pins. What changes are the paths to and from the banks. The
longest, as Manhattan lengths between register and pin positions:

.. list-table::
   :header-rows: 1

   * - path
     - longest
     - stages
   * - crossbar stage 1 (above partition p) to stage 2 (channel of group j),
       from port 3 to group 0 and from port 0 to group 3
     - about 500 um to a stage 2 register beside the tier 1 write pins
     - one cycle, register to register
   * - stage 2 to the SRAM write pins
     - about 70 um, inside the channel
     - one cycle
   * - drain's read address and enable to the farthest bank
     - about 340 um, read enable fanned out to all sixteen banks
     - one cycle
   * - SRAM read data to stage B
     - about 40 um, inside the channel
     - one cycle
   * - stage B through the rotator (stage A) into the egress buffer
     - about 385 um, from bank 0 to lane 15
     - one cycle
   * - egress head to ``sp_out_data``
     - about 15 um
     - output budget of 600 ps

These paths are the ones to watch, because release 1.0 already had little
to spare on them. On its final layout (run release_1_0, the flow's
parasitics at SS) the crossbar paths into groups 0 to 3 had +61.9, +112.5,
+24.5 and +79.8 ps, the drain's stage B selects into the egress buffer
+36.6 ps and the read addresses +107.8 ps. The worst of them, port 3 into
group 0 over about 360 um, spent 144 ps in the sorted register's
clock-to-output, about 190 ps in two buffered wires and about 400 ps in the
group's decode, whose nets fan out to 15 and 25 loads, with the west
column clocked 64 ps before port 3's. The wings outline adds 100 to 140 um
to the crossbar paths, about 60 to 90 ps at the same rate, and the stage 1
registers are therefore left free to move toward their group. The stage 2
registers stand in their channel, since the write into the SRAM follows in
the next cycle.

None of these paths can take a second cycle. The specification bounds the
turnaround at the tile's readability, 12 cycles by the budget below, but
the testbench measures it at the tile's last egress beat and holds that
figure at 15, which this design meets exactly. A pipeline register on the
crossbar or in the drain would make it 16, so the RTL stays as it is.

Turnaround
^^^^^^^^^^

The budget of the band outline holds cycle by cycle. The new distances fall
inside single-cycle steps.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - where, and the longest wire of the step
   * - capture and deskew into the FIFO
     - 2
     - partition, unchanged
   * - pointer synchronizer, with up to one cycle of phase
     - 3
     - partition, unchanged
   * - FIFO read, CRC and sequence check
     - 1
     - partition, unchanged
   * - index unit and partition output register
     - 2
     - partition, unchanged
   * - crossbar stage 1
     - 1
     - corridor above the partition, about 30 um
   * - crossbar stage 2
     - 1
     - from the corridor to the group's channel, about 460 um
   * - SRAM write
     - 1
     - inside the channel
   * - tile count and readable flag
     - 1
     - middle of the corridor, unchanged
   * - total
     - 12
     -

The drain's three cycles (read, stage B, stage A into the egress buffer)
follow as before, so the testbench's figure stays at 15.

Corridor
^^^^^^^^

The horizontal layers give about 62 tracks per um (M2, M4 and M6), and with
the global router's adjustments about 53 per um. M2 also carries most of
the wiring of the cells placed in the corridor, so for long nets we count
M4 and M6, about 34 tracks per um after adjustment, 890 in the first plan's
25.92 um corridor and about 1,000 in the 29.16 um of the third attempt. Over the partitions the top has only M7, which runs north-south,
so the corridor is the only east-west path. In the band outline the
middle also had the macro-free part of the band above the corridor.

.. list-table:: East-west nets crossing a cut
   :header-rows: 1

   * - source
     - at a wing's mouth
     - between partitions
     - at the middle
   * - crossbar stage 1 to stage 2, 43 bits for each port and group
     - 344
     - 344
     - 344
   * - stage B to stage A, 32 bits a bank
     - 256
     - 256
     - 512
   * - read addresses, halves and enable
     - 65
     - 65
     - 10
   * - slot control, tile pulses and scheduler
     - 10
     - 60
     - 60
   * - register file configuration and read-back
     - 0
     - up to 70
     - up to 70
   * - total
     - 675
     - up to 795
     - up to 996

Every crossbar cut carries 344 nets, since each port sends two slots to
each wing. At the middle every lane's rotator reads all sixteen banks, so
the whole 512-bit stage B bus spans the egress buffer. The register port's
pins stand between slots 0 and 1, so that its configuration nets start
near the middle and not at the west end. Between the partitions the long
nets fill about 80% of M4 and M6, and at the middle they need about as
many tracks as M4 and M6 have, with M2 taking the rest between the cells.
The middle also holds the egress buffer's 2,064 flops under its pins. This
is the outline's main risk, and the first global route decides it.

Pins
^^^^

.. list-table:: Pin plan by interface, wings outline
   :header-rows: 1

   * - interface
     - edge and place
   * - PHY port p
     - south, each pin directly under the partition pin that it feeds, as in
       the band outline
   * - ``sp_out_data``
     - north, centred on the die, lanes 0 to 7 west of the control pins and
       8 to 15 east, 0.192 um pitch (98.3 um)
   * - scratchpad control and ``core_clk``
     - north, at the centre, 0.576 um pitch
   * - ``sp_in_data`` slot p
     - north, above partition p, 0.192 um pitch. Slots 0 and 3 are centred
       on their partitions, slot 1 ends 2 um west of the egress pins and slot
       2 starts 2 um east of them
   * - register port
     - north, between slots 0 and 1 (about x = 147 to 163 um), 0.192 um
       pitch
   * - scan
     - north, ending 2 um from the east corner, 0.192 um pitch

The egress buffer, the rotator, the drain, the slot control, the descriptor
queue and the scheduler's shared part stand in the middle of the corridor
under the egress and control pins. Each port's ingress registers and its
crossbar stage 1 stand in the corridor above the port, and the register
file stands at the west end near its pins.

Power and clock
^^^^^^^^^^^^^^^

The grid is the band outline's: kit rails on M1 and M2, M5 and M6 straps,
M7 straps, M8 and M9 supply straps, and a macro grid of M5 straps over
each SRAM that reaches its M4 rails. The bumps stand on the same 43.2 um
grid of each rail, rows centred on the die's height, which gives VDD three
rows and VSS two on the 111.24 um die. The wings' SRAMs (16 mW in each wing
at 2 mW a bank) draw from the bumps over them. The drop budget stays 0.5%
in the partition and 2.5% at the top.

The core_clk trunk is the band outline's, centre buffer, arms, repeaters,
branch buffers between partitions 0 and 1 and between 2 and 3, and the
partition arms, with one more arm from each branch buffer to its wing's
open top, about 135 um. That arm ends at two taps, one for the wing's flops
(the two groups' stage 2 and stage B registers) and one for its sixteen
SRAM clock pins. The farthest SRAM clock pin (bank 0) is about 360 um of
trunk and tree from the core_clk pin, against about 330 um to column 0's
SRAMs in the band outline, whose mean arrival was 373.7 ps at SS (run
release_1_0).

The SRAM clock pins must arrive about 50 ps ahead of the top's flops, which
gives the SRAM inputs their hold margin with few buffers. The clock tree
stage sets that lead. It adds delay buffers after each SRAM tap and then
sizes the tap's head buffer down, one size at a time, until the mean SRAM
clock arrival is 30 ps ahead of the mean flop arrival on placement
estimates. In release 1.0 the routed SRAM clocks came 20 to 24 ps earlier
than their estimates in every column, while the flops moved by -3 to
+5 ps, so 30 ps on estimates should give about 50 ps on the routed layout.
That shift was measured on the band's taps, and a wing's SRAM tree runs
about 70 um down its channel, so the first routed layout checks it and the
clock stage's target follows from that run. The ECO reports the lead and
leaves the clock tree as it is.

M6 track band over the partitions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Attempts 1 to 3 took the partition's abstract closed on M1 to M6, so the
top had only M7 over the partitions and every east-west net had to cross
the corridor's middle. The requirements give the partitions M1 to M6 and
the top M1 to M7, and nothing stops the top from using M6 tracks that a
partition leaves free for it. Each partition therefore leaves a band of M6
tracks across its whole width to the top, and the top's east-west nets can
pass over the partition row there as well as through the corridor.

Crossings at each cut were counted from attempt 3's global route guides
(``scripts/cut_crossings.py``, every net with a horizontal guide across the
cut):

.. list-table:: Nets crossing each cut in attempt 3 (run wings_attempt_3)
   :header-rows: 1

   * - cut
     - x (um)
     - in the corridor
     - under the corridor (channels, strip)
     - total
   * - west wing's mouth
     - 56.0
     - 605
     - 159
     - 696
   * - partition 0
     - 106.6
     - 868
     - 2
     - 870
   * - channel 0 to 1
     - 160.6
     - 1,020
     - 34
     - 1,053
   * - partition 1
     - 214.6
     - 1,181
     - 66
     - 1,215
   * - middle (channel 1 to 2)
     - 268.6
     - 1,089
     - 159
     - 1,239
   * - partition 2
     - 322.6
     - 1,195
     - 90
     - 1,246
   * - channel 2 to 3
     - 376.6
     - 755
     - 1
     - 756
   * - partition 3
     - 430.6
     - 814
     - 1
     - 815
   * - east wing's mouth
     - 481.2
     - 618
     - 81
     - 671

The corridor carried at most 1,195 nets at a cut (partition 2), and only
1,089 at the middle, where the egress buffer's cells take much of M2. We
size the band so that the corridor's count in attempt 3 plus the band's
free tracks is at least 20% over every cut's total:

- The band runs from y = 43.2 to 75.6 um in partition coordinates (47.52 to
  79.92 um at the top), 32.4 um, which is 506 M6 tracks at the 0.064 um
  pitch.
- It holds six of the partition's M6 supply strap pairs (VSS and VDD, 0.672
  um with their spacing, on the 5.4 um pitch). The deck keeps a wire 0.072
  um from a shape 0.033 um wide or more, so a pair takes about 13 tracks,
  and 425 tracks of the top's M6 grid stay free.
- The top's own M6 straps in the channels between partitions are put on the
  partition's strap pitch and offset, so the same 425 tracks run on through
  the channels.
- At the middle the corridor and band give 1,089 + 425 = 1,514 tracks
  against 1,239 nets, 22% over, and at partition 2 1,195 + 425 = 1,620
  against 1,246, 30% over. The middle is the worst cut, and it meets the
  20% margin.

After attempt 4 the band was taken up to the partition's north edge (y =
76.68 um, 81.0 um at the top), because the closed strip of 1.08 um that
was left between it and the corridor, crossed by M7 alone, let almost no
net into the band (Attempts). The band is now 33.48 um, and its top tracks
run on into the corridor's, which adds about 17 free tracks to the count
above.

M6 alone is enough, so M4 stays the partition's. Attempt 1's outline, with
a 25.92 um corridor, would give about 968 + 425 = 1,393 tracks at the
middle, 12% over, so attempt 4 takes attempt 3's outline (537.192 x 111.24
um, 29.16 um corridor), whose bump points are already in place.

The band costs the partition little. Its signed-off layout used 2.37% of
M6 on global routes (2,947 of 124,570) and routed 1,849 um of signal wire
on M6, of which 169 um lies between y = 43.2 and 75.6 um (run
rebuild_band_1). The band takes 43% of the M6 tracks in the partition's
core height, and that wiring moves to the other 57% or to M4 and M5.

The partition is the same in both outlines, so the band outline's top has
the band too, and its M6 straps take the new offset. Whichever outline the
release stands on is therefore built and signed off again with the band.

The top's wires in the band couple onto the partition's M4 and M5 wiring
under it, which neither level's extraction would see, since the partition
is extracted with the band empty and the top sees it as its abstract. With
grounded M6 wires on all 425 free tracks the routed partition of run
wings_attempt_4 lost 3.3 ps of setup at SS (+2.5 to -0.8 ps), and the
partition without the band 3.6 ps. The partition's timing ECO and the
extraction that its timing views are made from therefore run with the band
filled by grounded M6 wires, the worst case the top can make, and an own
check times the final partition the same way at SS and FF.

The fill goes on just before each of those extractions (the ECO's, before
and after repair, and the final one) and comes off right after it, and the
final stage adds it only once the database, DEF and netlist are written, so
it never reaches a layout or netlist (``fill_top_band`` in
``flow/common/procs.tcl``). A track of the top's M6 grid, which lies at
y = 0.048 + 0.064 k um in partition coordinates, is filled where its wire
keeps the deck's spacing to the straps and to the abstract's obstruction at
each edge of the band. The own check is ``band-timing`` in
``scripts/checks.mk``, part of ``make signoff``. It fails on any negative
slack, and its self-test, ``band-timing-selftest``, needs the routed
partition too.

In the partition flow a routing blockage on M6 covers the band and a
0.128 um guard (two tracks) on each side, over the partition's full width.
It is made in the floorplan stage after the grid, since pdngen leaves out
the straps under a blockage. The abstract is written with every used layer closed, as
before, and its M6 obstruction is then cut at the band. Inside the band the
top sees only the partition's M6 supply pins. M1 to M5 stay closed, so the
top can reach the band only through V6 from M7.

The top's nets reach the band on M7 from the corridor, down over the
partition and back up, or along the channels between partitions. A net
that takes the band's lowest track adds two drops of 33.5 um to its length,
and one that takes its highest adds about 2 um. No buffer can stand over a
partition, so the driver in the corridor carries the whole detour. M6 and
M7 have about a third of the resistance per um of the placement estimate's
wire, so the detour costs capacitance more than delay. At SS with 5% OCV
(estimate, ``scripts/band_net_estimate.tcl``, one net with the kit's layer
RC):

.. list-table:: One net driven from the corridor, 80 um of horizontal span, slew and arrival at the load pin
   :header-rows: 1

   * - route
     - wire and pins
     - BUFx2 driver
     - BUFx4 driver
   * - placement estimate, 80 um
     - 14.4 fF
     - 131.0 ps, 99.9 ps
     - 77.9 ps, 92.5 ps
   * - corridor, 80 um of M6
     - 14.6 fF
     - 119.7 ps, 94.6 ps
     - 59.4 ps, 87.0 ps
   * - band's lowest track, 80 um of M6 and 67 um of M7
     - 24.4 fF
     - 207.6 ps, 135.9 ps
     - 105.9 ps, 107.4 ps
   * - the same, eight loads
     - 28.0 fF
     - 240.6 ps, 150.8 ps
     - 147.1 ps, 116.7 ps
   * - band's lowest track, 150 um of M6
     - 36.8 fF
     - 328.5 ps, 190.0 ps
     - 208.7 ps, 141.6 ps
   * - the same, eight loads
     - 40.3 fF
     - 365.7 ps, 205.9 ps
     - 236.0 ps, 152.2 ps

A BUFx2 that drives 150 um of band misses the slew limit of 320 ps at its
loads, with one load or eight, and a BUFx4 meets it. The band's lowest
track costs a BUFx2 about 36 ps at its load over the estimate, and a BUFx4
about 15 ps. The repair after global route times the band's wire from the
guides and sizes such a driver up, and the 80 um bound on the placement
estimate keeps most nets that take the band far shorter.

At the band's edge a top wire keeps the deck's spacing to the abstract's
obstruction, and the partition's wiring is at least the 0.128 um guard
further away, so the two never meet at less than the minimum spacing.
Inside the band the straps are pins of another net to the top's router,
which keeps spacing and line-end rules to them as to any shape. Sign-off's
DRC and LVS of the top run on the merged GDS, in which the partition has no
shape in the band other than its straps and their vias, so a top wire there
can short nothing that the abstract does not show. A check in CI holds the
band: no partition wire in it, the blockage in place and the abstract open
there (``make check-band``).

Attempts
^^^^^^^^

Each attempt is judged at global route by its overflow, its worst paths by
class, the corridor's use and the layout picture. We allow three. A first
trial on release 1.0's partition views fixed the clock trunk to the wings
and showed cells drawn under and between the partitions (66,059 overflow,
run wings_trial_0), so both attempts so far keep the strip to its port
buffers and give the channels between partitions no rows.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - global route
     - run
   * - 1
     - this plan, egress pins at the centre
     - 1,152 overflow, 943 of it under the egress pins (x = 250 to 350 um)
     - wings_attempt_1
   * - 2
     - egress pins over the wings' open tops
     - not converging, stopped; the egress buffer spread along the whole
       corridor instead of following its pins
     - wings_attempt_2
   * - 3
     - attempt 1 with a 29.16 um corridor and 10 um wing channels
     - no overflow, but only after 133 corridor nets went round through the
       channels between partitions and the strip under them; setup -1,265 ps
       on the global routes against +5.6 ps after the clock stage, and the
       repair after global route stopped (GRT-0229)
     - wings_attempt_3
   * - 4
     - attempt 3 with the M6 track band over the partitions
     - 86 overflow, all in the 1.08 um strip between the band and the
       corridor over partitions 1 and 2, where only M7 crosses; the band
       carried 8 to 52 nets at a cut, and 163 corridor nets went round under
       the partitions; setup -994.1 ps on the global routes
     - wings_attempt_4
   * - 5
     - attempt 4 with the band up to the partition's north edge
     - no overflow and no corridor net under the partitions; the band
       carried 118 nets at the middle; setup -189.6 ps on the global routes,
       on the drain's row address to the banks at the row's ends
     - wings_attempt_5

The middle of the corridor is what limits the outline, as review row W1
expected. In attempt 1 the overflow lay over the corridor's whole height at
the die's centre (x = 270 to 290 um) and east of the egress pins (x = 330
to 360 um), 1 to 4 tracks an edge: about 1,400 nets cross the middle
against about 1,390 horizontal tracks in 25.92 um, some 1% short. Attempt 3
raised the corridor to what the area goal allows by narrowing the wing
channels to 10 um, about 12% more tracks at every cut. A region that
spreads the egress buffer over partitions 1 and 2 was considered and left
out: the picture of attempt 1 already shows the buffer spread over x = 140
to 364 um, which is that span, the overflow is a count of crossings that a
region does not lower, and with the strip's blockage a region made the
global placer diverge (GPL-0305, as the wings placement script records).

Attempt 3 still did not close. The global router cleared the middle only
by sending 133 of the corridor's nets down the 8 um channels between
partitions, along the strip under them and back up, about 250 um of M2 and
M3 for a net whose pins lie within 80 um. Setup on the global routes was
-1,265 ps, and the repair after it stopped in its second round.

After three attempts the one east-west path was what limited the outline.
Over the partitions the top had only M7, which runs north-south, so every
net between the west and east halves of the top had to pass through the
corridor's middle, and in the wings outline the write crossbar and the read
rotator each span the whole row. At 60,000 um2 the corridor cannot grow
past about 29 um at this width.

Attempts 4 and 5 gave the top M6 tracks over the partitions instead (M6
track band over the partitions). In attempt 4 a closed strip of 1.08 um
was left between the band and the corridor, M7 alone crossed it, and the
band stayed nearly empty. Attempt 5 took the band up to the partition's
north edge. Its global route had no overflow and sent no corridor net
under the partitions, and the global routes' setup was -189.6 ps against
-1,265 ps in attempt 3, on the drain's row address to the banks at the
row's ends.
The repair after global route then took setup from -213.7 ps to -97.0 ps,
with one endpoint left (``scan_out[3]``, a scan output of partition 0),
and the incremental global route after it stopped the stage with GRT-0229
(an edge usage of 65,534), the fault that also stopped attempt 3 and run
clean_build_2. Detailed routing was therefore not started. The outline is
unmet after five attempts for now: what limits it is no longer the east-west
capacity but the incremental router's fault and the scan output's timing,
and until a routed wings layout signs off the band outline stays the
default and release 1.0 the release.

Clocking
--------

core_clk enters at the north edge centre. A trunk built by hand along the
corridor feeds the four partition core_clk pins within 5 ps of each other at
SS and FF, and the four column trees.

Every flop of the partition, the launch row included, is built to one window
of 170 +/- 30 ps from its core_clk pin. An earlier plan gave the launch row a
short branch of about 150 ps against a 250 ps tree, which put launch flops 70 to
130 ps ahead of the rest and broke the 80 ps partition skew and the 100 ps
hierarchy skew. The top trunk is lengthened to 280 ps so every core_clk flop
still lies near 450 ps, inside the 600 ps insertion target. The top's leaf trees
are built into the same window, and the reorder SRAM clock pins are hung on the
register tree about 50 ps early, which gives their inputs the hold margin they
need with few buffers.

The transmit window is +/-80 ps at the top pins at SS and FF. Setup
uncertainty takes 30 ps and hold uncertainty 10 ps. The partition's tree to the
launch leaf gets no common-path credit at the top and costs 5% of 170 ps, about
9 ps, on each side. The tx_clk gate's matched delay leaves at most 20 ps of
mismatch, and the top's port buffers and wires at most 15 ps, which leaves
about 6 ps of margin on the setup side.

rx_clk insertion from the top pin to the capture flops is at most 250 ps, with
15 ps of skew within a lane and 40 ps across a port, built as a balanced spine
along the capture row.

The clock reports time both netlists flat with each level's extracted
parasitics. As built:

.. list-table:: Clock trees (run release_1_0)
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
     - limit (ps)
   * - core_clk insertion, pin to register
     - 387.8 to 449.1
     - 235.8 to 291.2
     - 600
   * - core_clk skew across the hierarchy
     - 61.3
     - 55.4
     - 100
   * - core_clk skew within a partition
     - 21.0
     - 16.5
     - 80
   * - rx_clk insertion
     - 116.6 to 121.6
     - 62.9 to 68.4
     - 250
   * - rx_clk skew within a lane, within a port
     - 2.0, 4.9
     - 2.2, 5.5
     - 15, 40
   * - transmit bits against their tx_clk
     - -17.3 to -1.0
     - -12.7 to -5.0
     - +/-80
   * - receive capture slack per lane, setup and hold
     - 221.2 to 224.5, 197.3 to 201.0
     - 231.0 to 234.6, 211.5 to 215.6
     - 0

Power
-----

The partition uses the kit's M1/M2 rails with M5/M6 straps. The top adds M7
straps and M8/M9 supply straps, with macro grids over the SRAMs. The static IR
drop budget of 3% per rail is split 0.5% inside the partition and 2.5% at the
top, which is fed at bump-sized source areas. For IR we take 2 mW per 128x64
SRAM and 1 mW per 64x64 SRAM.

The bumps assumed for IR stand on a 43.2 um grid for each rail, VSS offset
by half a pitch in both directions, each 16 um pad feeding the M9 straps
under it. The straps and bump positions are listed in the integration notes,
section Power. As built, the partition drops 0.30% on VDD and 0.36% on VSS,
and the top 2.01% and 2.15% with the partitions' own drop excluded, 2.51%
at most in all against the 3% budget (run release_1_0). Sign-off gives
274.9 mW for the block.

Scan
----

Every flop but the reset synchronizers' is a scan flop (SDFHx1, which has only
QN, so chains invert). Chains stay inside one clock domain. The partition has a
chain for core_clk and one for rx_clk, the top one for core_clk and one for
reg_clk, and each partition's chains reach their own top-level scan ports.
Clock gates take ``scan_en`` on their test enable, and ``test_mode`` bypasses
the reset synchronizers.

In shift mode the capture flops of the receive lanes load their scan input
while ``scan_en`` is high, so ``rx_data`` is not sampled and its pins have no
timed path in that mode. The shift-mode constraints therefore leave rx_data
out, and no hold buffer is added for it. A scan-shift run with rx_data
toggling shows that the chains shift unchanged.

As built there are ten chains, 22,552 flops in all (runs
final_gamboge_idx_5 and release_1_0): the top's core_clk chain of 5,475 flops and reg_clk
chain of 85, and in each partition a core_clk chain of 2,367 and an rx_clk
chain of 1,881. The 38 reset synchronizer flops are on no chain.

Spare cells
-----------

Both levels carry spare cells, so that a later logic fix can be made in the
metal layers alone. The cells come in groups. A group is one cell of each
type below and one tie cell, side by side in a single row (4.32 um of one
0.27 um row). The tie cell holds every spare input low. The flow inserts the
groups just after global placement, so that timing repair and detailed
placement see them as ordinary cells. The code is in
``flow/common/spare_cells.tcl``, and the count and mix of each level are in
``flow/<level>/setup.tcl``.

Cell types
~~~~~~~~~~

Every cell is of the level's first threshold voltage (LVT), and none is on
the flow's dont-use list. The kit has no 2:1 multiplexer, so AO22x1 stands in
for one, with the group's inverter on the select.

.. list-table::
   :header-rows: 1

   * - Type in the name
     - Cell
     - Connections while unused
   * - ``nand2``
     - NAND2x1_ASAP7_75t_L
     - A, B low
   * - ``nor2``
     - NOR2x1_ASAP7_75t_L
     - A, B low
   * - ``inv``
     - INVx1_ASAP7_75t_L
     - A low, so Y is a constant 1 for the group
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - A low
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_L
     - A1, A2, B low
   * - ``oai21``
     - OAI21x1_ASAP7_75t_L
     - A1, A2, B low
   * - ``ao22``
     - AO22x1_ASAP7_75t_L
     - A1, A2, B1, B2 low (mux: A2 = S', A1 = D0, B2 = S, B1 = D1)
   * - ``xor2``
     - XOR2x1_ASAP7_75t_L
     - A, B low
   * - ``dffhqn``
     - DFFHQNx1_ASAP7_75t_L
     - CLK on ``core_clk``, D low, QN open
   * - ``tielo``
     - TIELOx1_ASAP7_75t_L
     - L drives net ``spare_<group>_low``

Every output is left without a net. The gates, the tie cells and the tie
nets are dont_touch, so that repair neither sizes nor buffers them. The
flops are not, because a dont_touch flop stops the clock tree builder
(ODB-0370). Each spare flop is a sink of the ``core_clk`` tree like any
other register. The spare flops are plain flops and stand on no scan chain.
The scan shift check lists them apart from the reset synchronizers.

Names
~~~~~

Every cell is named ``spare_<group>_<type>``, with the group numbered from 0
and the type as in the table above (``spare_12_xor2``, for example). The
names are at the top of each level's hierarchy. At the top a partition's
spare is reached through its instance (``u_port2/spare_7_nand2``).

Counts and places
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells with ties
     - Placed cells
     - Share
     - Grid pitch
   * - ``idx_port``
     - 30
     - 300
     - 23,201
     - 1.29%
     - 12.2 um
   * - ``gamboge_idx`` (band)
     - 45
     - 450
     - 35,342
     - 1.27%
     - 15.7 um

The groups stand on a regular grid over the rows that hold logic. The grid
is found from the level's core area and its macros, never from fixed
coordinates. The pitch starts at the square root of the core area over the
group count, and shrinks in steps of 2% until enough grid points admit a
group. The groups then take evenly spaced points of that grid. A point
admits a group when the whole group lies in one row piece and clear of
these:

- every macro, by 2.0 um in x and 1.08 um in y (the macro halo);
- every placement region (at the top, the middle control box);
- the bottom rows of the core, 8 in the partition (the capture and launch
  rows) and 3 at the top (the port buffers under the partitions);
- at the top, the 5 um of rows above the partitions' north edge.

The last rule keeps the spares out of the part of the corridor where the
``core_clk`` trunk, the partition pin buffers and the east-west buses run.
We chose a strip over every partition, in place of a keep-out of the middle
third of the die found from cell density, because the strip follows from the
partitions' places alone, so the same setting applies to the wings outline.
Note that the wings outline has not yet been built with spares. On the band
outline the corridor's middle third holds 6 groups, all on the grid line
13.5 um above the partitions, clear of the trunk and of the crossing buses
below it.

The quarters below split the core at its centre lines, as the spare cell
check counts them (cells with ties, from the placed databases). A group that
crosses a centre line is counted cell by cell.

.. list-table::
   :header-rows: 1

   * - Level
     - South-west
     - South-east
     - North-west
     - North-east
   * - ``idx_port``
     - 88
     - 22
     - 104
     - 86
   * - ``gamboge_idx`` (band)
     - 0
     - 0
     - 226
     - 224

In the partition the south-east quarter holds the replay SRAMs, and its
groups stand below and above them. At the top the south half is the
partition row, so every group is in the corridor (23 groups) or in the
channels between the reorder SRAMs (22 groups).

Using a spare in an ECO
~~~~~~~~~~~~~~~~~~~~~~~

An ECO takes the nearest free spare of the type that it needs. A spare is
free while its output has no net and all its inputs are on its group's
``spare_<group>_low`` net. The ECO finds the candidates by name
(``spare_*_<type>``), and takes the one whose location is nearest to the
cells that the fix connects. It then does the following:

- clears dont_touch on the spare;
- disconnects the inputs that the fix uses from the tie net and connects
  them to their logic nets; an input that must be held at 1 goes to the
  output of a free spare inverter, and one held at 0 stays on the tie net;
- connects the output to the net that the fix drives;
- for a flop, disconnects D from the tie net; CLK is already on the tree.

The cells keep their names and places, so only the metal and via layers
change. The used spare keeps its name too, so that a later check can count
it.

Check
~~~~~

``make -f scripts/checks.mk spare-cells`` counts the spares in each level's
final DEF, by type and by quarter of the core, and ``make signoff`` runs it
among the own checks. It fails when a level has no spare, when one of the
ten types has none, or when the DEF is missing or holds a component line
that it cannot read. The self-test (``spare-cells-selftest``, part of
``make test``) shows each of these failing on the small DEFs in
``tests/cases/spare_cells``.

Margins
-------

.. list-table:: Timing margins as built (sign-off and flat clock reports)
   :header-rows: 1

   * - figure
     - setup at SS (ps)
     - hold (ps)
     - run
   * - partition alone, sign-off
     - +9.5
     - +8.0, worst of SS and FF
     - release_1_0
   * - top with the partitions by their views, sign-off
     - +17.4 on the tx_data output budgets (+24.5 on register paths)
     - +4.6, worst of SS and FF
     - release_1_0
   * - flat func, both netlists
     - +9.5 (+37.5 at FF)
     - +12.8 at SS, +4.0 at FF
     - release_1_0
   * - flat shift, both netlists
     - +7,323.0 (10 ns period)
     - +23.7 at SS, +4.0 at FF
     - release_1_0
