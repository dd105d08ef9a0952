Repeatable synthesis
====================

Release 1.0 could not be rebuilt cell for cell. A second clean build of the
same commit synthesized the partition to 22,691 cells against 22,750 in run
release_1_0, and its outline, the top's floorplan and every margin moved
with it. We looked for the step where two netlists of one commit first
differ, and removed the cause.

Where the netlists part
-----------------------

At commit c44b13c the partition was synthesized twice in one build folder
and once in another. The netlists differed in all three (22,670 and 22,672
cells in one folder, 22,660 in the other). Three more builds side by side,
with the design written out after each step, show where they part.

.. list-table::
   :header-rows: 1

   * - after
     - three builds
   * - elaboration (read_slang, clock gate map)
     - equal
   * - generic synthesis (synth -noabc, opt -purge)
     - equal
   * - dfflegalize
     - equal
   * - splitnets
     - three different files
   * - rename, scan map, dfflibmap, ABC
     - three different netlists

The files written after splitnets hold the same lines in another order
(sorted, they are equal). In one yosys process splitnets creates its new
wires in an order that changes from run to run, and every pass after it,
ABC included, follows that order. read_slang with one thread instead of
its default changed nothing. Read back from the file in a fresh process,
the same steps gave one result every time.

Fix
---

Synthesis now runs as two yosys processes (commit ce18375). The first
elaborates and runs generic synthesis and writes the design out
(flow/common/synth_generic.tcl). The second reads it back and does the
rest (flow/common/synth.tcl).

.. list-table::
   :header-rows: 1

   * - build
     - partition netlist
     - top netlist
   * - folder 1, checkout 1
     - 9a78a49c, 22,954 cells
     - b91915a5, 31,180 cells
   * - folder 2, checkout 1
     - 9a78a49c
     - b91915a5
   * - folder 3, checkout 1
     - 9a78a49c
     - not run
   * - folder 4, checkout 2 (another path)
     - 9a78a49c
     - b91915a5 (8 threads)
   * - folder 5, make synth-gamboge_idx from the main checkout
     - not run
     - b91915a5

The figures are the first eight digits of each synth.v's MD5 sum. The
partition now has 3,416.7 um2 of cells where the three earlier builds had
about 3,370 to 3,380. That is one more sample of ABC's result, now fixed.

Fixed outlines
--------------

With one netlist per commit the partition's outline no longer needs to
follow synthesis. It is fixed at 100 x 76.68 um (the specification's
Fixed outlines), which the new netlist fills to 56.5%. The floorplan stage
fails outside 56 +/- 2%. With a 70 um die it stopped as it should::

    Error: stage_floorplan.tcl, 12 synthesis fills 62.1% of the fixed core, outside 56 +/- 2%

Not checked: OpenROAD's later stages were not run twice for a comparison,
so only the synthesized netlist is shown to repeat.

Partition on the repeatable netlist
-----------------------------------

The partition was then built from that netlist to its views on the fixed
outline (``make abstract-idx_port THREADS=8`` from commit d701bfa; the
clock, route and later stages ran a second time after a settings file of
the flow changed under the running build, with no change for the
partition) and signed off with ``signoff run signoff/idx_port.toml -j 3``
(run idx_port_repeat_1).

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_0
     - idx_port_repeat_1
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (record included)
   * - synthesized cells, sign-off's count
     - 22,750
     - 22,951
   * - die
     - 100 x 76.68 um
     - 100 x 76.68 um
   * - setup at SS
     - +9.5 ps
     - +9.1 ps
   * - hold
     - +8.0 ps
     - +6.9 ps
   * - IR drop
     - 0.30% VDD, 0.36% VSS
     - 0.33% VDD, 0.29% VSS
   * - power
     - 32.5 mW
     - 32.5 mW

Its record check compared the run with runs/signoff.csv (21 of 21 within
their margins). The own checks of the partition's layout were not run on
it, since they run on both levels together.
