Second clean make signoff, stopped in the top's route stage
===========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 THREADS=12
PARTITION_SIGNOFF_CORES=3`` ran on a fresh clone of commit 62d9b98 (the
ECO fix of commit 722f067 included) with an empty build folder, from
16:04. It stopped after 46 minutes in the top's route stage with GRT-0228,
so neither the top nor the own checks were reached. Times are in ps at SS.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to views (THREADS=12)
     - built
   * - partition sign-off, beside the top's build (-j 3)
     - SIGNOFF PASS, 28 checks (frozen, antenna, rebuilt, levels, faults
       and record N/A): setup +8.8, hold +6.8, IR 0.36%, 22,686 synthesized
       and 23,817 placed cells
   * - top synthesis
     - 31,901 cells in the flow's count (31,344 in run clean_build_1: ABC's
       result depends on the build folder)
   * - top placement and clock tree
     - setup +0.8, hold +9.0 on the estimates after the tree
   * - top global route
     - no overflow; setup -67.5 (286 endpoints), hold -8.1 before repair
   * - repair after global route
     - slew repair 59 buffers; setup repair to +0.15 with one cloned gate;
       the hold repair's first routing update then stopped on GRT-0228
       (horizontal edge usage 65531 against 3300 at grid cell (255, 221))

Cause
-----

The stage repaired setup and hold inside one incremental global route.
Four probes ran the stage's repair again on this run's clock-tree database
(``openroad`` with the stage's script cut after the repair):

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - result
   * - O
     - none (3 threads instead of 12)
     - GRT-0228 at the same grid cell, after the clone
   * - B
     - setup and hold repaired in incremental routes of their own
     - GRT-0228 at the end of the setup repair's route, after the clone
   * - A
     - no gate cloning (``repair_timing -skip_gate_cloning``)
     - ran through: setup -49.6, hold -4.7
   * - C
     - no gate cloning, setup and hold in routes of their own
     - ran through: setup -20.0, hold +10.1
   * - C2
     - C and a second round
     - ran through: setup +8.0, hold +10.1, no overflow

A gate cloned by the setup repair leaves the incremental global route with
an edge usage below zero (65531 is -5 in 16 bits), which the next update
rejects. The same fault had stopped a second repair round with GRT-0229 in
run final_gamboge_idx_2. Commit a2ca68a takes gate cloning out of the
route stage's and the ECO's repairs, repairs setup and hold in incremental
routes of their own, and gives the top two rounds (probe C2).

Flat timing on probe C's database with a fresh global route read -39.3 at
u_descriptor_queue.entry_g[34] from u_port0/rx_tile_skip, the path family
that missed in run clean_build_1's flat check.

Excerpts: route_repair.txt (the stage's repair and its stop, and the end of probe C2).

Not run
-------

The top's detailed route, ECO, final stage and sign-off, the own checks,
``signoff run --release`` and ``make handoff`` did not run on this clone.
