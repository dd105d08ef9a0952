# POWER
# The replay SRAMs sit inside the partitions, whose power is their own run's.
# The top is fed at its bumps, each rail's on a 43.2 um grid, through the M9
# straps under each 16 um pad. Points written by scripts/bump_sources.tcl
# from the floorplan of the 545.94 x 108 um die, three rows of VDD and two
# of VSS.
[power]
macro_mw.fakeregfile_128x64 = 2.0
sources.VDD = [
  ["M9", 29.080, 4.800], ["M9", 29.080, 8.800], ["M9", 29.080, 12.800], ["M9", 29.080, 16.800],
  ["M9", 23.680, 4.800], ["M9", 23.680, 8.800], ["M9", 23.680, 12.800], ["M9", 23.680, 16.800],
  ["M9", 18.280, 4.800], ["M9", 18.280, 8.800], ["M9", 18.280, 12.800], ["M9", 18.280, 16.800],
  ["M9", 72.280, 4.800], ["M9", 72.280, 8.800], ["M9", 72.280, 12.800], ["M9", 72.280, 16.800],
  ["M9", 66.880, 4.800], ["M9", 66.880, 8.800], ["M9", 66.880, 12.800], ["M9", 66.880, 16.800],
  ["M9", 61.480, 4.800], ["M9", 61.480, 8.800], ["M9", 61.480, 12.800], ["M9", 61.480, 16.800],
  ["M9", 115.480, 4.800], ["M9", 115.480, 8.800], ["M9", 115.480, 12.800], ["M9", 115.480, 16.800],
  ["M9", 110.080, 4.800], ["M9", 110.080, 8.800], ["M9", 110.080, 12.800], ["M9", 110.080, 16.800],
  ["M9", 104.680, 4.800], ["M9", 104.680, 8.800], ["M9", 104.680, 12.800], ["M9", 104.680, 16.800],
  ["M9", 158.680, 4.800], ["M9", 158.680, 8.800], ["M9", 158.680, 12.800], ["M9", 158.680, 16.800],
  ["M9", 153.280, 4.800], ["M9", 153.280, 8.800], ["M9", 153.280, 12.800], ["M9", 153.280, 16.800],
  ["M9", 147.880, 4.800], ["M9", 147.880, 8.800], ["M9", 147.880, 12.800], ["M9", 147.880, 16.800],
  ["M9", 201.880, 4.800], ["M9", 201.880, 8.800], ["M9", 201.880, 12.800], ["M9", 201.880, 16.800],
  ["M9", 196.480, 4.800], ["M9", 196.480, 8.800], ["M9", 196.480, 12.800], ["M9", 196.480, 16.800],
  ["M9", 191.080, 4.800], ["M9", 191.080, 8.800], ["M9", 191.080, 12.800], ["M9", 191.080, 16.800],
  ["M9", 245.080, 4.800], ["M9", 245.080, 8.800], ["M9", 245.080, 12.800], ["M9", 245.080, 16.800],
  ["M9", 239.680, 4.800], ["M9", 239.680, 8.800], ["M9", 239.680, 12.800], ["M9", 239.680, 16.800],
  ["M9", 234.280, 4.800], ["M9", 234.280, 8.800], ["M9", 234.280, 12.800], ["M9", 234.280, 16.800],
  ["M9", 288.280, 4.800], ["M9", 288.280, 8.800], ["M9", 288.280, 12.800], ["M9", 288.280, 16.800],
  ["M9", 282.880, 4.800], ["M9", 282.880, 8.800], ["M9", 282.880, 12.800], ["M9", 282.880, 16.800],
  ["M9", 277.480, 4.800], ["M9", 277.480, 8.800], ["M9", 277.480, 12.800], ["M9", 277.480, 16.800],
  ["M9", 331.480, 4.800], ["M9", 331.480, 8.800], ["M9", 331.480, 12.800], ["M9", 331.480, 16.800],
  ["M9", 326.080, 4.800], ["M9", 326.080, 8.800], ["M9", 326.080, 12.800], ["M9", 326.080, 16.800],
  ["M9", 320.680, 4.800], ["M9", 320.680, 8.800], ["M9", 320.680, 12.800], ["M9", 320.680, 16.800],
  ["M9", 374.680, 4.800], ["M9", 374.680, 8.800], ["M9", 374.680, 12.800], ["M9", 374.680, 16.800],
  ["M9", 369.280, 4.800], ["M9", 369.280, 8.800], ["M9", 369.280, 12.800], ["M9", 369.280, 16.800],
  ["M9", 363.880, 4.800], ["M9", 363.880, 8.800], ["M9", 363.880, 12.800], ["M9", 363.880, 16.800],
  ["M9", 417.880, 4.800], ["M9", 417.880, 8.800], ["M9", 417.880, 12.800], ["M9", 417.880, 16.800],
  ["M9", 412.480, 4.800], ["M9", 412.480, 8.800], ["M9", 412.480, 12.800], ["M9", 412.480, 16.800],
  ["M9", 407.080, 4.800], ["M9", 407.080, 8.800], ["M9", 407.080, 12.800], ["M9", 407.080, 16.800],
  ["M9", 461.080, 4.800], ["M9", 461.080, 8.800], ["M9", 461.080, 12.800], ["M9", 461.080, 16.800],
  ["M9", 455.680, 4.800], ["M9", 455.680, 8.800], ["M9", 455.680, 12.800], ["M9", 455.680, 16.800],
  ["M9", 450.280, 4.800], ["M9", 450.280, 8.800], ["M9", 450.280, 12.800], ["M9", 450.280, 16.800],
  ["M9", 504.280, 4.800], ["M9", 504.280, 8.800], ["M9", 504.280, 12.800], ["M9", 504.280, 16.800],
  ["M9", 498.880, 4.800], ["M9", 498.880, 8.800], ["M9", 498.880, 12.800], ["M9", 498.880, 16.800],
  ["M9", 493.480, 4.800], ["M9", 493.480, 8.800], ["M9", 493.480, 12.800], ["M9", 493.480, 16.800],
  ["M9", 29.080, 48.000], ["M9", 29.080, 52.000], ["M9", 29.080, 56.000], ["M9", 29.080, 60.000],
  ["M9", 23.680, 48.000], ["M9", 23.680, 52.000], ["M9", 23.680, 56.000], ["M9", 23.680, 60.000],
  ["M9", 18.280, 48.000], ["M9", 18.280, 52.000], ["M9", 18.280, 56.000], ["M9", 18.280, 60.000],
  ["M9", 72.280, 48.000], ["M9", 72.280, 52.000], ["M9", 72.280, 56.000], ["M9", 72.280, 60.000],
  ["M9", 66.880, 48.000], ["M9", 66.880, 52.000], ["M9", 66.880, 56.000], ["M9", 66.880, 60.000],
  ["M9", 61.480, 48.000], ["M9", 61.480, 52.000], ["M9", 61.480, 56.000], ["M9", 61.480, 60.000],
  ["M9", 115.480, 52.000], ["M9", 115.480, 56.000], ["M9", 115.480, 60.000], ["M9", 110.080, 48.000],
  ["M9", 110.080, 52.000], ["M9", 110.080, 56.000], ["M9", 110.080, 60.000], ["M9", 104.680, 48.000],
  ["M9", 104.680, 52.000], ["M9", 104.680, 56.000], ["M9", 104.680, 60.000], ["M9", 158.680, 48.000],
  ["M9", 158.680, 52.000], ["M9", 158.680, 56.000], ["M9", 158.680, 60.000], ["M9", 153.280, 48.000],
  ["M9", 153.280, 52.000], ["M9", 153.280, 56.000], ["M9", 153.280, 60.000], ["M9", 147.880, 48.000],
  ["M9", 147.880, 52.000], ["M9", 147.880, 56.000], ["M9", 147.880, 60.000], ["M9", 201.880, 48.000],
  ["M9", 201.880, 52.000], ["M9", 201.880, 56.000], ["M9", 201.880, 60.000], ["M9", 196.480, 48.000],
  ["M9", 196.480, 52.000], ["M9", 196.480, 56.000], ["M9", 196.480, 60.000], ["M9", 191.080, 48.000],
  ["M9", 191.080, 52.000], ["M9", 191.080, 56.000], ["M9", 191.080, 60.000], ["M9", 245.080, 48.000],
  ["M9", 245.080, 52.000], ["M9", 245.080, 56.000], ["M9", 245.080, 60.000], ["M9", 239.680, 48.000],
  ["M9", 239.680, 52.000], ["M9", 239.680, 56.000], ["M9", 239.680, 60.000], ["M9", 234.280, 48.000],
  ["M9", 234.280, 52.000], ["M9", 234.280, 56.000], ["M9", 234.280, 60.000], ["M9", 288.280, 48.000],
  ["M9", 288.280, 52.000], ["M9", 288.280, 56.000], ["M9", 288.280, 60.000], ["M9", 282.880, 48.000],
  ["M9", 282.880, 52.000], ["M9", 282.880, 56.000], ["M9", 282.880, 60.000], ["M9", 277.480, 48.000],
  ["M9", 277.480, 52.000], ["M9", 277.480, 56.000], ["M9", 277.480, 60.000], ["M9", 331.480, 48.000],
  ["M9", 331.480, 52.000], ["M9", 331.480, 56.000], ["M9", 331.480, 60.000], ["M9", 326.080, 48.000],
  ["M9", 326.080, 52.000], ["M9", 326.080, 56.000], ["M9", 326.080, 60.000], ["M9", 320.680, 48.000],
  ["M9", 320.680, 52.000], ["M9", 320.680, 56.000], ["M9", 320.680, 60.000], ["M9", 374.680, 48.000],
  ["M9", 374.680, 52.000], ["M9", 374.680, 56.000], ["M9", 374.680, 60.000], ["M9", 369.280, 48.000],
  ["M9", 369.280, 52.000], ["M9", 369.280, 56.000], ["M9", 369.280, 60.000], ["M9", 363.880, 48.000],
  ["M9", 363.880, 52.000], ["M9", 363.880, 56.000], ["M9", 363.880, 60.000], ["M9", 417.880, 48.000],
  ["M9", 417.880, 52.000], ["M9", 417.880, 56.000], ["M9", 417.880, 60.000], ["M9", 412.480, 48.000],
  ["M9", 412.480, 52.000], ["M9", 412.480, 56.000], ["M9", 412.480, 60.000], ["M9", 407.080, 48.000],
  ["M9", 407.080, 52.000], ["M9", 407.080, 56.000], ["M9", 407.080, 60.000], ["M9", 461.080, 48.000],
  ["M9", 461.080, 52.000], ["M9", 461.080, 56.000], ["M9", 461.080, 60.000], ["M9", 455.680, 48.000],
  ["M9", 455.680, 52.000], ["M9", 455.680, 56.000], ["M9", 455.680, 60.000], ["M9", 450.280, 48.000],
  ["M9", 450.280, 52.000], ["M9", 450.280, 56.000], ["M9", 450.280, 60.000], ["M9", 504.280, 48.000],
  ["M9", 504.280, 52.000], ["M9", 504.280, 56.000], ["M9", 504.280, 60.000], ["M9", 498.880, 48.000],
  ["M9", 498.880, 52.000], ["M9", 498.880, 56.000], ["M9", 498.880, 60.000], ["M9", 493.480, 48.000],
  ["M9", 493.480, 52.000], ["M9", 493.480, 56.000], ["M9", 493.480, 60.000], ["M9", 29.080, 91.200],
  ["M9", 29.080, 95.200], ["M9", 29.080, 99.200], ["M9", 29.080, 103.200], ["M9", 23.680, 91.200],
  ["M9", 23.680, 95.200], ["M9", 23.680, 99.200], ["M9", 23.680, 103.200], ["M9", 18.280, 91.200],
  ["M9", 18.280, 95.200], ["M9", 18.280, 99.200], ["M9", 18.280, 103.200], ["M9", 72.280, 91.200],
  ["M9", 72.280, 95.200], ["M9", 72.280, 99.200], ["M9", 72.280, 103.200], ["M9", 66.880, 91.200],
  ["M9", 66.880, 95.200], ["M9", 66.880, 99.200], ["M9", 66.880, 103.200], ["M9", 61.480, 91.200],
  ["M9", 61.480, 95.200], ["M9", 61.480, 99.200], ["M9", 61.480, 103.200], ["M9", 115.480, 91.200],
  ["M9", 115.480, 95.200], ["M9", 115.480, 99.200], ["M9", 115.480, 103.200], ["M9", 110.080, 91.200],
  ["M9", 110.080, 95.200], ["M9", 110.080, 99.200], ["M9", 110.080, 103.200], ["M9", 104.680, 91.200],
  ["M9", 104.680, 95.200], ["M9", 104.680, 99.200], ["M9", 104.680, 103.200], ["M9", 158.680, 91.200],
  ["M9", 158.680, 95.200], ["M9", 158.680, 99.200], ["M9", 158.680, 103.200], ["M9", 153.280, 91.200],
  ["M9", 153.280, 95.200], ["M9", 153.280, 99.200], ["M9", 153.280, 103.200], ["M9", 147.880, 95.200],
  ["M9", 147.880, 99.200], ["M9", 147.880, 103.200], ["M9", 201.880, 91.200], ["M9", 201.880, 95.200],
  ["M9", 201.880, 99.200], ["M9", 201.880, 103.200], ["M9", 196.480, 91.200], ["M9", 196.480, 95.200],
  ["M9", 196.480, 99.200], ["M9", 196.480, 103.200], ["M9", 191.080, 91.200], ["M9", 191.080, 95.200],
  ["M9", 191.080, 99.200], ["M9", 191.080, 103.200], ["M9", 245.080, 91.200], ["M9", 245.080, 95.200],
  ["M9", 245.080, 99.200], ["M9", 245.080, 103.200], ["M9", 239.680, 91.200], ["M9", 239.680, 95.200],
  ["M9", 239.680, 99.200], ["M9", 239.680, 103.200], ["M9", 234.280, 91.200], ["M9", 234.280, 95.200],
  ["M9", 234.280, 99.200], ["M9", 234.280, 103.200], ["M9", 288.280, 91.200], ["M9", 288.280, 95.200],
  ["M9", 288.280, 99.200], ["M9", 288.280, 103.200], ["M9", 282.880, 91.200], ["M9", 282.880, 95.200],
  ["M9", 282.880, 99.200], ["M9", 282.880, 103.200], ["M9", 277.480, 91.200], ["M9", 277.480, 95.200],
  ["M9", 277.480, 99.200], ["M9", 277.480, 103.200], ["M9", 331.480, 91.200], ["M9", 331.480, 95.200],
  ["M9", 331.480, 99.200], ["M9", 331.480, 103.200], ["M9", 326.080, 91.200], ["M9", 326.080, 95.200],
  ["M9", 326.080, 99.200], ["M9", 326.080, 103.200], ["M9", 320.680, 91.200], ["M9", 320.680, 95.200],
  ["M9", 320.680, 99.200], ["M9", 320.680, 103.200], ["M9", 374.680, 91.200], ["M9", 374.680, 95.200],
  ["M9", 374.680, 99.200], ["M9", 374.680, 103.200], ["M9", 369.280, 91.200], ["M9", 369.280, 95.200],
  ["M9", 369.280, 99.200], ["M9", 369.280, 103.200], ["M9", 363.880, 91.200], ["M9", 363.880, 95.200],
  ["M9", 363.880, 99.200], ["M9", 363.880, 103.200], ["M9", 417.880, 91.200], ["M9", 417.880, 95.200],
  ["M9", 417.880, 99.200], ["M9", 417.880, 103.200], ["M9", 412.480, 91.200], ["M9", 412.480, 95.200],
  ["M9", 412.480, 99.200], ["M9", 412.480, 103.200], ["M9", 407.080, 91.200], ["M9", 407.080, 95.200],
  ["M9", 407.080, 99.200], ["M9", 407.080, 103.200], ["M9", 461.080, 91.200], ["M9", 461.080, 95.200],
  ["M9", 461.080, 99.200], ["M9", 461.080, 103.200], ["M9", 455.680, 91.200], ["M9", 455.680, 95.200],
  ["M9", 455.680, 99.200], ["M9", 455.680, 103.200], ["M9", 450.280, 91.200], ["M9", 450.280, 95.200],
  ["M9", 450.280, 99.200], ["M9", 450.280, 103.200], ["M9", 504.280, 91.200], ["M9", 504.280, 95.200],
  ["M9", 504.280, 99.200], ["M9", 504.280, 103.200], ["M9", 498.880, 91.200], ["M9", 498.880, 95.200],
  ["M9", 498.880, 99.200], ["M9", 498.880, 103.200], ["M9", 493.480, 91.200], ["M9", 493.480, 95.200],
  ["M9", 493.480, 99.200], ["M9", 493.480, 103.200]]
