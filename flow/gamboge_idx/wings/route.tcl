# GLOBAL ROUTE
# Over the SRAMs only M6 runs east-west, so it keeps every track. The stock
# 0.25 on every layer left the band overflowing, and 0.05 on M6 left 19
# overflows on one M6 row over the column 1 and 2 SRAMs of the 432 um die.
set route_layer_adjustments {M2-M3 0.25 M4-M5 0.10 M6 0.0 M7 0.05}
