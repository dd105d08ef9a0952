Comparison of idx_port with its RTL
===================================

The sign-off of run final_idx_port_2 failed its comparison of the final
netlist with the RTL (check rtl): 341 of 345 outputs, 3,496 of 4,447
registers' next states and 168 of 432 SRAM inputs differed, while the bench
on the same netlist (gatesim, 24 of 24) and the comparison with the
synthesized netlist (equiv) passed. These runs found the cause. Each is
``signoff run --only rtl`` with a configuration copied into build/ and one
setting changed, about 65 s each; none of them is a sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - result
   * - 1
     - final of run final_idx_port_2
     - test_mode held at 0 with scan_en
     - the same 341 outputs and 3,496 registers differ
   * - 2
     - final of run final_idx_port_2
     - an SRAM model that returns the stored word on a read-write collision
       and starts at zero, instead of unknown
     - the same
   * - 3
     - synthesized again, with no FSM recoding (``synth -nofsm``)
     - the deskew state machine keeps its RTL encoding
     - the same
   * - 4
     - synthesized again, with no inverted-storage map for flops that drive a
       unit's output
     - flops store their value as the RTL does
     - pass: 14,395 compare points, 18 of them on random cycles only

Cause
-----

Synthesis mapped every flop whose output left its unit (the hierarchy is kept
until after mapping) with an inverter ahead of D, so that QN drove the output
with no gate after the flop. That flop then holds the inverse of the RTL's
register. The comparison pairs registers by name and compares their next
states from equal start values, so each such flop differed, and so did every
register and output that it feeds. In u_link, for example, only error_run
and last_code, which read no such flop, compared equal; in u_deskew, the lane
registers compared equal and only the unit's output flops and what they feed
differed.

The synthesis script now maps every flop the same way (commit 3519a2e), at
the cost of an inverter after each flop that drove a unit's output: 24,169
cells in the partition's synthesis against 22,662, and 25,219 at the top
against 23,523.

Run 4 also notes five outputs that are always unknown in the RTL's random
cycles and are therefore not compared there: rx_write_position[0], [1], [22],
[23] and [33]. The first three are constant by the index law (structure's
allowance in the partition's configuration); [23] and [33] had no partner in
the earlier comparison and are to be read again on the next layout.
