route_gamboge_idx_trial_9
=========================

Trial 8 with one free site on each side of every five- and six-input cell
(set_placement_padding on 141 cell types, set again after each read_db
since the database does not keep it), to clear the pin-access violations
that trial 8's second routing pass still held on those cells. Built in a
scratch folder with 3 threads from the same synthesis, to global route.

After placement none of the 4,460 padded cells stood against a neighbour
(trial 8: 2,186). Global routing needed 8 extra iterations and ended with
no overflow. Setup at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - trial 8
     - trial 9
   * - global route, before repair
     - -86.0 ps
     - -73.1 ps
   * - after repair
     - -5.2 ps on 1 endpoint
     - -44.3 ps, TNS -619.7 ps on 20 endpoints

The failing paths end in the descriptor queue, whose cells are held in the
30 x 16 um box in the band's middle; padding spread them over more of it::

  u_descriptor_queue.entry_g[31]/D (SDFHx1_ASAP7_75t_R) 1301.46 1345.78  -44.33 (VIOLATED)
  u_descriptor_queue.entry_g[33]/D (SDFHx1_ASAP7_75t_R) 1304.77 1335.89  -31.12 (VIOLATED)

Trial 8's detailed routing had meanwhile reached 47 violations in its
seventh pass, so the padding was dropped and trial 8 was carried on. Its
detailed routing was not run.
