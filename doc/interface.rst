Gamboge-IDX interface
=====================

This note defines what is seen at the ports and registers of the top
``gamboge_idx`` and of the port partition ``idx_port``. It is written so that
a testbench can be built from it alone. The function behind the ports (index
law, retry rules, tile slots) is given in the Gamboge-IDX specification.

Top-level ports
---------------

All times are at the pins. ``p`` is the port number 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - Main clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. See Resets.
   * - ``reg_clk``
     - in
     -
     - Register port clock, 250 MHz, asynchronous to every other clock.
   * - ``reg_rst_n``
     - in
     - async
     - Register port reset, active low.
   * - ``rx_clk{p}``
     - in
     -
     - Forwarded receive clock of port p, 1.0 GHz, any phase.
   * - ``rx_rst_n{p}``
     - in
     - async
     - Receive reset of port p, held by the PHY while ``rx_clk{p}`` is not stable.
   * - ``rx_data{p}[159:0]``
     - in
     - ``rx_clk{p}``
     - Ten receive lanes of 16 bits, captured on the rising edge.
   * - ``tx_clk{p}``
     - out
     -
     - Forwarded transmit clock of port p, generated from ``core_clk``.
   * - ``tx_data{p}[159:0]``
     - out
     - ``tx_clk{p}``
     - Ten transmit lanes of 16 bits, edge aligned with ``tx_clk{p}``.
   * - ``sp_in_valid``
     - in
     - ``core_clk``
     - Ingress beat valid.
   * - ``sp_in_data[511:0]``
     - in
     - ``core_clk``
     - Ingress beat: 16 coefficients of 32 bits. Bits [128p+127:128p] go to port p.
   * - ``sp_in_ready``
     - out
     - ``core_clk``
     - The unit takes the beat in a cycle where valid and ready are both high.
   * - ``sp_out_valid``
     - out
     - ``core_clk``
     - Egress beat valid.
   * - ``sp_out_data[511:0]``
     - out
     - ``core_clk``
     - Egress beat: output positions 16b to 16b+15, position 16b+k in bits [32k+31:32k].
   * - ``sp_out_ready``
     - in
     - ``core_clk``
     - The scratchpad takes the beat in a cycle where valid and ready are both high.
   * - ``csr_req``
     - in
     - ``reg_clk``
     - Register request, four-phase handshake.
   * - ``csr_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read. Held while ``csr_req`` is high.
   * - ``csr_addr[15:0]``
     - in
     - ``reg_clk``
     - Register address in 32-bit words. Held while ``csr_req`` is high.
   * - ``csr_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data. Held while ``csr_req`` is high.
   * - ``csr_ack``
     - out
     - ``reg_clk``
     - Acknowledge. Rises when the access is done, falls after ``csr_req`` falls.
   * - ``csr_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``csr_ack`` is high after a read.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held low in the functional mode.
   * - ``test_mode``
     - in
     -
     - Test mode. Held low in the functional mode. When high, reset synchronizers are bypassed.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     - Scan chains: 0 top ``core_clk``, 1 top ``reg_clk``, 2+2p partition p ``core_clk``, 3+2p partition p ``rx_clk``.

In the functional mode ``scan_out`` is not specified and ``scan_in`` is ignored.

Ingress
~~~~~~~

The ingress stream is a sequence of tiles of exactly 128 beats with no marker.
The unit counts beats from the first beat after a core reset. Beat t of a tile
gives flit t of port p's part of that tile, which holds tile elements
``16t + 4p`` to ``16t + 4p + 3`` in coefficient order. ``sp_in_ready`` is low
while any port cannot take a flit, during the programmed gap after each tile
(register ``TX_GAP``), and during a core reset. It may be low while
``sp_in_valid`` is low and may change without a valid beat. The scratchpad may
change or withdraw a beat that has not been taken.

Egress
~~~~~~

The egress stream is a sequence of tiles of exactly 128 beats in the order in
which their descriptors were pushed, each beat carrying output positions 16b to
16b+15 of that tile. ``sp_out_valid`` stays high until the beat is taken, and
the data do not change meanwhile. A tile that lost flits on a link drop is
still drained whole. The lost positions carry undefined data, and the tile is
counted in ``TILE_STATUS``.

