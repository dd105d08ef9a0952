final_idx_port_6
================

The partition rebuilt from synthesis with the RTL of commit 553c39e (crossing
FIFO of 6 entries, configuration and slot-control inputs registered at the
boundary), the flow of commit f33f796 (synthesis reads the partition's own
RTL files only, views with a 320 ps slew limit on every input pin,
partition input budgets from the top's measured arrivals, rx_data out of
shift-mode timing) and the ECO fallback of commit 5811bb6. Sign-off:
``signoff run signoff/idx_port.toml -j 5 --record`` on build/idx_port.

::

  SIGNOFF PASS idx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  slack setup/func/SS 0.00148 ns (at least 0), u_fifo_read.read_select[3]/QN to u_check.pattern_held/D
  slack hold/func/FF 0.008969 ns (at least 0), u_fifo_write.storage[532]/QN to u_fifo_write.storage[715]/SI
  slack hold/shift/SS 0.036859 ns (at least 0), scan_in[1] to u_fifo_write.storage[841]/SI
  electrical slew/func/FF 0 pins over; worst _35533_/B 0.3091 ns (at most 0.32)
  drop/VSS 0.31629 % (at most 0.5), 2.21 mV at clkbuf_4_9__f_core_clk (64.8, 29.7)

The ECO stage found setup at -0.04 ps on the extracted routing (scan_out[1]
in func mode). Its first repair stopped on RSZ-0074, a FIFO storage net
whose global route reached one of its two pins; the fallback of sizing and
threshold swaps alone gave +1.5 ps, and sign-off reads +1.5 ps. Detailed
routing took six iterations, the last violations at (40, 40) um on M2 and
M3 (route_drc_iterations.txt).

The first sign-off of this layout failed lvs, because the build's GDS was
still that of the previous partition: the make target that wrote the views
does not depend on the GDS. The GDS was written from the final database and
sign-off run again.

.. list-table::
   :header-rows: 1

   * - figure
     - final_idx_port_5
     - final_idx_port_6
   * - die
     - 100 x 80.19 um
     - 100 x 76.68 um (7,668 um2, goal 8,200)
   * - synthesized cells (sign-off's count)
     - 24,144
     - 22,620
   * - cell area
     - 3,721 um2
     - 3,518 um2
   * - setup at SS, hold at FF
     - +8.8 ps, +4.5 ps
     - +1.5 ps, +9.0 ps
   * - static IR drop VDD, VSS
     - 0.30%, 0.33%
     - 0.31%, 0.32%
   * - power (TT, test=workload)
     - 33.8 mW
     - 32.5 mW
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20 with idx_port_tb
