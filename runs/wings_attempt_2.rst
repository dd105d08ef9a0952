Wings outline, attempt 2
========================

Attempt 1 left its overflow under the centred egress pins. Attempt 2 moved
the egress lanes over the wings' open tops (lanes 0 to 7 over the west
wing, 8 to 15 over the east, 0.192 um pitch), so that the egress buffer
could stand there, and centred every ingress slot on its partition. All
else was attempt 1's. The change is runs/wings_attempt_2/pins.patch against
commit 6d916ff, built in a folder of its own on the partition of run
idx_port_repeat_1 with THREADS=7, to global route.

.. image:: wings_attempt_2/place.png

The egress buffer did not follow its pins. Its cells spread along the whole
corridor, between the rotator's inputs from both wings and the drain and
count logic at the middle, and the corridor is packed from end to end.

The clock tree came out as in attempt 1 (columns and wings 407.6 to
424.4 ps against 416.3, SRAM clock pins 386.0 and 386.5 ps against 386.3,
at SS on placement estimates). Placement ended at +16.3 ps setup with ideal
clocks (attempt 1: +42.9 ps), and the clock stage at 0.0 ps.

Global route did not converge. After the first 30 extra iterations it
started further rounds of 30 (the router had dropped the non-default rule
of four clock nets to ease congestion), and it was stopped in the fifth
round, about 65 minutes in, without a final congestion report.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 2
   * - egress pins
     - centre
     - over the wings
   * - setup after placement, ideal clocks
     - +42.9 ps
     - +16.3 ps
   * - global route
     - ended with 1,152 overflow
     - stopped, not converging after more than 120 extra iterations

Attempt 2 is worse than attempt 1, and the flow keeps the centred egress
pins. Not run: repair after global route, detailed routing and every later
check.