Register port
~~~~~~~~~~~~~

A requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable, and holds them until ``csr_ack`` rises. It then lowers
``csr_req`` and may start a new access only after ``csr_ack`` has fallen.
A write takes effect in the core clock domain before ``csr_ack`` rises, and a
read's ``csr_rdata`` is sampled in the core domain after the request is seen
and held until ``csr_ack`` falls. ``csr_ack`` stays low while either
``reg_rst_n`` or ``core_rst_n`` holds its domain in reset, so an access that
meets a core reset completes after that reset ends.

Registers
---------

Addresses are word addresses. Reads of an unlisted address return 0, and
writes to it are ignored. Bits outside the listed fields read 0 and ignore
writes. Reset values apply after a core reset. The register port reset does
not change any register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1DC0_0001
     - Identification.
   * - 0x010
     - ``DESC_G``
     - RW
     - 1
     - [16:0] Galois element g, odd, below 2N.
   * - 0x011
     - ``DESC_Q``
     - RW
     - 0
     - [31:0] modulus q.
   * - 0x012
     - ``DESC_TILE``
     - RW
     - 0
     - [4:0] tile number c, below M. [10:8] log2 M, 0 to 5 (N = 2,048 M).
   * - 0x013
     - ``DESC_PUSH``
     - WO
     -
     - Any write pushes the descriptor held in ``DESC_G``, ``DESC_Q`` and ``DESC_TILE`` into the queue. Reads return 0.
   * - 0x014
     - ``DESC_STATUS``
     - RO, W1C
     - 0
     - [2:0] descriptors in the queue (0 to 4). [8] overflow, set by a push into a full queue (the push is dropped), cleared by writing 1 to bit 8.
   * - 0x020
     - ``TX_GAP``
     - RW
     - 0
     - [7:0] idle core cycles that ingress inserts after each tile.
   * - 0x021
     - ``REPLAY_TIMEOUT``
     - RW
     - 256
     - [11:0] replay time-out T in core cycles. A port's time-out count is 0 in the cycle after an acknowledgement progress, a replay start or a first flit into an empty window. While flits stay unacknowledged, the port replays T + 2 cycles after the last of these events, and so every T + 2 cycles while nothing is acknowledged. 0 turns the time-out off and is meant for test only, because a lost NAK or a corrupted first flit of a replay is then never recovered, and the link waits until it goes down.
   * - 0x030 + p
     - ``PORT_STATUS{p}``
     - RO, W
     - 0
     - [0] link up. [1] lanes locked. [3:2] last link code received (0 none, 1 TRAIN, 2 LOCKED, 3 SEE_LOCK). [15:8] link-down count. [23:16] replay count. [31:24] receive CRC error count. Counters saturate at 255. Any write clears the three counters.
   * - 0x040
     - ``TILE_STATUS``
     - RO, W
     - 0
     - [15:0] tiles drained. [31:16] tiles drained with lost flits. A tile counts when the drain reads its last beat from the tile slot, which can be up to four beats before the scratchpad takes that beat from ``sp_out``. Both wrap. Any write clears both.
   * - 0x041
     - ``SLOT_STATUS``
     - RO
     - 0
     - [1:0] state of slot 0, [3:2] of slot 1 (0 free, 1 filling, 2 readable, 3 draining). A slot shows 3 from the first read that the drain issues to it after it has become readable. The slot of a tile with g mod 4,096 = 1 shows 1 while the tile fills, even while the drain reads it. [19:8] number of the next tile to drain, modulo 4,096.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A write to ``DESC_G``, ``DESC_Q`` or ``DESC_TILE`` during traffic
     - Changes only descriptors pushed later. A tile in flight keeps the descriptor frozen for it.
   * - ``DESC_PUSH`` in the cycle that a tile takes the queue head
     - Both happen and the count is unchanged. The pushed descriptor goes to the tail.
   * - ``DESC_PUSH`` with four descriptors queued and none taken that cycle
     - The push is dropped and the overflow bit is set.
   * - A tile start with the queue empty
     - The tile start is refused (the flit is dropped and NAKed) until a descriptor is pushed.
   * - A write to ``PORT_STATUS{p}`` or ``TILE_STATUS`` in a cycle with a counted event
     - The clear wins, and that event is not counted.
   * - A write to ``TX_GAP`` during a gap
     - The gap in progress keeps its length, and the next gap uses the new value.
   * - A write to ``REPLAY_TIMEOUT`` with a time-out counting
     - The new value applies two cycles after the write, compared with the count so far, since each port registers it again at its boundary.
   * - Egress back-pressure (``sp_out_ready`` low)
     - The drain stops issuing reads once four beats are held or on their way, and resumes in the cycle after one is taken. Filling goes on into the other slot. When neither slot is free, tile starts are refused and the far transmitters replay them.
   * - Ingress and egress in the same cycle
     - Independent. Ingress never waits for egress except through the far dies' links.
   * - Two ports start the same tile in one cycle
     - Both take the same descriptor, and the queue gives up one entry.
   * - A port reaches a tile whose g differs from the previous tile's while another port still writes the previous tile
     - The tile start is refused until every port has written the previous tile.

