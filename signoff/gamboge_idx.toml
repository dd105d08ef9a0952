include = "signoff/gamboge_idx.limits.toml"
design = "design.json"

[vars]
odb = "build/gamboge_idx/final.odb"
partition = "build/idx_port"

[files]
synth = "build/gamboge_idx/synth.v"
odb = "$odb"
gds = "build/gamboge_idx/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gamboge_idx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gamboge_idx.shift.sdc"]

# PORT BUDGETS
# Scan ports get a fifth of their chain clock's period, and scan shift gives
# every port a fifth of its 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# The port partition, hardened once and placed four times
[[macro]]
name = "idx_port"
lef = "$partition/idx_port.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/idx_port_slow.lib", typical = "$partition/idx_port_typical.lib", fast = "$partition/idx_port_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow joins the scan flops' enables to scan_en and stitches the chains to the scan ports after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request*", "u_register_file.*acknowledge*"]
reason = "csr request and acknowledge, levels of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.core_write*", "u_csr_bridge.core_address*"]
reason = "address and write data, held by the handshake from before the request until after the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.*read_data*"]
to = ["u_csr_bridge.csr_rdata*"]
reason = "read data, held in core registers until the request falls and taken once the acknowledge is synchronized"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "the partitions' core_clk reset pins go to the partition's own reset synchronizers, which its sign-off checks"

[[crossing]]
scheme = "static"
from = ["u_port*.rx_write_position[0]", "u_port*.rx_write_position[1]", "u_port*.rx_write_position[22]"]
reason = "tied low inside the partition by the index law (structure's allowance in its configuration); a constant output has no arc in the partition's timing view, so the pin reads as unclocked"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through reset synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
reason = "receive resets go straight to the partitions, whose own reset synchronizers are checked at that level"