sources.VSS = [
  ["M9", 48.280, 26.400], ["M9", 48.280, 30.400], ["M9", 48.280, 34.400], ["M9", 48.280, 38.400],
  ["M9", 42.880, 26.400], ["M9", 42.880, 30.400], ["M9", 42.880, 34.400], ["M9", 42.880, 38.400],
  ["M9", 37.480, 26.400], ["M9", 37.480, 30.400], ["M9", 37.480, 34.400], ["M9", 37.480, 38.400],
  ["M9", 91.480, 26.400], ["M9", 91.480, 30.400], ["M9", 91.480, 34.400], ["M9", 91.480, 38.400],
  ["M9", 86.080, 26.400], ["M9", 86.080, 30.400], ["M9", 86.080, 34.400], ["M9", 86.080, 38.400],
  ["M9", 80.680, 26.400], ["M9", 80.680, 30.400], ["M9", 80.680, 34.400], ["M9", 80.680, 38.400],
  ["M9", 134.680, 26.400], ["M9", 134.680, 30.400], ["M9", 134.680, 34.400], ["M9", 134.680, 38.400],
  ["M9", 129.280, 26.400], ["M9", 129.280, 30.400], ["M9", 129.280, 34.400], ["M9", 129.280, 38.400],
  ["M9", 123.880, 26.400], ["M9", 123.880, 30.400], ["M9", 123.880, 34.400], ["M9", 123.880, 38.400],
  ["M9", 177.880, 26.400], ["M9", 177.880, 30.400], ["M9", 177.880, 34.400], ["M9", 177.880, 38.400],
  ["M9", 172.480, 26.400], ["M9", 172.480, 30.400], ["M9", 172.480, 34.400], ["M9", 172.480, 38.400],
  ["M9", 167.080, 26.400], ["M9", 167.080, 30.400], ["M9", 167.080, 34.400], ["M9", 167.080, 38.400],
  ["M9", 221.080, 26.400], ["M9", 221.080, 30.400], ["M9", 221.080, 34.400], ["M9", 221.080, 38.400],
  ["M9", 215.680, 26.400], ["M9", 215.680, 30.400], ["M9", 215.680, 34.400], ["M9", 215.680, 38.400],
  ["M9", 210.280, 26.400], ["M9", 210.280, 30.400], ["M9", 210.280, 34.400], ["M9", 210.280, 38.400],
  ["M9", 264.280, 26.400], ["M9", 264.280, 30.400], ["M9", 264.280, 34.400], ["M9", 264.280, 38.400],
  ["M9", 258.880, 26.400], ["M9", 258.880, 30.400], ["M9", 258.880, 34.400], ["M9", 258.880, 38.400],
  ["M9", 253.480, 26.400], ["M9", 253.480, 30.400], ["M9", 253.480, 34.400], ["M9", 253.480, 38.400],
  ["M9", 307.480, 26.400], ["M9", 307.480, 30.400], ["M9", 307.480, 34.400], ["M9", 307.480, 38.400],
  ["M9", 302.080, 26.400], ["M9", 302.080, 30.400], ["M9", 302.080, 34.400], ["M9", 302.080, 38.400],
  ["M9", 296.680, 26.400], ["M9", 296.680, 30.400], ["M9", 296.680, 34.400], ["M9", 296.680, 38.400],
  ["M9", 350.680, 26.400], ["M9", 350.680, 30.400], ["M9", 350.680, 34.400], ["M9", 350.680, 38.400],
  ["M9", 345.280, 26.400], ["M9", 345.280, 30.400], ["M9", 345.280, 34.400], ["M9", 345.280, 38.400],
  ["M9", 339.880, 26.400], ["M9", 339.880, 30.400], ["M9", 339.880, 34.400], ["M9", 339.880, 38.400],
  ["M9", 393.880, 26.400], ["M9", 393.880, 30.400], ["M9", 393.880, 34.400], ["M9", 393.880, 38.400],
  ["M9", 388.480, 26.400], ["M9", 388.480, 30.400], ["M9", 388.480, 34.400], ["M9", 388.480, 38.400],
  ["M9", 383.080, 26.400], ["M9", 383.080, 30.400], ["M9", 383.080, 34.400], ["M9", 383.080, 38.400],
  ["M9", 437.080, 26.400], ["M9", 437.080, 30.400], ["M9", 437.080, 34.400], ["M9", 437.080, 38.400],
  ["M9", 431.680, 26.400], ["M9", 431.680, 30.400], ["M9", 431.680, 34.400], ["M9", 431.680, 38.400],
  ["M9", 426.280, 26.400], ["M9", 426.280, 30.400], ["M9", 426.280, 34.400], ["M9", 426.280, 38.400],
  ["M9", 480.280, 26.400], ["M9", 480.280, 30.400], ["M9", 480.280, 34.400], ["M9", 480.280, 38.400],
  ["M9", 474.880, 26.400], ["M9", 474.880, 30.400], ["M9", 474.880, 34.400], ["M9", 474.880, 38.400],
  ["M9", 469.480, 26.400], ["M9", 469.480, 30.400], ["M9", 469.480, 34.400], ["M9", 469.480, 38.400],
  ["M9", 523.480, 26.400], ["M9", 523.480, 30.400], ["M9", 523.480, 34.400], ["M9", 523.480, 38.400],
  ["M9", 518.080, 26.400], ["M9", 518.080, 30.400], ["M9", 518.080, 34.400], ["M9", 518.080, 38.400],
  ["M9", 512.680, 26.400], ["M9", 512.680, 30.400], ["M9", 512.680, 34.400], ["M9", 512.680, 38.400],
  ["M9", 48.280, 69.600], ["M9", 48.280, 73.600], ["M9", 48.280, 77.600], ["M9", 48.280, 81.600],
  ["M9", 42.880, 69.600], ["M9", 42.880, 73.600], ["M9", 42.880, 77.600], ["M9", 42.880, 81.600],
  ["M9", 37.480, 69.600], ["M9", 37.480, 73.600], ["M9", 37.480, 77.600], ["M9", 37.480, 81.600],
  ["M9", 91.480, 69.600], ["M9", 91.480, 73.600], ["M9", 91.480, 77.600], ["M9", 91.480, 81.600],
  ["M9", 86.080, 69.600], ["M9", 86.080, 73.600], ["M9", 86.080, 77.600], ["M9", 86.080, 81.600],
  ["M9", 80.680, 69.600], ["M9", 80.680, 77.600], ["M9", 80.680, 81.600], ["M9", 134.680, 69.600],
  ["M9", 134.680, 73.600], ["M9", 134.680, 77.600], ["M9", 134.680, 81.600], ["M9", 129.280, 69.600],
  ["M9", 129.280, 73.600], ["M9", 129.280, 77.600], ["M9", 129.280, 81.600], ["M9", 123.880, 69.600],
  ["M9", 123.880, 73.600], ["M9", 123.880, 77.600], ["M9", 123.880, 81.600], ["M9", 177.880, 69.600],
  ["M9", 177.880, 73.600], ["M9", 177.880, 77.600], ["M9", 177.880, 81.600], ["M9", 172.480, 69.600],
  ["M9", 172.480, 73.600], ["M9", 172.480, 77.600], ["M9", 172.480, 81.600], ["M9", 167.080, 69.600],
  ["M9", 167.080, 73.600], ["M9", 167.080, 77.600], ["M9", 167.080, 81.600], ["M9", 221.080, 69.600],
  ["M9", 221.080, 73.600], ["M9", 221.080, 77.600], ["M9", 221.080, 81.600], ["M9", 215.680, 69.600],
  ["M9", 215.680, 73.600], ["M9", 215.680, 77.600], ["M9", 215.680, 81.600], ["M9", 210.280, 69.600],
  ["M9", 210.280, 73.600], ["M9", 210.280, 77.600], ["M9", 210.280, 81.600], ["M9", 264.280, 69.600],
  ["M9", 264.280, 73.600], ["M9", 264.280, 77.600], ["M9", 264.280, 81.600], ["M9", 258.880, 69.600],
  ["M9", 258.880, 73.600], ["M9", 258.880, 77.600], ["M9", 258.880, 81.600], ["M9", 253.480, 69.600],
  ["M9", 253.480, 73.600], ["M9", 253.480, 77.600], ["M9", 253.480, 81.600], ["M9", 307.480, 69.600],
  ["M9", 307.480, 73.600], ["M9", 307.480, 77.600], ["M9", 307.480, 81.600], ["M9", 302.080, 69.600],
  ["M9", 302.080, 73.600], ["M9", 302.080, 77.600], ["M9", 302.080, 81.600], ["M9", 296.680, 69.600],
  ["M9", 296.680, 73.600], ["M9", 296.680, 77.600], ["M9", 296.680, 81.600], ["M9", 350.680, 69.600],
  ["M9", 350.680, 73.600], ["M9", 350.680, 77.600], ["M9", 350.680, 81.600], ["M9", 345.280, 69.600],
  ["M9", 345.280, 73.600], ["M9", 345.280, 77.600], ["M9", 345.280, 81.600], ["M9", 339.880, 69.600],
  ["M9", 339.880, 73.600], ["M9", 339.880, 77.600], ["M9", 339.880, 81.600], ["M9", 393.880, 69.600],
  ["M9", 393.880, 73.600], ["M9", 393.880, 77.600], ["M9", 393.880, 81.600], ["M9", 388.480, 69.600],
  ["M9", 388.480, 73.600], ["M9", 388.480, 77.600], ["M9", 388.480, 81.600], ["M9", 383.080, 69.600],
  ["M9", 383.080, 73.600], ["M9", 383.080, 77.600], ["M9", 383.080, 81.600], ["M9", 437.080, 69.600],
  ["M9", 437.080, 73.600], ["M9", 437.080, 77.600], ["M9", 437.080, 81.600], ["M9", 431.680, 69.600],
  ["M9", 431.680, 73.600], ["M9", 431.680, 77.600], ["M9", 431.680, 81.600], ["M9", 426.280, 69.600],
  ["M9", 426.280, 73.600], ["M9", 426.280, 77.600], ["M9", 426.280, 81.600], ["M9", 480.280, 69.600],
  ["M9", 480.280, 73.600], ["M9", 480.280, 77.600], ["M9", 480.280, 81.600], ["M9", 474.880, 69.600],
  ["M9", 474.880, 73.600], ["M9", 474.880, 77.600], ["M9", 474.880, 81.600], ["M9", 469.480, 69.600],
  ["M9", 469.480, 73.600], ["M9", 469.480, 77.600], ["M9", 469.480, 81.600], ["M9", 523.480, 69.600],
  ["M9", 523.480, 73.600], ["M9", 523.480, 77.600], ["M9", 523.480, 81.600], ["M9", 518.080, 69.600],
  ["M9", 518.080, 73.600], ["M9", 518.080, 77.600], ["M9", 518.080, 81.600], ["M9", 512.680, 69.600],
  ["M9", 512.680, 73.600], ["M9", 512.680, 77.600], ["M9", 512.680, 81.600]]
