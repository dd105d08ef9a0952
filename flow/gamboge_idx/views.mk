# Forwarded clock outputs, written into the timing views as combinational
# arcs from core_clk, as in the partition's
CLOCK_OUTPUTS = tx_clk0 tx_clk1 tx_clk2 tx_clk3

# Slew limit in ps written on the views' input pins, the cells' own limit
INPUT_SLEW_LIMIT_PS = 320

# Views at SS and FF only. A typical view is made for the partition alone,
# since the top's own flow reads it.
ABSTRACT_CORNERS = slow fast
