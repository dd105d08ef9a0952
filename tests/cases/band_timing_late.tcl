# Setup uncertainty of 80 ps (constraint units) on every clock in place of
# the func constraints' 30 ps, far beyond the partition's margin, so that
# band-timing must fail at SS setup
set_clock_uncertainty -setup 80 [all_clocks]
