route_gamboge_idx_trial_8
=========================

Trial 7's design with the corridor raised from 18.0 to 22.32 um, so the die
is 432 x 138.24 um (59,720 um2 against the goal of 60,000). Everything else
is trial 7's: RTL 6f82d35, partition of run final_idx_port_6, the same
synthesis netlist, pins and layer adjustments. Built in a scratch folder,
placement to global route with 6 threads and detailed routing with 12.

Global routing needed 5 extra iterations (trial 7: 17) and ended with no
overflow at 21.5% of the resources. Guides crossing the cut line at
x = 160 um in the corridor's lower 18 um fell from 404, 289 and 215 on M2,
M4 and M6 to 355, 250 and 203. Setup at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - trial 7
     - trial 8
   * - global route, before repair
     - -99.5 ps, TNS -13,401 ps
     - -86.0 ps, TNS -12,905 ps
   * - after repair
     - -18.1 ps, TNS -424.4 ps
     - -5.2 ps, TNS -5.2 ps (one endpoint)
   * - cells after repair
     - 38,544
     - 37,902

The one failing endpoint after repair::

  u_egress_buffer.read_pointer[3]/D (SDFHx1_ASAP7_75t_R) 1320.26 1325.46   -5.20 (VIOLATED)

Detailed routing, violations after each pass (DRT-0199):

.. list-table::
   :header-rows: 1

   * - pass
     - trial 7
     - trial 8
   * - 0
     - 34,974
     - 28,541
   * - 1
     - 13,735
     - 8,959
   * - 2
     - 12,502
     - 7,779
   * - 3
     - stopped
     - 1,330
   * - 4
     -
     - 399
   * - 5
     -
     - 233
   * - 6
     -
     - 128
   * - 7
     -
     - 47
   * - 8 to 12
     -
     - 43, 43, 33, 21, 21
   * - 13 to 16
     -
     - 1, 1, 1, 0

Detailed routing ended clean after 17 passes in 61 minutes with 12
threads (545,519 um of wire), where the top of run final_gamboge_idx_3
took 30 passes and about three hours. It ran from the global-route
database by a script with the routing stage's own detailed_route command,
since the stage had been stopped after global routing to judge it. The
last violations sat at x = 229.5 um in the corridor, on the slot control's
nets by the east edge of its box.

The router changes its strategy from the third pass on, and trial 7 was
stopped before it, so how far the taller corridor alone shortened routing
is not measured beyond the second pass. In pass 2, 4,347 of the 7,779
violations still sat on five- and six-input cells (AO221, AO33, OA33,
AO32, AND4), and 2,186 of the 4,460 such cells stood against a neighbour
in the placement.
