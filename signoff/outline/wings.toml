# POWER
# The replay SRAMs sit inside the partitions, whose power is their own run's.
# The top is fed at its bumps, each rail's on a 43.2 um grid, through the M9
# straps under each 16 um pad. Points written by scripts/bump_sources.tcl
# from the floorplan of the 537.192 x 111.24 um die, three rows of VDD and two
# of VSS.
[power]
macro_mw.fakeregfile_128x64 = 2.0
sources.VDD = [
  ["M9", 29.080, 6.420], ["M9", 29.080, 10.420], ["M9", 29.080, 14.420], ["M9", 29.080, 18.420],
  ["M9", 23.680, 6.420], ["M9", 23.680, 10.420], ["M9", 23.680, 14.420], ["M9", 23.680, 18.420],
  ["M9", 18.280, 6.420], ["M9", 18.280, 10.420], ["M9", 18.280, 14.420], ["M9", 18.280, 18.420],
  ["M9", 72.280, 6.420], ["M9", 72.280, 10.420], ["M9", 72.280, 14.420], ["M9", 72.280, 18.420],
  ["M9", 66.880, 6.420], ["M9", 66.880, 10.420], ["M9", 66.880, 14.420], ["M9", 66.880, 18.420],
  ["M9", 61.480, 6.420], ["M9", 61.480, 10.420], ["M9", 61.480, 14.420], ["M9", 61.480, 18.420],
  ["M9", 115.480, 6.420], ["M9", 115.480, 10.420], ["M9", 115.480, 14.420], ["M9", 115.480, 18.420],
  ["M9", 110.080, 6.420], ["M9", 110.080, 10.420], ["M9", 110.080, 14.420], ["M9", 110.080, 18.420],
  ["M9", 104.680, 6.420], ["M9", 104.680, 10.420], ["M9", 104.680, 14.420], ["M9", 104.680, 18.420],
  ["M9", 158.680, 6.420], ["M9", 158.680, 10.420], ["M9", 158.680, 14.420], ["M9", 158.680, 18.420],
  ["M9", 153.280, 6.420], ["M9", 153.280, 10.420], ["M9", 153.280, 14.420], ["M9", 153.280, 18.420],
  ["M9", 147.880, 6.420], ["M9", 147.880, 10.420], ["M9", 147.880, 14.420], ["M9", 147.880, 18.420],
  ["M9", 201.880, 6.420], ["M9", 201.880, 10.420], ["M9", 201.880, 14.420], ["M9", 201.880, 18.420],
  ["M9", 196.480, 6.420], ["M9", 196.480, 10.420], ["M9", 196.480, 14.420], ["M9", 196.480, 18.420],
  ["M9", 191.080, 6.420], ["M9", 191.080, 10.420], ["M9", 191.080, 14.420], ["M9", 191.080, 18.420],
  ["M9", 245.080, 6.420], ["M9", 245.080, 10.420], ["M9", 245.080, 14.420], ["M9", 245.080, 18.420],
  ["M9", 239.680, 6.420], ["M9", 239.680, 10.420], ["M9", 239.680, 14.420], ["M9", 239.680, 18.420],
  ["M9", 234.280, 6.420], ["M9", 234.280, 10.420], ["M9", 234.280, 14.420], ["M9", 234.280, 18.420],
  ["M9", 288.280, 6.420], ["M9", 288.280, 10.420], ["M9", 288.280, 14.420], ["M9", 288.280, 18.420],
  ["M9", 282.880, 6.420], ["M9", 282.880, 10.420], ["M9", 282.880, 14.420], ["M9", 282.880, 18.420],
  ["M9", 277.480, 6.420], ["M9", 277.480, 10.420], ["M9", 277.480, 14.420], ["M9", 277.480, 18.420],
  ["M9", 331.480, 6.420], ["M9", 331.480, 10.420], ["M9", 331.480, 14.420], ["M9", 331.480, 18.420],
  ["M9", 326.080, 6.420], ["M9", 326.080, 10.420], ["M9", 326.080, 14.420], ["M9", 326.080, 18.420],
  ["M9", 320.680, 6.420], ["M9", 320.680, 10.420], ["M9", 320.680, 14.420], ["M9", 320.680, 18.420],
  ["M9", 374.680, 6.420], ["M9", 374.680, 10.420], ["M9", 374.680, 14.420], ["M9", 374.680, 18.420],
  ["M9", 369.280, 6.420], ["M9", 369.280, 10.420], ["M9", 369.280, 14.420], ["M9", 369.280, 18.420],
  ["M9", 363.880, 6.420], ["M9", 363.880, 10.420], ["M9", 363.880, 14.420], ["M9", 363.880, 18.420],
  ["M9", 417.880, 6.420], ["M9", 417.880, 10.420], ["M9", 417.880, 14.420], ["M9", 417.880, 18.420],
  ["M9", 412.480, 6.420], ["M9", 412.480, 10.420], ["M9", 412.480, 14.420], ["M9", 412.480, 18.420],
  ["M9", 407.080, 6.420], ["M9", 407.080, 10.420], ["M9", 407.080, 14.420], ["M9", 407.080, 18.420],
  ["M9", 461.080, 6.420], ["M9", 461.080, 10.420], ["M9", 461.080, 14.420], ["M9", 461.080, 18.420],
  ["M9", 455.680, 6.420], ["M9", 455.680, 10.420], ["M9", 455.680, 14.420], ["M9", 455.680, 18.420],
  ["M9", 450.280, 6.420], ["M9", 450.280, 10.420], ["M9", 450.280, 14.420], ["M9", 450.280, 18.420],
  ["M9", 504.280, 6.420], ["M9", 504.280, 10.420], ["M9", 504.280, 14.420], ["M9", 504.280, 18.420],
  ["M9", 498.880, 6.420], ["M9", 498.880, 10.420], ["M9", 498.880, 14.420], ["M9", 498.880, 18.420],
  ["M9", 493.480, 6.420], ["M9", 493.480, 10.420], ["M9", 493.480, 14.420], ["M9", 493.480, 18.420],
  ["M9", 29.080, 49.620], ["M9", 29.080, 53.620], ["M9", 29.080, 57.620], ["M9", 29.080, 61.620],
  ["M9", 23.680, 49.620], ["M9", 23.680, 53.620], ["M9", 23.680, 57.620], ["M9", 23.680, 61.620],
  ["M9", 18.280, 49.620], ["M9", 18.280, 53.620], ["M9", 18.280, 57.620], ["M9", 18.280, 61.620],
  ["M9", 72.280, 49.620], ["M9", 72.280, 53.620], ["M9", 72.280, 57.620], ["M9", 72.280, 61.620],
  ["M9", 66.880, 49.620], ["M9", 66.880, 53.620], ["M9", 66.880, 57.620], ["M9", 66.880, 61.620],
  ["M9", 61.480, 49.620], ["M9", 61.480, 53.620], ["M9", 61.480, 57.620], ["M9", 61.480, 61.620],
  ["M9", 115.480, 49.620], ["M9", 115.480, 53.620], ["M9", 115.480, 57.620], ["M9", 115.480, 61.620],
  ["M9", 110.080, 49.620], ["M9", 110.080, 53.620], ["M9", 110.080, 57.620], ["M9", 110.080, 61.620],
  ["M9", 104.680, 49.620], ["M9", 104.680, 53.620], ["M9", 104.680, 57.620], ["M9", 104.680, 61.620],
  ["M9", 158.680, 49.620], ["M9", 158.680, 53.620], ["M9", 158.680, 57.620], ["M9", 158.680, 61.620],
  ["M9", 153.280, 49.620], ["M9", 153.280, 53.620], ["M9", 153.280, 57.620], ["M9", 153.280, 61.620],
  ["M9", 147.880, 49.620], ["M9", 147.880, 53.620], ["M9", 147.880, 57.620], ["M9", 147.880, 61.620],
  ["M9", 201.880, 49.620], ["M9", 201.880, 53.620], ["M9", 201.880, 57.620], ["M9", 201.880, 61.620],
  ["M9", 196.480, 49.620], ["M9", 196.480, 53.620], ["M9", 196.480, 57.620], ["M9", 196.480, 61.620],
  ["M9", 191.080, 49.620], ["M9", 191.080, 53.620], ["M9", 191.080, 57.620], ["M9", 191.080, 61.620],
  ["M9", 245.080, 49.620], ["M9", 245.080, 53.620], ["M9", 245.080, 57.620], ["M9", 245.080, 61.620],
  ["M9", 239.680, 49.620], ["M9", 239.680, 53.620], ["M9", 239.680, 57.620], ["M9", 239.680, 61.620],
  ["M9", 234.280, 49.620], ["M9", 234.280, 53.620], ["M9", 234.280, 57.620], ["M9", 234.280, 61.620],
  ["M9", 288.280, 49.620], ["M9", 288.280, 53.620], ["M9", 288.280, 57.620], ["M9", 288.280, 61.620],
  ["M9", 282.880, 49.620], ["M9", 282.880, 53.620], ["M9", 282.880, 57.620], ["M9", 282.880, 61.620],
  ["M9", 277.480, 49.620], ["M9", 277.480, 53.620], ["M9", 277.480, 57.620], ["M9", 277.480, 61.620],
  ["M9", 331.480, 49.620], ["M9", 331.480, 53.620], ["M9", 331.480, 57.620], ["M9", 331.480, 61.620],
  ["M9", 326.080, 49.620], ["M9", 326.080, 53.620], ["M9", 326.080, 57.620], ["M9", 326.080, 61.620],
  ["M9", 320.680, 49.620], ["M9", 320.680, 53.620], ["M9", 320.680, 57.620], ["M9", 320.680, 61.620],
  ["M9", 374.680, 49.620], ["M9", 374.680, 53.620], ["M9", 374.680, 57.620], ["M9", 374.680, 61.620],
  ["M9", 369.280, 49.620], ["M9", 369.280, 53.620], ["M9", 369.280, 57.620], ["M9", 369.280, 61.620],
  ["M9", 363.880, 49.620], ["M9", 363.880, 53.620], ["M9", 363.880, 57.620], ["M9", 363.880, 61.620],
  ["M9", 417.880, 49.620], ["M9", 417.880, 53.620], ["M9", 417.880, 57.620], ["M9", 417.880, 61.620],
  ["M9", 412.480, 49.620], ["M9", 412.480, 53.620], ["M9", 412.480, 57.620], ["M9", 412.480, 61.620],
  ["M9", 407.080, 49.620], ["M9", 407.080, 53.620], ["M9", 407.080, 57.620], ["M9", 407.080, 61.620],
  ["M9", 461.080, 49.620], ["M9", 461.080, 53.620], ["M9", 461.080, 57.620], ["M9", 461.080, 61.620],
  ["M9", 455.680, 49.620], ["M9", 455.680, 53.620], ["M9", 455.680, 57.620], ["M9", 455.680, 61.620],
  ["M9", 450.280, 49.620], ["M9", 450.280, 53.620], ["M9", 450.280, 57.620], ["M9", 450.280, 61.620],
  ["M9", 504.280, 49.620], ["M9", 504.280, 53.620], ["M9", 504.280, 57.620], ["M9", 504.280, 61.620],
  ["M9", 498.880, 49.620], ["M9", 498.880, 53.620], ["M9", 498.880, 57.620], ["M9", 498.880, 61.620],
  ["M9", 493.480, 49.620], ["M9", 493.480, 53.620], ["M9", 493.480, 57.620], ["M9", 493.480, 61.620],
  ["M9", 29.080, 92.820], ["M9", 29.080, 96.820], ["M9", 29.080, 100.820], ["M9", 29.080, 104.820],
  ["M9", 23.680, 92.820], ["M9", 23.680, 96.820], ["M9", 23.680, 100.820], ["M9", 23.680, 104.820],
  ["M9", 18.280, 92.820], ["M9", 18.280, 96.820], ["M9", 18.280, 100.820], ["M9", 18.280, 104.820],
  ["M9", 72.280, 92.820], ["M9", 72.280, 96.820], ["M9", 72.280, 100.820], ["M9", 72.280, 104.820],
  ["M9", 66.880, 92.820], ["M9", 66.880, 96.820], ["M9", 66.880, 100.820], ["M9", 66.880, 104.820],
  ["M9", 61.480, 92.820], ["M9", 61.480, 96.820], ["M9", 61.480, 100.820], ["M9", 61.480, 104.820],
  ["M9", 115.480, 92.820], ["M9", 115.480, 96.820], ["M9", 115.480, 100.820], ["M9", 115.480, 104.820],
  ["M9", 110.080, 92.820], ["M9", 110.080, 96.820], ["M9", 110.080, 100.820], ["M9", 110.080, 104.820],
  ["M9", 104.680, 92.820], ["M9", 104.680, 96.820], ["M9", 104.680, 100.820], ["M9", 104.680, 104.820],
  ["M9", 158.680, 92.820], ["M9", 158.680, 96.820], ["M9", 158.680, 100.820], ["M9", 158.680, 104.820],
  ["M9", 153.280, 92.820], ["M9", 153.280, 96.820], ["M9", 153.280, 100.820], ["M9", 153.280, 104.820],
  ["M9", 147.880, 92.820], ["M9", 147.880, 96.820], ["M9", 147.880, 100.820], ["M9", 147.880, 104.820],
  ["M9", 201.880, 92.820], ["M9", 201.880, 96.820], ["M9", 201.880, 100.820], ["M9", 201.880, 104.820],
  ["M9", 196.480, 92.820], ["M9", 196.480, 96.820], ["M9", 196.480, 100.820], ["M9", 196.480, 104.820],
  ["M9", 191.080, 92.820], ["M9", 191.080, 96.820], ["M9", 191.080, 100.820], ["M9", 191.080, 104.820],
  ["M9", 245.080, 92.820], ["M9", 245.080, 96.820], ["M9", 245.080, 100.820], ["M9", 245.080, 104.820],
  ["M9", 239.680, 92.820], ["M9", 239.680, 96.820], ["M9", 239.680, 100.820], ["M9", 239.680, 104.820],
  ["M9", 234.280, 92.820], ["M9", 234.280, 96.820], ["M9", 234.280, 100.820], ["M9", 234.280, 104.820],
  ["M9", 288.280, 92.820], ["M9", 288.280, 96.820], ["M9", 288.280, 100.820], ["M9", 288.280, 104.820],
  ["M9", 282.880, 92.820], ["M9", 282.880, 96.820], ["M9", 282.880, 100.820], ["M9", 282.880, 104.820],
  ["M9", 277.480, 92.820], ["M9", 277.480, 96.820], ["M9", 277.480, 100.820], ["M9", 277.480, 104.820],
  ["M9", 331.480, 92.820], ["M9", 331.480, 96.820], ["M9", 331.480, 100.820], ["M9", 331.480, 104.820],
  ["M9", 326.080, 92.820], ["M9", 326.080, 96.820], ["M9", 326.080, 100.820], ["M9", 326.080, 104.820],
  ["M9", 320.680, 92.820], ["M9", 320.680, 96.820], ["M9", 320.680, 100.820], ["M9", 320.680, 104.820],
  ["M9", 374.680, 92.820], ["M9", 374.680, 96.820], ["M9", 374.680, 100.820], ["M9", 374.680, 104.820],
  ["M9", 369.280, 92.820], ["M9", 369.280, 96.820], ["M9", 369.280, 100.820], ["M9", 369.280, 104.820],
  ["M9", 363.880, 92.820], ["M9", 363.880, 96.820], ["M9", 363.880, 100.820], ["M9", 363.880, 104.820],
  ["M9", 417.880, 92.820], ["M9", 417.880, 96.820], ["M9", 417.880, 100.820], ["M9", 417.880, 104.820],
  ["M9", 412.480, 92.820], ["M9", 412.480, 96.820], ["M9", 412.480, 100.820], ["M9", 412.480, 104.820],
  ["M9", 407.080, 92.820], ["M9", 407.080, 96.820], ["M9", 407.080, 100.820], ["M9", 407.080, 104.820],
  ["M9", 461.080, 92.820], ["M9", 461.080, 96.820], ["M9", 461.080, 100.820], ["M9", 461.080, 104.820],
  ["M9", 455.680, 92.820], ["M9", 455.680, 96.820], ["M9", 455.680, 100.820], ["M9", 455.680, 104.820],
  ["M9", 450.280, 92.820], ["M9", 450.280, 96.820], ["M9", 450.280, 100.820], ["M9", 450.280, 104.820],
  ["M9", 504.280, 92.820], ["M9", 504.280, 96.820], ["M9", 504.280, 100.820], ["M9", 504.280, 104.820],
  ["M9", 498.880, 92.820], ["M9", 498.880, 96.820], ["M9", 498.880, 100.820], ["M9", 498.880, 104.820],
  ["M9", 493.480, 92.820], ["M9", 493.480, 96.820], ["M9", 493.480, 100.820], ["M9", 493.480, 104.820]
]
sources.VSS = [
  ["M9", 48.280, 28.020], ["M9", 48.280, 32.020], ["M9", 48.280, 36.020], ["M9", 48.280, 40.020],
  ["M9", 42.880, 28.020], ["M9", 42.880, 32.020], ["M9", 42.880, 36.020], ["M9", 42.880, 40.020],
  ["M9", 37.480, 28.020], ["M9", 37.480, 32.020], ["M9", 37.480, 36.020], ["M9", 37.480, 40.020],
  ["M9", 91.480, 28.020], ["M9", 91.480, 32.020], ["M9", 91.480, 36.020], ["M9", 91.480, 40.020],
  ["M9", 86.080, 28.020], ["M9", 86.080, 32.020], ["M9", 86.080, 36.020], ["M9", 86.080, 40.020],
  ["M9", 80.680, 28.020], ["M9", 80.680, 32.020], ["M9", 80.680, 36.020], ["M9", 80.680, 40.020],
  ["M9", 134.680, 28.020], ["M9", 134.680, 32.020], ["M9", 134.680, 36.020], ["M9", 134.680, 40.020],
  ["M9", 129.280, 28.020], ["M9", 129.280, 32.020], ["M9", 129.280, 36.020], ["M9", 129.280, 40.020],
  ["M9", 123.880, 28.020], ["M9", 123.880, 32.020], ["M9", 123.880, 36.020], ["M9", 123.880, 40.020],
  ["M9", 177.880, 28.020], ["M9", 177.880, 32.020], ["M9", 177.880, 36.020], ["M9", 177.880, 40.020],
  ["M9", 172.480, 28.020], ["M9", 172.480, 32.020], ["M9", 172.480, 36.020], ["M9", 172.480, 40.020],
  ["M9", 167.080, 28.020], ["M9", 167.080, 32.020], ["M9", 167.080, 36.020], ["M9", 167.080, 40.020],
  ["M9", 221.080, 28.020], ["M9", 221.080, 32.020], ["M9", 221.080, 36.020], ["M9", 221.080, 40.020],
  ["M9", 215.680, 28.020], ["M9", 215.680, 32.020], ["M9", 215.680, 36.020], ["M9", 215.680, 40.020],
  ["M9", 210.280, 28.020], ["M9", 210.280, 32.020], ["M9", 210.280, 36.020], ["M9", 210.280, 40.020],
  ["M9", 264.280, 28.020], ["M9", 264.280, 32.020], ["M9", 264.280, 36.020], ["M9", 264.280, 40.020],
  ["M9", 258.880, 28.020], ["M9", 258.880, 32.020], ["M9", 258.880, 36.020], ["M9", 258.880, 40.020],
  ["M9", 253.480, 28.020], ["M9", 253.480, 32.020], ["M9", 253.480, 36.020], ["M9", 253.480, 40.020],
  ["M9", 307.480, 28.020], ["M9", 307.480, 32.020], ["M9", 307.480, 36.020], ["M9", 307.480, 40.020],
  ["M9", 302.080, 28.020], ["M9", 302.080, 32.020], ["M9", 302.080, 36.020], ["M9", 302.080, 40.020],
  ["M9", 296.680, 28.020], ["M9", 296.680, 32.020], ["M9", 296.680, 36.020], ["M9", 296.680, 40.020],
  ["M9", 350.680, 28.020], ["M9", 350.680, 32.020], ["M9", 350.680, 36.020], ["M9", 350.680, 40.020],
  ["M9", 345.280, 28.020], ["M9", 345.280, 32.020], ["M9", 345.280, 36.020], ["M9", 345.280, 40.020],
  ["M9", 339.880, 28.020], ["M9", 339.880, 32.020], ["M9", 339.880, 36.020], ["M9", 339.880, 40.020],
  ["M9", 393.880, 28.020], ["M9", 393.880, 32.020], ["M9", 393.880, 36.020], ["M9", 393.880, 40.020],
  ["M9", 388.480, 28.020], ["M9", 388.480, 32.020], ["M9", 388.480, 36.020], ["M9", 388.480, 40.020],
  ["M9", 383.080, 28.020], ["M9", 383.080, 32.020], ["M9", 383.080, 36.020], ["M9", 383.080, 40.020],
  ["M9", 437.080, 28.020], ["M9", 437.080, 32.020], ["M9", 437.080, 36.020], ["M9", 437.080, 40.020],
  ["M9", 431.680, 28.020], ["M9", 431.680, 32.020], ["M9", 431.680, 36.020], ["M9", 431.680, 40.020],
  ["M9", 426.280, 28.020], ["M9", 426.280, 32.020], ["M9", 426.280, 36.020], ["M9", 426.280, 40.020],
  ["M9", 480.280, 28.020], ["M9", 480.280, 32.020], ["M9", 480.280, 36.020], ["M9", 480.280, 40.020],
  ["M9", 474.880, 28.020], ["M9", 474.880, 32.020], ["M9", 474.880, 36.020], ["M9", 474.880, 40.020],
  ["M9", 469.480, 28.020], ["M9", 469.480, 32.020], ["M9", 469.480, 36.020], ["M9", 469.480, 40.020],
  ["M9", 523.480, 28.020], ["M9", 523.480, 32.020], ["M9", 523.480, 36.020], ["M9", 523.480, 40.020],
  ["M9", 518.080, 28.020], ["M9", 518.080, 32.020], ["M9", 518.080, 36.020], ["M9", 518.080, 40.020],
  ["M9", 512.680, 28.020], ["M9", 512.680, 32.020], ["M9", 512.680, 36.020], ["M9", 512.680, 40.020],
  ["M9", 48.280, 71.220], ["M9", 48.280, 75.220], ["M9", 48.280, 79.220], ["M9", 48.280, 83.220],
  ["M9", 42.880, 71.220], ["M9", 42.880, 75.220], ["M9", 42.880, 79.220], ["M9", 42.880, 83.220],
  ["M9", 37.480, 71.220], ["M9", 37.480, 75.220], ["M9", 37.480, 79.220], ["M9", 37.480, 83.220],
  ["M9", 91.480, 71.220], ["M9", 91.480, 75.220], ["M9", 91.480, 79.220], ["M9", 91.480, 83.220],
  ["M9", 86.080, 71.220], ["M9", 86.080, 75.220], ["M9", 86.080, 79.220], ["M9", 86.080, 83.220],
  ["M9", 80.680, 71.220], ["M9", 80.680, 79.220], ["M9", 80.680, 83.220], ["M9", 134.680, 71.220],
  ["M9", 134.680, 75.220], ["M9", 134.680, 79.220], ["M9", 134.680, 83.220], ["M9", 129.280, 71.220],
  ["M9", 129.280, 75.220], ["M9", 129.280, 79.220], ["M9", 129.280, 83.220], ["M9", 123.880, 71.220],
  ["M9", 123.880, 75.220], ["M9", 123.880, 79.220], ["M9", 123.880, 83.220], ["M9", 177.880, 71.220],
  ["M9", 177.880, 75.220], ["M9", 177.880, 79.220], ["M9", 177.880, 83.220], ["M9", 172.480, 71.220],
  ["M9", 172.480, 75.220], ["M9", 172.480, 79.220], ["M9", 172.480, 83.220], ["M9", 167.080, 71.220],
  ["M9", 167.080, 75.220], ["M9", 167.080, 79.220], ["M9", 167.080, 83.220], ["M9", 221.080, 71.220],
  ["M9", 221.080, 75.220], ["M9", 221.080, 79.220], ["M9", 221.080, 83.220], ["M9", 215.680, 71.220],
  ["M9", 215.680, 75.220], ["M9", 215.680, 79.220], ["M9", 215.680, 83.220], ["M9", 210.280, 71.220],
  ["M9", 210.280, 75.220], ["M9", 210.280, 79.220], ["M9", 210.280, 83.220], ["M9", 264.280, 71.220],
  ["M9", 264.280, 75.220], ["M9", 264.280, 79.220], ["M9", 264.280, 83.220], ["M9", 258.880, 71.220],
  ["M9", 258.880, 75.220], ["M9", 258.880, 79.220], ["M9", 258.880, 83.220], ["M9", 253.480, 71.220],
  ["M9", 253.480, 75.220], ["M9", 253.480, 79.220], ["M9", 253.480, 83.220], ["M9", 307.480, 71.220],
  ["M9", 307.480, 75.220], ["M9", 307.480, 79.220], ["M9", 307.480, 83.220], ["M9", 302.080, 71.220],
  ["M9", 302.080, 75.220], ["M9", 302.080, 79.220], ["M9", 302.080, 83.220], ["M9", 296.680, 71.220],
  ["M9", 296.680, 75.220], ["M9", 296.680, 79.220], ["M9", 296.680, 83.220], ["M9", 350.680, 71.220],
  ["M9", 350.680, 75.220], ["M9", 350.680, 79.220], ["M9", 350.680, 83.220], ["M9", 345.280, 71.220],
  ["M9", 345.280, 75.220], ["M9", 345.280, 79.220], ["M9", 345.280, 83.220], ["M9", 339.880, 71.220],
  ["M9", 339.880, 75.220], ["M9", 339.880, 79.220], ["M9", 339.880, 83.220], ["M9", 393.880, 71.220],
  ["M9", 393.880, 75.220], ["M9", 393.880, 79.220], ["M9", 393.880, 83.220], ["M9", 388.480, 71.220],
  ["M9", 388.480, 75.220], ["M9", 388.480, 79.220], ["M9", 388.480, 83.220], ["M9", 383.080, 71.220],
  ["M9", 383.080, 75.220], ["M9", 383.080, 79.220], ["M9", 383.080, 83.220], ["M9", 437.080, 71.220],
  ["M9", 437.080, 75.220], ["M9", 437.080, 79.220], ["M9", 437.080, 83.220], ["M9", 431.680, 71.220],
  ["M9", 431.680, 75.220], ["M9", 431.680, 79.220], ["M9", 431.680, 83.220], ["M9", 426.280, 71.220],
  ["M9", 426.280, 75.220], ["M9", 426.280, 79.220], ["M9", 426.280, 83.220], ["M9", 480.280, 71.220],
  ["M9", 480.280, 75.220], ["M9", 480.280, 79.220], ["M9", 480.280, 83.220], ["M9", 474.880, 71.220],
  ["M9", 474.880, 75.220], ["M9", 474.880, 79.220], ["M9", 474.880, 83.220], ["M9", 469.480, 71.220],
  ["M9", 469.480, 75.220], ["M9", 469.480, 79.220], ["M9", 469.480, 83.220], ["M9", 523.480, 71.220],
  ["M9", 523.480, 75.220], ["M9", 523.480, 79.220], ["M9", 523.480, 83.220], ["M9", 518.080, 71.220],
  ["M9", 518.080, 75.220], ["M9", 518.080, 79.220], ["M9", 518.080, 83.220], ["M9", 512.680, 71.220],
  ["M9", 512.680, 75.220], ["M9", 512.680, 79.220], ["M9", 512.680, 83.220]
]