# POWER
# The replay SRAMs sit inside the partitions, whose power is their own run's.
# The top is fed at its bumps, each rail's on a 43.2 um grid, through the M9
# straps under each 16 um pad. Points written by scripts/bump_sources.tcl
# from the floorplan (run again on the die of 560 x 145.8 um).
[power]
macro_mw.fakeregfile_128x64 = 2.0
sources.VDD = [
  ["M9", 28.680, 15.600], ["M9", 28.680, 19.600], ["M9", 28.680, 23.600], ["M9", 28.680, 27.600],
  ["M9", 71.880, 15.600], ["M9", 71.880, 19.600], ["M9", 71.880, 23.600], ["M9", 71.880, 27.600],
  ["M9", 115.080, 15.600], ["M9", 115.080, 19.600], ["M9", 115.080, 23.600], ["M9", 115.080, 27.600],
  ["M9", 158.280, 15.600], ["M9", 158.280, 19.600], ["M9", 158.280, 23.600], ["M9", 158.280, 27.600],
  ["M9", 201.480, 15.600], ["M9", 201.480, 19.600], ["M9", 201.480, 23.600], ["M9", 201.480, 27.600],
  ["M9", 244.680, 15.600], ["M9", 244.680, 19.600], ["M9", 244.680, 23.600], ["M9", 244.680, 27.600],
  ["M9", 287.880, 15.600], ["M9", 287.880, 19.600], ["M9", 287.880, 23.600], ["M9", 287.880, 27.600],
  ["M9", 331.080, 15.600], ["M9", 331.080, 19.600], ["M9", 331.080, 23.600], ["M9", 331.080, 27.600],
  ["M9", 374.280, 15.600], ["M9", 374.280, 19.600], ["M9", 374.280, 23.600], ["M9", 374.280, 27.600],
  ["M9", 417.480, 15.600], ["M9", 417.480, 19.600], ["M9", 417.480, 23.600], ["M9", 417.480, 27.600],
  ["M9", 460.680, 15.600], ["M9", 460.680, 19.600], ["M9", 460.680, 23.600], ["M9", 460.680, 27.600],
  ["M9", 503.880, 15.600], ["M9", 503.880, 19.600], ["M9", 503.880, 23.600], ["M9", 503.880, 27.600],
  ["M9", 547.080, 15.600], ["M9", 547.080, 19.600], ["M9", 547.080, 23.600], ["M9", 547.080, 27.600],
  ["M9", 28.680, 58.800], ["M9", 28.680, 62.800], ["M9", 28.680, 66.800], ["M9", 28.680, 70.800],
  ["M9", 71.880, 58.800], ["M9", 71.880, 62.800], ["M9", 71.880, 66.800], ["M9", 71.880, 70.800],
  ["M9", 115.080, 58.800], ["M9", 115.080, 62.800], ["M9", 115.080, 66.800], ["M9", 115.080, 70.800],
  ["M9", 158.280, 58.800], ["M9", 158.280, 62.800], ["M9", 158.280, 66.800], ["M9", 158.280, 70.800],
  ["M9", 201.480, 58.800], ["M9", 201.480, 62.800], ["M9", 201.480, 66.800], ["M9", 201.480, 70.800],
  ["M9", 244.680, 58.800], ["M9", 244.680, 62.800], ["M9", 244.680, 66.800], ["M9", 244.680, 70.800],
  ["M9", 287.880, 58.800], ["M9", 287.880, 62.800], ["M9", 287.880, 66.800], ["M9", 287.880, 70.800],
  ["M9", 331.080, 58.800], ["M9", 331.080, 62.800], ["M9", 331.080, 66.800], ["M9", 331.080, 70.800],
  ["M9", 374.280, 58.800], ["M9", 374.280, 62.800], ["M9", 374.280, 66.800], ["M9", 374.280, 70.800],
  ["M9", 417.480, 58.800], ["M9", 417.480, 62.800], ["M9", 417.480, 66.800], ["M9", 417.480, 70.800],
  ["M9", 460.680, 58.800], ["M9", 460.680, 62.800], ["M9", 460.680, 66.800], ["M9", 460.680, 70.800],
  ["M9", 503.880, 58.800], ["M9", 503.880, 62.800], ["M9", 503.880, 66.800], ["M9", 503.880, 70.800],
  ["M9", 547.080, 58.800], ["M9", 547.080, 62.800], ["M9", 547.080, 66.800], ["M9", 547.080, 70.800],
  ["M9", 28.680, 102.000], ["M9", 28.680, 106.000], ["M9", 28.680, 110.000], ["M9", 28.680, 114.000],
  ["M9", 71.880, 102.000], ["M9", 71.880, 106.000], ["M9", 71.880, 110.000], ["M9", 71.880, 114.000],
  ["M9", 115.080, 102.000], ["M9", 115.080, 106.000], ["M9", 115.080, 110.000], ["M9", 115.080, 114.000],
  ["M9", 158.280, 102.000], ["M9", 158.280, 106.000], ["M9", 158.280, 110.000], ["M9", 158.280, 114.000],
  ["M9", 201.480, 102.000], ["M9", 201.480, 106.000], ["M9", 201.480, 110.000], ["M9", 201.480, 114.000],
  ["M9", 244.680, 102.000], ["M9", 244.680, 106.000], ["M9", 244.680, 110.000], ["M9", 244.680, 114.000],
  ["M9", 287.880, 102.000], ["M9", 287.880, 106.000], ["M9", 287.880, 110.000], ["M9", 287.880, 114.000],
  ["M9", 331.080, 102.000], ["M9", 331.080, 106.000], ["M9", 331.080, 110.000], ["M9", 331.080, 114.000],
  ["M9", 374.280, 102.000], ["M9", 374.280, 106.000], ["M9", 374.280, 110.000], ["M9", 374.280, 114.000],
  ["M9", 417.480, 102.000], ["M9", 417.480, 106.000], ["M9", 417.480, 110.000], ["M9", 417.480, 114.000],
  ["M9", 460.680, 102.000], ["M9", 460.680, 106.000], ["M9", 460.680, 110.000], ["M9", 460.680, 114.000],
  ["M9", 503.880, 102.000], ["M9", 503.880, 106.000], ["M9", 503.880, 110.000], ["M9", 503.880, 114.000],
  ["M9", 547.080, 102.000], ["M9", 547.080, 106.000], ["M9", 547.080, 110.000], ["M9", 547.080, 114.000],
]
sources.VSS = [
  ["M9", 48.280, 37.200], ["M9", 48.280, 41.200], ["M9", 48.280, 45.200], ["M9", 48.280, 49.200],
  ["M9", 91.480, 37.200], ["M9", 91.480, 41.200], ["M9", 91.480, 45.200], ["M9", 91.480, 49.200],
  ["M9", 134.680, 37.200], ["M9", 134.680, 41.200], ["M9", 134.680, 45.200], ["M9", 134.680, 49.200],
  ["M9", 177.880, 37.200], ["M9", 177.880, 41.200], ["M9", 177.880, 45.200], ["M9", 177.880, 49.200],
  ["M9", 221.080, 37.200], ["M9", 221.080, 41.200], ["M9", 221.080, 45.200], ["M9", 221.080, 49.200],
  ["M9", 264.280, 37.200], ["M9", 264.280, 41.200], ["M9", 264.280, 45.200], ["M9", 264.280, 49.200],
  ["M9", 307.480, 37.200], ["M9", 307.480, 41.200], ["M9", 307.480, 45.200], ["M9", 307.480, 49.200],
  ["M9", 350.680, 37.200], ["M9", 350.680, 41.200], ["M9", 350.680, 45.200], ["M9", 350.680, 49.200],
  ["M9", 393.880, 37.200], ["M9", 393.880, 41.200], ["M9", 393.880, 45.200], ["M9", 393.880, 49.200],
  ["M9", 437.080, 37.200], ["M9", 437.080, 41.200], ["M9", 437.080, 45.200], ["M9", 437.080, 49.200],
  ["M9", 480.280, 37.200], ["M9", 480.280, 41.200], ["M9", 480.280, 45.200], ["M9", 480.280, 49.200],
  ["M9", 523.480, 37.200], ["M9", 523.480, 41.200], ["M9", 523.480, 45.200], ["M9", 523.480, 49.200],
  ["M9", 48.280, 80.400], ["M9", 48.280, 84.400], ["M9", 48.280, 88.400], ["M9", 48.280, 92.400],
  ["M9", 91.480, 80.400], ["M9", 91.480, 84.400], ["M9", 91.480, 88.400], ["M9", 91.480, 92.400],
  ["M9", 134.680, 80.400], ["M9", 134.680, 84.400], ["M9", 134.680, 88.400], ["M9", 134.680, 92.400],
  ["M9", 177.880, 80.400], ["M9", 177.880, 84.400], ["M9", 177.880, 88.400], ["M9", 177.880, 92.400],
  ["M9", 221.080, 80.400], ["M9", 221.080, 84.400], ["M9", 221.080, 88.400], ["M9", 221.080, 92.400],
  ["M9", 264.280, 80.400], ["M9", 264.280, 84.400], ["M9", 264.280, 88.400], ["M9", 264.280, 92.400],
  ["M9", 307.480, 80.400], ["M9", 307.480, 84.400], ["M9", 307.480, 88.400], ["M9", 307.480, 92.400],
  ["M9", 350.680, 80.400], ["M9", 350.680, 84.400], ["M9", 350.680, 88.400], ["M9", 350.680, 92.400],
  ["M9", 393.880, 80.400], ["M9", 393.880, 84.400], ["M9", 393.880, 88.400], ["M9", 393.880, 92.400],
  ["M9", 437.080, 80.400], ["M9", 437.080, 84.400], ["M9", 437.080, 88.400], ["M9", 437.080, 92.400],
  ["M9", 480.280, 80.400], ["M9", 480.280, 84.400], ["M9", 480.280, 88.400], ["M9", 480.280, 92.400],
  ["M9", 523.480, 80.400], ["M9", 523.480, 84.400], ["M9", 523.480, 88.400], ["M9", 523.480, 92.400],
  ["M9", 48.280, 123.600], ["M9", 48.280, 127.600], ["M9", 48.280, 131.600], ["M9", 48.280, 135.600],
  ["M9", 91.480, 123.600], ["M9", 91.480, 127.600], ["M9", 91.480, 131.600], ["M9", 91.480, 135.600],
  ["M9", 134.680, 123.600], ["M9", 134.680, 127.600], ["M9", 134.680, 131.600], ["M9", 134.680, 135.600],
  ["M9", 177.880, 123.600], ["M9", 177.880, 127.600], ["M9", 177.880, 131.600], ["M9", 177.880, 135.600],
  ["M9", 221.080, 123.600], ["M9", 221.080, 127.600], ["M9", 221.080, 131.600], ["M9", 221.080, 135.600],
  ["M9", 264.280, 123.600], ["M9", 264.280, 127.600], ["M9", 264.280, 131.600], ["M9", 264.280, 135.600],
  ["M9", 307.480, 123.600], ["M9", 307.480, 127.600], ["M9", 307.480, 131.600], ["M9", 307.480, 135.600],
  ["M9", 350.680, 123.600], ["M9", 350.680, 127.600], ["M9", 350.680, 131.600], ["M9", 350.680, 135.600],
  ["M9", 393.880, 123.600], ["M9", 393.880, 127.600], ["M9", 393.880, 131.600], ["M9", 393.880, 135.600],
  ["M9", 437.080, 123.600], ["M9", 437.080, 127.600], ["M9", 437.080, 131.600], ["M9", 437.080, 135.600],
  ["M9", 480.280, 123.600], ["M9", 480.280, 127.600], ["M9", 480.280, 131.600], ["M9", 480.280, 135.600],
  ["M9", 523.480, 123.600], ["M9", 523.480, 127.600], ["M9", 523.480, 131.600], ["M9", 523.480, 135.600],
]