PHY lanes
---------

Each port has ten lanes. Lane l of ``rx_data{p}`` is bits [16l+15:16l], and
likewise for ``tx_data{p}``. Within a lane word bit 0 is first in time, so a
lane delayed by one bit time shows bit 15 of the previous word in bit 0.

While the link is up every cycle carries a flit:

.. list-table::
   :header-rows: 1

   * - lanes
     - content
   * - 0 to 7
     - Flit bits [127:0]. Coefficient k of the flit is in lanes 2k (low half) and 2k+1 (high half).
   * - 8
     - Header, see below.
   * - 9
     - CRC-16 over the header and the flit.

.. list-table:: Header (lane 8)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - ``data_valid``
     - The flit holds four coefficients. An idle flit (0) carries only the acknowledgement.
   * - 14
     - ``tile_start``
     - The flit is flit 0 of a tile.
   * - 13:8
     - ``seq``
     - Sequence number of a data flit. Ignored in an idle flit.
   * - 7
     - ``ack_valid``
     - ``ack_seq`` is valid, because at least one data flit has been taken in order since the link came up.
   * - 6
     - ``nak``
     - Resend from the flit after ``ack_seq``.
   * - 5:0
     - ``ack_seq``
     - Sequence number of the last data flit taken in order.

The CRC has the polynomial x^16 + x^12 + x^5 + 1 (0x1021) with initial value
0xFFFF, no reflection and no final inversion. It is computed over the 144-bit
message {header, flit[127:0]}, most significant bit first. For example an idle
flit with header 0 and flit 0 has CRC 0x45AB.

While the link is down every lane carries the training pattern, the same word
on all ten lanes, repeating every four cycles:

.. list-table:: Training pattern
   :header-rows: 1

   * - word
     - value
     - meaning
   * - 0
     - 0xFFFF
     - Marker.
   * - 1
     - 0x2000 + 2 code
     - Link code: 1 TRAIN (this side's lanes are not locked), 2 LOCKED, 3 SEE_LOCK (locked, and the far side's lock has been seen).
   * - 2
     - 0x4000 + 2 n
     - n = this side's next transmit tile number, 12 bits.
   * - 3
     - 0x6000 + 2 n
     - n = this side's next receive tile number, 12 bits.

Every word but the marker has bits 15 and 0 low, so the 16 ones of the marker
are found at exactly one bit position in a lane. No pattern word has a valid
CRC when read as a flit (none of the 8,196 values has one), so a receiver tells
flits from pattern words by the CRC alone.

The PHY and package between two dies may add at most 16 core cycles to each
direction of a link, over the lanes' own skew. The bring-up guard of the
specification (Link bring-up) is derived for this delay: 64 core cycles cover
the round trip between two of these units with 16 cycles added each way, with
8 cycles to spare.

Receive timing at the pins is center aligned, with every lane valid from 260 ps
before to 260 ps after each rising edge of ``rx_clk{p}``. Transmit lanes change
within 80 ps of each rising edge of ``tx_clk{p}`` at SS and at FF.

Partition ports
---------------

