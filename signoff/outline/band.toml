# POWER
# The replay SRAMs sit inside the partitions, whose power is their own run's.
# The top is fed at its bumps, each rail's on a 43.2 um grid, through the M9
# straps under each 16 um pad. Points written by scripts/bump_sources.tcl
# from the floorplan of the 432 x 138.24 um die, three rows of each rail.
[power]
macro_mw.fakeregfile_128x64 = 2.0
sources.VDD = [
  ["M9", 29.080, 9.120], ["M9", 29.080, 13.120], ["M9", 29.080, 17.120], ["M9", 29.080, 21.120],
  ["M9", 23.680, 9.120], ["M9", 23.680, 13.120], ["M9", 23.680, 17.120], ["M9", 23.680, 21.120],
  ["M9", 18.280, 9.120], ["M9", 18.280, 13.120], ["M9", 18.280, 17.120], ["M9", 18.280, 21.120],
  ["M9", 72.280, 9.120], ["M9", 72.280, 13.120], ["M9", 72.280, 17.120], ["M9", 72.280, 21.120],
  ["M9", 66.880, 9.120], ["M9", 66.880, 13.120], ["M9", 66.880, 17.120], ["M9", 66.880, 21.120],
  ["M9", 61.480, 9.120], ["M9", 61.480, 13.120], ["M9", 61.480, 17.120], ["M9", 61.480, 21.120],
  ["M9", 115.480, 9.120], ["M9", 115.480, 13.120], ["M9", 115.480, 17.120], ["M9", 115.480, 21.120],
  ["M9", 110.080, 9.120], ["M9", 110.080, 13.120], ["M9", 110.080, 17.120], ["M9", 110.080, 21.120],
  ["M9", 104.680, 9.120], ["M9", 104.680, 13.120], ["M9", 104.680, 17.120], ["M9", 104.680, 21.120],
  ["M9", 158.680, 9.120], ["M9", 158.680, 13.120], ["M9", 158.680, 17.120], ["M9", 158.680, 21.120],
  ["M9", 153.280, 9.120], ["M9", 153.280, 13.120], ["M9", 153.280, 17.120], ["M9", 153.280, 21.120],
  ["M9", 147.880, 9.120], ["M9", 147.880, 13.120], ["M9", 147.880, 17.120], ["M9", 147.880, 21.120],
  ["M9", 201.880, 9.120], ["M9", 201.880, 13.120], ["M9", 201.880, 17.120], ["M9", 201.880, 21.120],
  ["M9", 196.480, 9.120], ["M9", 196.480, 13.120], ["M9", 196.480, 17.120], ["M9", 196.480, 21.120],
  ["M9", 191.080, 9.120], ["M9", 191.080, 13.120], ["M9", 191.080, 17.120], ["M9", 191.080, 21.120],
  ["M9", 245.080, 9.120], ["M9", 245.080, 13.120], ["M9", 245.080, 17.120], ["M9", 245.080, 21.120],
  ["M9", 239.680, 9.120], ["M9", 239.680, 13.120], ["M9", 239.680, 17.120], ["M9", 239.680, 21.120],
  ["M9", 234.280, 9.120], ["M9", 234.280, 13.120], ["M9", 234.280, 17.120], ["M9", 234.280, 21.120],
  ["M9", 288.280, 9.120], ["M9", 288.280, 13.120], ["M9", 288.280, 17.120], ["M9", 288.280, 21.120],
  ["M9", 282.880, 9.120], ["M9", 282.880, 13.120], ["M9", 282.880, 17.120], ["M9", 282.880, 21.120],
  ["M9", 277.480, 9.120], ["M9", 277.480, 13.120], ["M9", 277.480, 17.120], ["M9", 277.480, 21.120],
  ["M9", 331.480, 9.120], ["M9", 331.480, 13.120], ["M9", 331.480, 17.120], ["M9", 331.480, 21.120],
  ["M9", 326.080, 9.120], ["M9", 326.080, 13.120], ["M9", 326.080, 17.120], ["M9", 326.080, 21.120],
  ["M9", 320.680, 9.120], ["M9", 320.680, 13.120], ["M9", 320.680, 17.120], ["M9", 320.680, 21.120],
  ["M9", 374.680, 9.120], ["M9", 374.680, 13.120], ["M9", 374.680, 17.120], ["M9", 374.680, 21.120],
  ["M9", 369.280, 9.120], ["M9", 369.280, 13.120], ["M9", 369.280, 17.120], ["M9", 369.280, 21.120],
  ["M9", 363.880, 9.120], ["M9", 363.880, 13.120], ["M9", 363.880, 17.120], ["M9", 363.880, 21.120],
  ["M9", 417.880, 9.120], ["M9", 417.880, 13.120], ["M9", 417.880, 17.120], ["M9", 417.880, 21.120],
  ["M9", 412.480, 9.120], ["M9", 412.480, 13.120], ["M9", 412.480, 17.120], ["M9", 412.480, 21.120],
  ["M9", 407.080, 9.120], ["M9", 407.080, 13.120], ["M9", 407.080, 17.120], ["M9", 407.080, 21.120],
  ["M9", 29.080, 52.320], ["M9", 29.080, 56.320], ["M9", 29.080, 60.320], ["M9", 29.080, 64.320],
  ["M9", 23.680, 52.320], ["M9", 23.680, 56.320], ["M9", 23.680, 60.320], ["M9", 23.680, 64.320],
  ["M9", 18.280, 52.320], ["M9", 18.280, 56.320], ["M9", 18.280, 60.320], ["M9", 18.280, 64.320],
  ["M9", 72.280, 52.320], ["M9", 72.280, 56.320], ["M9", 72.280, 60.320], ["M9", 72.280, 64.320],
  ["M9", 66.880, 52.320], ["M9", 66.880, 56.320], ["M9", 66.880, 60.320], ["M9", 66.880, 64.320],
  ["M9", 61.480, 52.320], ["M9", 61.480, 56.320], ["M9", 61.480, 60.320], ["M9", 61.480, 64.320],
  ["M9", 115.480, 52.320], ["M9", 115.480, 56.320], ["M9", 115.480, 60.320], ["M9", 115.480, 64.320],
  ["M9", 110.080, 52.320], ["M9", 110.080, 56.320], ["M9", 110.080, 60.320], ["M9", 110.080, 64.320],
  ["M9", 104.680, 52.320], ["M9", 104.680, 56.320], ["M9", 104.680, 60.320], ["M9", 104.680, 64.320],
  ["M9", 158.680, 52.320], ["M9", 158.680, 56.320], ["M9", 158.680, 60.320], ["M9", 158.680, 64.320],
  ["M9", 153.280, 52.320], ["M9", 153.280, 56.320], ["M9", 153.280, 60.320], ["M9", 153.280, 64.320],
  ["M9", 147.880, 52.320], ["M9", 147.880, 56.320], ["M9", 147.880, 64.320], ["M9", 201.880, 52.320],
  ["M9", 201.880, 56.320], ["M9", 201.880, 60.320], ["M9", 201.880, 64.320], ["M9", 196.480, 52.320],
  ["M9", 196.480, 56.320], ["M9", 196.480, 60.320], ["M9", 196.480, 64.320], ["M9", 191.080, 52.320],
  ["M9", 191.080, 56.320], ["M9", 191.080, 60.320], ["M9", 191.080, 64.320], ["M9", 245.080, 52.320],
  ["M9", 245.080, 56.320], ["M9", 245.080, 60.320], ["M9", 245.080, 64.320], ["M9", 239.680, 52.320],
  ["M9", 239.680, 56.320], ["M9", 239.680, 60.320], ["M9", 239.680, 64.320], ["M9", 234.280, 52.320],
  ["M9", 234.280, 56.320], ["M9", 234.280, 60.320], ["M9", 234.280, 64.320], ["M9", 288.280, 52.320],
  ["M9", 288.280, 56.320], ["M9", 288.280, 60.320], ["M9", 288.280, 64.320], ["M9", 282.880, 52.320],
  ["M9", 282.880, 56.320], ["M9", 282.880, 60.320], ["M9", 282.880, 64.320], ["M9", 277.480, 52.320],
  ["M9", 277.480, 56.320], ["M9", 277.480, 60.320], ["M9", 277.480, 64.320], ["M9", 331.480, 52.320],
  ["M9", 331.480, 56.320], ["M9", 331.480, 60.320], ["M9", 331.480, 64.320], ["M9", 326.080, 52.320],
  ["M9", 326.080, 56.320], ["M9", 326.080, 60.320], ["M9", 326.080, 64.320], ["M9", 320.680, 52.320],
  ["M9", 320.680, 56.320], ["M9", 320.680, 60.320], ["M9", 320.680, 64.320], ["M9", 374.680, 52.320],
  ["M9", 374.680, 56.320], ["M9", 374.680, 60.320], ["M9", 374.680, 64.320], ["M9", 369.280, 52.320],
  ["M9", 369.280, 56.320], ["M9", 369.280, 60.320], ["M9", 369.280, 64.320], ["M9", 363.880, 52.320],
  ["M9", 363.880, 56.320], ["M9", 363.880, 60.320], ["M9", 363.880, 64.320], ["M9", 417.880, 52.320],
  ["M9", 417.880, 56.320], ["M9", 417.880, 60.320], ["M9", 417.880, 64.320], ["M9", 412.480, 52.320],
  ["M9", 412.480, 56.320], ["M9", 412.480, 60.320], ["M9", 412.480, 64.320], ["M9", 407.080, 52.320],
  ["M9", 407.080, 56.320], ["M9", 407.080, 60.320], ["M9", 407.080, 64.320], ["M9", 29.080, 95.520],
  ["M9", 29.080, 99.520], ["M9", 29.080, 103.520], ["M9", 29.080, 107.520], ["M9", 23.680, 95.520],
  ["M9", 23.680, 99.520], ["M9", 23.680, 103.520], ["M9", 23.680, 107.520], ["M9", 18.280, 95.520],
  ["M9", 18.280, 99.520], ["M9", 18.280, 103.520], ["M9", 18.280, 107.520], ["M9", 72.280, 95.520],
  ["M9", 72.280, 99.520], ["M9", 72.280, 103.520], ["M9", 72.280, 107.520], ["M9", 66.880, 95.520],
  ["M9", 66.880, 99.520], ["M9", 66.880, 103.520], ["M9", 66.880, 107.520], ["M9", 61.480, 95.520],
  ["M9", 61.480, 99.520], ["M9", 61.480, 103.520], ["M9", 61.480, 107.520], ["M9", 115.480, 95.520],
  ["M9", 115.480, 99.520], ["M9", 115.480, 103.520], ["M9", 115.480, 107.520], ["M9", 110.080, 95.520],
  ["M9", 110.080, 99.520], ["M9", 110.080, 103.520], ["M9", 110.080, 107.520], ["M9", 104.680, 95.520],
  ["M9", 104.680, 99.520], ["M9", 104.680, 103.520], ["M9", 104.680, 107.520], ["M9", 158.680, 95.520],
  ["M9", 158.680, 99.520], ["M9", 158.680, 103.520], ["M9", 158.680, 107.520], ["M9", 153.280, 95.520],
  ["M9", 153.280, 99.520], ["M9", 153.280, 103.520], ["M9", 153.280, 107.520], ["M9", 147.880, 95.520],
  ["M9", 147.880, 99.520], ["M9", 147.880, 103.520], ["M9", 147.880, 107.520], ["M9", 201.880, 95.520],
  ["M9", 201.880, 99.520], ["M9", 201.880, 103.520], ["M9", 201.880, 107.520], ["M9", 196.480, 95.520],
  ["M9", 196.480, 99.520], ["M9", 196.480, 103.520], ["M9", 196.480, 107.520], ["M9", 191.080, 95.520],
  ["M9", 191.080, 99.520], ["M9", 191.080, 103.520], ["M9", 191.080, 107.520], ["M9", 245.080, 95.520],
  ["M9", 245.080, 99.520], ["M9", 245.080, 103.520], ["M9", 245.080, 107.520], ["M9", 239.680, 95.520],
  ["M9", 239.680, 99.520], ["M9", 239.680, 103.520], ["M9", 239.680, 107.520], ["M9", 234.280, 95.520],
  ["M9", 234.280, 99.520], ["M9", 234.280, 103.520], ["M9", 234.280, 107.520], ["M9", 288.280, 95.520],
  ["M9", 288.280, 99.520], ["M9", 288.280, 103.520], ["M9", 288.280, 107.520], ["M9", 282.880, 95.520],
  ["M9", 282.880, 99.520], ["M9", 282.880, 103.520], ["M9", 282.880, 107.520], ["M9", 277.480, 95.520],
  ["M9", 277.480, 99.520], ["M9", 277.480, 103.520], ["M9", 277.480, 107.520], ["M9", 331.480, 95.520],
  ["M9", 331.480, 99.520], ["M9", 331.480, 103.520], ["M9", 331.480, 107.520], ["M9", 326.080, 95.520],
  ["M9", 326.080, 103.520], ["M9", 326.080, 107.520], ["M9", 320.680, 95.520], ["M9", 320.680, 99.520],
  ["M9", 320.680, 103.520], ["M9", 320.680, 107.520], ["M9", 374.680, 95.520], ["M9", 374.680, 99.520],
  ["M9", 374.680, 103.520], ["M9", 374.680, 107.520], ["M9", 369.280, 95.520], ["M9", 369.280, 99.520],
  ["M9", 369.280, 103.520], ["M9", 369.280, 107.520], ["M9", 363.880, 95.520], ["M9", 363.880, 99.520],
  ["M9", 363.880, 103.520], ["M9", 363.880, 107.520], ["M9", 417.880, 95.520], ["M9", 417.880, 99.520],
  ["M9", 417.880, 103.520], ["M9", 417.880, 107.520], ["M9", 412.480, 95.520], ["M9", 412.480, 99.520],
  ["M9", 412.480, 103.520], ["M9", 412.480, 107.520], ["M9", 407.080, 95.520], ["M9", 407.080, 99.520],
  ["M9", 407.080, 103.520], ["M9", 407.080, 107.520]
]
sources.VSS = [
  ["M9", 48.280, 30.720], ["M9", 48.280, 34.720], ["M9", 48.280, 38.720], ["M9", 48.280, 42.720],
  ["M9", 42.880, 30.720], ["M9", 42.880, 34.720], ["M9", 42.880, 38.720], ["M9", 42.880, 42.720],
  ["M9", 37.480, 30.720], ["M9", 37.480, 34.720], ["M9", 37.480, 38.720], ["M9", 37.480, 42.720],
  ["M9", 91.480, 30.720], ["M9", 91.480, 34.720], ["M9", 91.480, 38.720], ["M9", 91.480, 42.720],
  ["M9", 86.080, 30.720], ["M9", 86.080, 34.720], ["M9", 86.080, 38.720], ["M9", 86.080, 42.720],
  ["M9", 80.680, 30.720], ["M9", 80.680, 34.720], ["M9", 80.680, 38.720], ["M9", 80.680, 42.720],
  ["M9", 134.680, 30.720], ["M9", 134.680, 34.720], ["M9", 134.680, 38.720], ["M9", 134.680, 42.720],
  ["M9", 129.280, 30.720], ["M9", 129.280, 34.720], ["M9", 129.280, 38.720], ["M9", 129.280, 42.720],
  ["M9", 123.880, 30.720], ["M9", 123.880, 34.720], ["M9", 123.880, 38.720], ["M9", 123.880, 42.720],
  ["M9", 177.880, 30.720], ["M9", 177.880, 34.720], ["M9", 177.880, 38.720], ["M9", 177.880, 42.720],
  ["M9", 172.480, 30.720], ["M9", 172.480, 34.720], ["M9", 172.480, 38.720], ["M9", 172.480, 42.720],
  ["M9", 167.080, 30.720], ["M9", 167.080, 34.720], ["M9", 167.080, 38.720], ["M9", 167.080, 42.720],
  ["M9", 221.080, 30.720], ["M9", 221.080, 34.720], ["M9", 221.080, 38.720], ["M9", 221.080, 42.720],
  ["M9", 215.680, 30.720], ["M9", 215.680, 34.720], ["M9", 215.680, 38.720], ["M9", 215.680, 42.720],
  ["M9", 210.280, 30.720], ["M9", 210.280, 34.720], ["M9", 210.280, 38.720], ["M9", 210.280, 42.720],
  ["M9", 264.280, 30.720], ["M9", 264.280, 34.720], ["M9", 264.280, 38.720], ["M9", 264.280, 42.720],
  ["M9", 258.880, 30.720], ["M9", 258.880, 34.720], ["M9", 258.880, 38.720], ["M9", 258.880, 42.720],
  ["M9", 253.480, 30.720], ["M9", 253.480, 34.720], ["M9", 253.480, 38.720], ["M9", 253.480, 42.720],
  ["M9", 307.480, 30.720], ["M9", 307.480, 34.720], ["M9", 307.480, 38.720], ["M9", 307.480, 42.720],
  ["M9", 302.080, 30.720], ["M9", 302.080, 34.720], ["M9", 302.080, 38.720], ["M9", 302.080, 42.720],
  ["M9", 296.680, 30.720], ["M9", 296.680, 34.720], ["M9", 296.680, 38.720], ["M9", 296.680, 42.720],
  ["M9", 350.680, 30.720], ["M9", 350.680, 34.720], ["M9", 350.680, 38.720], ["M9", 350.680, 42.720],
  ["M9", 345.280, 30.720], ["M9", 345.280, 34.720], ["M9", 345.280, 38.720], ["M9", 345.280, 42.720],
  ["M9", 339.880, 30.720], ["M9", 339.880, 34.720], ["M9", 339.880, 38.720], ["M9", 339.880, 42.720],
  ["M9", 393.880, 30.720], ["M9", 393.880, 34.720], ["M9", 393.880, 38.720], ["M9", 393.880, 42.720],
  ["M9", 388.480, 30.720], ["M9", 388.480, 34.720], ["M9", 388.480, 38.720], ["M9", 388.480, 42.720],
  ["M9", 383.080, 30.720], ["M9", 383.080, 34.720], ["M9", 383.080, 38.720], ["M9", 383.080, 42.720],
  ["M9", 48.280, 73.920], ["M9", 48.280, 77.920], ["M9", 48.280, 81.920], ["M9", 48.280, 85.920],
  ["M9", 42.880, 73.920], ["M9", 42.880, 77.920], ["M9", 42.880, 81.920], ["M9", 42.880, 85.920],
  ["M9", 37.480, 73.920], ["M9", 37.480, 77.920], ["M9", 37.480, 81.920], ["M9", 37.480, 85.920],
  ["M9", 91.480, 73.920], ["M9", 91.480, 77.920], ["M9", 91.480, 81.920], ["M9", 91.480, 85.920],
  ["M9", 86.080, 73.920], ["M9", 86.080, 77.920], ["M9", 86.080, 81.920], ["M9", 86.080, 85.920],
  ["M9", 80.680, 73.920], ["M9", 80.680, 77.920], ["M9", 80.680, 81.920], ["M9", 80.680, 85.920],
  ["M9", 134.680, 73.920], ["M9", 134.680, 77.920], ["M9", 134.680, 81.920], ["M9", 134.680, 85.920],
  ["M9", 129.280, 73.920], ["M9", 129.280, 77.920], ["M9", 129.280, 81.920], ["M9", 129.280, 85.920],
  ["M9", 123.880, 73.920], ["M9", 123.880, 77.920], ["M9", 123.880, 81.920], ["M9", 123.880, 85.920],
  ["M9", 177.880, 73.920], ["M9", 177.880, 77.920], ["M9", 177.880, 81.920], ["M9", 177.880, 85.920],
  ["M9", 172.480, 73.920], ["M9", 172.480, 77.920], ["M9", 172.480, 81.920], ["M9", 172.480, 85.920],
  ["M9", 167.080, 73.920], ["M9", 167.080, 77.920], ["M9", 167.080, 81.920], ["M9", 167.080, 85.920],
  ["M9", 221.080, 73.920], ["M9", 221.080, 77.920], ["M9", 221.080, 81.920], ["M9", 221.080, 85.920],
  ["M9", 215.680, 73.920], ["M9", 215.680, 77.920], ["M9", 215.680, 81.920], ["M9", 215.680, 85.920],
  ["M9", 210.280, 73.920], ["M9", 210.280, 81.920], ["M9", 210.280, 85.920], ["M9", 264.280, 73.920],
  ["M9", 264.280, 77.920], ["M9", 264.280, 81.920], ["M9", 264.280, 85.920], ["M9", 258.880, 73.920],
  ["M9", 258.880, 77.920], ["M9", 258.880, 81.920], ["M9", 258.880, 85.920], ["M9", 253.480, 73.920],
  ["M9", 253.480, 77.920], ["M9", 253.480, 81.920], ["M9", 253.480, 85.920], ["M9", 307.480, 73.920],
  ["M9", 307.480, 77.920], ["M9", 307.480, 81.920], ["M9", 307.480, 85.920], ["M9", 302.080, 73.920],
  ["M9", 302.080, 77.920], ["M9", 302.080, 81.920], ["M9", 302.080, 85.920], ["M9", 296.680, 73.920],
  ["M9", 296.680, 77.920], ["M9", 296.680, 81.920], ["M9", 296.680, 85.920], ["M9", 350.680, 73.920],
  ["M9", 350.680, 77.920], ["M9", 350.680, 81.920], ["M9", 350.680, 85.920], ["M9", 345.280, 73.920],
  ["M9", 345.280, 77.920], ["M9", 345.280, 81.920], ["M9", 345.280, 85.920], ["M9", 339.880, 73.920],
  ["M9", 339.880, 77.920], ["M9", 339.880, 81.920], ["M9", 339.880, 85.920], ["M9", 393.880, 73.920],
  ["M9", 393.880, 77.920], ["M9", 393.880, 81.920], ["M9", 393.880, 85.920], ["M9", 388.480, 73.920],
  ["M9", 388.480, 77.920], ["M9", 388.480, 81.920], ["M9", 388.480, 85.920], ["M9", 383.080, 73.920],
  ["M9", 383.080, 77.920], ["M9", 383.080, 81.920], ["M9", 383.080, 85.920], ["M9", 48.280, 117.120],
  ["M9", 48.280, 121.120], ["M9", 48.280, 125.120], ["M9", 48.280, 129.120], ["M9", 42.880, 117.120],
  ["M9", 42.880, 121.120], ["M9", 42.880, 125.120], ["M9", 42.880, 129.120], ["M9", 37.480, 117.120],
  ["M9", 37.480, 121.120], ["M9", 37.480, 125.120], ["M9", 37.480, 129.120], ["M9", 91.480, 117.120],
  ["M9", 91.480, 121.120], ["M9", 91.480, 125.120], ["M9", 91.480, 129.120], ["M9", 86.080, 117.120],
  ["M9", 86.080, 121.120], ["M9", 86.080, 125.120], ["M9", 86.080, 129.120], ["M9", 80.680, 117.120],
  ["M9", 80.680, 121.120], ["M9", 80.680, 125.120], ["M9", 80.680, 129.120], ["M9", 134.680, 117.120],
  ["M9", 134.680, 121.120], ["M9", 134.680, 125.120], ["M9", 134.680, 129.120], ["M9", 129.280, 117.120],
  ["M9", 129.280, 121.120], ["M9", 129.280, 125.120], ["M9", 129.280, 129.120], ["M9", 123.880, 117.120],
  ["M9", 123.880, 121.120], ["M9", 123.880, 125.120], ["M9", 123.880, 129.120], ["M9", 177.880, 117.120],
  ["M9", 177.880, 121.120], ["M9", 177.880, 125.120], ["M9", 177.880, 129.120], ["M9", 172.480, 117.120],
  ["M9", 172.480, 121.120], ["M9", 172.480, 125.120], ["M9", 172.480, 129.120], ["M9", 167.080, 117.120],
  ["M9", 167.080, 121.120], ["M9", 167.080, 125.120], ["M9", 167.080, 129.120], ["M9", 221.080, 117.120],
  ["M9", 221.080, 121.120], ["M9", 221.080, 125.120], ["M9", 221.080, 129.120], ["M9", 215.680, 117.120],
  ["M9", 215.680, 121.120], ["M9", 215.680, 125.120], ["M9", 215.680, 129.120], ["M9", 210.280, 117.120],
  ["M9", 210.280, 121.120], ["M9", 210.280, 125.120], ["M9", 210.280, 129.120], ["M9", 264.280, 117.120],
  ["M9", 264.280, 121.120], ["M9", 264.280, 125.120], ["M9", 264.280, 129.120], ["M9", 258.880, 117.120],
  ["M9", 258.880, 121.120], ["M9", 258.880, 125.120], ["M9", 258.880, 129.120], ["M9", 253.480, 117.120],
  ["M9", 253.480, 121.120], ["M9", 253.480, 125.120], ["M9", 253.480, 129.120], ["M9", 307.480, 117.120],
  ["M9", 307.480, 121.120], ["M9", 307.480, 125.120], ["M9", 307.480, 129.120], ["M9", 302.080, 117.120],
  ["M9", 302.080, 121.120], ["M9", 302.080, 125.120], ["M9", 302.080, 129.120], ["M9", 296.680, 117.120],
  ["M9", 296.680, 121.120], ["M9", 296.680, 125.120], ["M9", 296.680, 129.120], ["M9", 350.680, 117.120],
  ["M9", 350.680, 121.120], ["M9", 350.680, 125.120], ["M9", 350.680, 129.120], ["M9", 345.280, 117.120],
  ["M9", 345.280, 121.120], ["M9", 345.280, 125.120], ["M9", 345.280, 129.120], ["M9", 339.880, 117.120],
  ["M9", 339.880, 121.120], ["M9", 339.880, 125.120], ["M9", 339.880, 129.120], ["M9", 393.880, 117.120],
  ["M9", 393.880, 121.120], ["M9", 393.880, 125.120], ["M9", 393.880, 129.120], ["M9", 388.480, 117.120],
  ["M9", 388.480, 121.120], ["M9", 388.480, 125.120], ["M9", 388.480, 129.120], ["M9", 383.080, 117.120],
  ["M9", 383.080, 121.120], ["M9", 383.080, 125.120], ["M9", 383.080, 129.120]
]