The partition ``idx_port`` has the PHY ports of one port without the index
(``rx_clk``, ``rx_rst_n``, ``rx_data[159:0]``, ``tx_clk``, ``tx_data[159:0]``)
on its south edge, and the following on its north edge. Every output is driven
by a flop and every input from the top is registered by the top.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - port
     - dir
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - As at the top. The partition has its own reset synchronizer.
   * - ``scan_en``, ``test_mode``
     - in
     - As at the top.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Chain 0 ``core_clk``, chain 1 ``rx_clk``.
   * - ``port_id[1:0]``
     - in
     - Port number p, tied at the top.
   * - ``cfg_timeout[11:0]``
     - in
     - ``REPLAY_TIMEOUT``.
   * - ``tx_flit_valid``
     - in
     - A flit from the link scheduler.
   * - ``tx_flit_start``
     - in
     - The flit is flit 0 of a tile.
   * - ``tx_flit_data[127:0]``
     - in
     - Four coefficients, coefficient k in bits [32k+31:32k].
   * - ``tx_flit_ready``
     - out
     - The partition can take flits. After it falls, the top may still present up to three flits, and the partition takes them.
   * - ``rx_tile_ok``
     - in
     - The port may start or skip its next receive tile now.
   * - ``rx_desc_g[11:0]``
     - in
     - g mod 4,096 for that tile, valid with ``rx_tile_ok``.
   * - ``rx_desc_q0[11:0]``
     - in
     - q0 mod 4,096 for that tile, valid with ``rx_tile_ok``.
   * - ``rx_desc_q[31:0]``
     - in
     - q for that tile, valid with ``rx_tile_ok``.
   * - ``rx_tile_start``
     - out
     - One-cycle pulse: the port has started its next receive tile.
   * - ``rx_tile_skip``
     - out
     - One-cycle pulse: the port's share of its next receive tile is lost whole. Counted as written.
   * - ``rx_tile_abort``
     - out
     - One-cycle pulse: the port's current receive tile ends early. Its unwritten flits are counted as written.
   * - ``rx_write_valid``
     - out
     - Four coefficients to write.
   * - ``rx_write_position[43:0]``
     - out
     - Stored position y of coefficient k in bits [11k+10:11k].
   * - ``rx_write_data[127:0]``
     - out
     - Coefficient k in bits [32k+31:32k], negated where the index law says so.
   * - ``status_link_up``, ``status_locked``
     - out
     - Link up, lanes locked (synchronized into ``core_clk``).
   * - ``status_code[1:0]``
     - out
     - Last link code received.
   * - ``event_link_down``, ``event_replay``, ``event_crc_error``
     - out
     - One-cycle pulses counted in ``PORT_STATUS{p}``.

A start or skip pulse is followed by at least one cycle without either, because
the top answers ``rx_tile_ok`` one cycle after it counts a pulse. Every write of
a tile comes after its start pulse and no later than the next start, skip or
abort pulse of the same port. At full rate the next tile's start pulse comes in
the same cycle as the previous tile's last write.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Clears every core register, the descriptor queue, both tile slots (their data are lost) and the retry state of every port. Every port sends the TRAIN pattern from the first cycle of the reset, so every link goes down at both ends. A reset that meets a running core starts the pattern at the marker. At power-up the first pattern word can be any of the four, with undefined tile numbers, and every tile number sent from the second cycle of the reset is 0. The crossing FIFOs are emptied on both sides, and lane lock and deskew settings are kept. ``sp_in_ready``, ``sp_out_valid`` and ``csr_ack`` are low from the first core clock edge of the reset until it ends.
   * - ``rx_rst_n{p}``
     - 16 ``rx_clk{p}`` cycles
     - Clears port p's lane capture, deskew and lock, and empties its crossing FIFO on both sides. Port p's link goes down, its partial receive tile is aborted, and it sends TRAIN until its lanes lock again. Other ports go on.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Clears the register port handshake. An access in progress is abandoned. A write already acknowledged has taken effect, and one not yet acknowledged may or may not have. No register changes.

The resets are asserted asynchronously and released synchronously in their own
domains. A reset shorter than its minimum has no specified effect. After any
reset ends, the first access is served normally: a register access in the first
``reg_clk`` cycle after ``reg_rst_n`` rises, an ingress beat in the first cycle
that ``sp_in_ready`` is high.
