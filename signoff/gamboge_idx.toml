include = "signoff/gamboge_idx.limits.toml"
design = "design.json"

# The top's build folder; another build is judged with -D dir=FOLDER.
[vars]
dir = "build/gamboge_idx"
odb = "$dir/final.odb"
partition = "build/idx_port"

[files]
synth = "$dir/synth.v"
odb = "$odb"
gds = "$dir/final.gds"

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

# SECOND SEED
# The design's bench lists twelve runs, the most it may have, so the second
# link_errors seed stands here for coverage and mutants.
[[extra_bench]]
top = "gamboge_idx_tb"
files = ["tb/gamboge_idx_ref.sv", "tb/gamboge_idx_tb_pkg.sv", "tb/far_die.sv", "tb/scratchpad_model.sv",
         "tb/csr_driver.sv", "tb/egress_scoreboard.sv", "tb/gamboge_idx_tb.sv"]
plusargs = ["+test=link_errors +seed=11"]

# POWER
# The replay SRAMs sit inside the partitions, whose power is their own run's.
# The top is fed at its bumps, each rail's on a 43.2 um grid, through the M9
# straps under each 16 um pad. Points written by scripts/bump_sources.tcl
# from the floorplan (run again for the M9 straps at 5.4 um).
[power]
macro_mw.fakeregfile_128x64 = 2.0
sources.VDD = [
  ["M9", 29.080, 15.600], ["M9", 29.080, 19.600], ["M9", 29.080, 23.600], ["M9", 29.080, 27.600],
  ["M9", 23.680, 15.600], ["M9", 23.680, 19.600], ["M9", 23.680, 23.600], ["M9", 23.680, 27.600],
  ["M9", 18.280, 15.600], ["M9", 18.280, 19.600], ["M9", 18.280, 23.600], ["M9", 18.280, 27.600],
  ["M9", 72.280, 15.600], ["M9", 72.280, 19.600], ["M9", 72.280, 23.600], ["M9", 72.280, 27.600],
  ["M9", 66.880, 15.600], ["M9", 66.880, 19.600], ["M9", 66.880, 23.600], ["M9", 66.880, 27.600],
  ["M9", 61.480, 15.600], ["M9", 61.480, 19.600], ["M9", 61.480, 23.600], ["M9", 61.480, 27.600],
  ["M9", 115.480, 15.600], ["M9", 115.480, 19.600], ["M9", 115.480, 23.600], ["M9", 115.480, 27.600],
  ["M9", 110.080, 15.600], ["M9", 110.080, 19.600], ["M9", 110.080, 23.600], ["M9", 110.080, 27.600],
  ["M9", 104.680, 15.600], ["M9", 104.680, 19.600], ["M9", 104.680, 23.600], ["M9", 104.680, 27.600],
  ["M9", 158.680, 15.600], ["M9", 158.680, 19.600], ["M9", 158.680, 23.600], ["M9", 158.680, 27.600],
  ["M9", 153.280, 15.600], ["M9", 153.280, 19.600], ["M9", 153.280, 23.600], ["M9", 153.280, 27.600],
  ["M9", 147.880, 15.600], ["M9", 147.880, 19.600], ["M9", 147.880, 23.600], ["M9", 147.880, 27.600],
  ["M9", 201.880, 15.600], ["M9", 201.880, 19.600], ["M9", 201.880, 23.600], ["M9", 201.880, 27.600],
  ["M9", 196.480, 15.600], ["M9", 196.480, 19.600], ["M9", 196.480, 23.600], ["M9", 196.480, 27.600],
  ["M9", 191.080, 15.600], ["M9", 191.080, 19.600], ["M9", 191.080, 23.600], ["M9", 191.080, 27.600],
  ["M9", 245.080, 15.600], ["M9", 245.080, 19.600], ["M9", 245.080, 23.600], ["M9", 245.080, 27.600],
  ["M9", 239.680, 15.600], ["M9", 239.680, 19.600], ["M9", 239.680, 23.600], ["M9", 239.680, 27.600],
  ["M9", 234.280, 15.600], ["M9", 234.280, 19.600], ["M9", 234.280, 23.600], ["M9", 234.280, 27.600],
  ["M9", 288.280, 15.600], ["M9", 288.280, 19.600], ["M9", 288.280, 23.600], ["M9", 288.280, 27.600],
  ["M9", 282.880, 15.600], ["M9", 282.880, 19.600], ["M9", 282.880, 23.600], ["M9", 282.880, 27.600],
  ["M9", 277.480, 15.600], ["M9", 277.480, 19.600], ["M9", 277.480, 23.600], ["M9", 277.480, 27.600],
  ["M9", 331.480, 15.600], ["M9", 331.480, 19.600], ["M9", 331.480, 23.600], ["M9", 331.480, 27.600],
  ["M9", 326.080, 15.600], ["M9", 326.080, 19.600], ["M9", 326.080, 23.600], ["M9", 326.080, 27.600],
  ["M9", 320.680, 15.600], ["M9", 320.680, 19.600], ["M9", 320.680, 23.600], ["M9", 320.680, 27.600],
  ["M9", 374.680, 15.600], ["M9", 374.680, 19.600], ["M9", 374.680, 23.600], ["M9", 374.680, 27.600],
  ["M9", 369.280, 15.600], ["M9", 369.280, 19.600], ["M9", 369.280, 23.600], ["M9", 369.280, 27.600],
  ["M9", 363.880, 15.600], ["M9", 363.880, 19.600], ["M9", 363.880, 23.600], ["M9", 363.880, 27.600],
  ["M9", 417.880, 15.600], ["M9", 417.880, 19.600], ["M9", 417.880, 23.600], ["M9", 417.880, 27.600],
  ["M9", 412.480, 15.600], ["M9", 412.480, 19.600], ["M9", 412.480, 23.600], ["M9", 412.480, 27.600],
  ["M9", 407.080, 15.600], ["M9", 407.080, 19.600], ["M9", 407.080, 23.600], ["M9", 407.080, 27.600],
  ["M9", 461.080, 15.600], ["M9", 461.080, 19.600], ["M9", 461.080, 23.600], ["M9", 461.080, 27.600],
  ["M9", 455.680, 15.600], ["M9", 455.680, 19.600], ["M9", 455.680, 23.600], ["M9", 455.680, 27.600],
  ["M9", 450.280, 15.600], ["M9", 450.280, 19.600], ["M9", 450.280, 23.600], ["M9", 450.280, 27.600],
  ["M9", 504.280, 15.600], ["M9", 504.280, 19.600], ["M9", 504.280, 23.600], ["M9", 504.280, 27.600],
  ["M9", 498.880, 15.600], ["M9", 498.880, 19.600], ["M9", 498.880, 23.600], ["M9", 498.880, 27.600],
  ["M9", 493.480, 15.600], ["M9", 493.480, 19.600], ["M9", 493.480, 23.600], ["M9", 493.480, 27.600],
  ["M9", 547.480, 15.600], ["M9", 547.480, 19.600], ["M9", 547.480, 23.600], ["M9", 547.480, 27.600],
  ["M9", 542.080, 15.600], ["M9", 542.080, 19.600], ["M9", 542.080, 23.600], ["M9", 542.080, 27.600],
  ["M9", 536.680, 15.600], ["M9", 536.680, 19.600], ["M9", 536.680, 23.600], ["M9", 536.680, 27.600],
  ["M9", 29.080, 58.800], ["M9", 29.080, 62.800], ["M9", 29.080, 66.800], ["M9", 29.080, 70.800],
  ["M9", 23.680, 58.800], ["M9", 23.680, 62.800], ["M9", 23.680, 66.800], ["M9", 23.680, 70.800],
  ["M9", 18.280, 58.800], ["M9", 18.280, 62.800], ["M9", 18.280, 66.800], ["M9", 18.280, 70.800],
  ["M9", 72.280, 58.800], ["M9", 72.280, 62.800], ["M9", 72.280, 66.800], ["M9", 72.280, 70.800],
  ["M9", 66.880, 58.800], ["M9", 66.880, 62.800], ["M9", 66.880, 66.800], ["M9", 66.880, 70.800],
  ["M9", 61.480, 58.800], ["M9", 61.480, 62.800], ["M9", 61.480, 66.800], ["M9", 61.480, 70.800],
  ["M9", 115.480, 58.800], ["M9", 115.480, 62.800], ["M9", 115.480, 66.800], ["M9", 115.480, 70.800],
  ["M9", 110.080, 58.800], ["M9", 110.080, 62.800], ["M9", 110.080, 66.800], ["M9", 110.080, 70.800],
  ["M9", 104.680, 58.800], ["M9", 104.680, 62.800], ["M9", 104.680, 66.800], ["M9", 104.680, 70.800],
  ["M9", 158.680, 58.800], ["M9", 158.680, 62.800], ["M9", 158.680, 66.800], ["M9", 158.680, 70.800],
  ["M9", 153.280, 58.800], ["M9", 153.280, 62.800], ["M9", 153.280, 66.800], ["M9", 153.280, 70.800],
  ["M9", 147.880, 58.800], ["M9", 147.880, 62.800], ["M9", 147.880, 66.800], ["M9", 147.880, 70.800],
  ["M9", 201.880, 58.800], ["M9", 201.880, 62.800], ["M9", 201.880, 66.800], ["M9", 201.880, 70.800],
  ["M9", 196.480, 58.800], ["M9", 196.480, 62.800], ["M9", 196.480, 66.800], ["M9", 196.480, 70.800],
  ["M9", 191.080, 58.800], ["M9", 191.080, 62.800], ["M9", 191.080, 66.800], ["M9", 191.080, 70.800],
  ["M9", 245.080, 58.800], ["M9", 245.080, 62.800], ["M9", 245.080, 66.800], ["M9", 245.080, 70.800],
  ["M9", 239.680, 58.800], ["M9", 239.680, 62.800], ["M9", 239.680, 66.800], ["M9", 239.680, 70.800],
  ["M9", 234.280, 58.800], ["M9", 234.280, 62.800], ["M9", 234.280, 66.800], ["M9", 234.280, 70.800],
  ["M9", 288.280, 58.800], ["M9", 288.280, 62.800], ["M9", 288.280, 66.800], ["M9", 288.280, 70.800],
  ["M9", 282.880, 58.800], ["M9", 282.880, 62.800], ["M9", 282.880, 66.800], ["M9", 282.880, 70.800],
  ["M9", 277.480, 58.800], ["M9", 277.480, 62.800], ["M9", 277.480, 66.800], ["M9", 277.480, 70.800],
  ["M9", 331.480, 58.800], ["M9", 331.480, 62.800], ["M9", 331.480, 66.800], ["M9", 331.480, 70.800],
  ["M9", 326.080, 58.800], ["M9", 326.080, 62.800], ["M9", 326.080, 66.800], ["M9", 326.080, 70.800],
  ["M9", 320.680, 58.800], ["M9", 320.680, 62.800], ["M9", 320.680, 66.800], ["M9", 320.680, 70.800],
  ["M9", 374.680, 58.800], ["M9", 374.680, 62.800], ["M9", 374.680, 66.800], ["M9", 374.680, 70.800],
  ["M9", 369.280, 58.800], ["M9", 369.280, 62.800], ["M9", 369.280, 66.800], ["M9", 369.280, 70.800],
  ["M9", 363.880, 58.800], ["M9", 363.880, 62.800], ["M9", 363.880, 66.800], ["M9", 363.880, 70.800],
  ["M9", 417.880, 58.800], ["M9", 417.880, 62.800], ["M9", 417.880, 66.800], ["M9", 417.880, 70.800],
  ["M9", 412.480, 58.800], ["M9", 412.480, 62.800], ["M9", 412.480, 66.800], ["M9", 412.480, 70.800],
  ["M9", 407.080, 58.800], ["M9", 407.080, 62.800], ["M9", 407.080, 66.800], ["M9", 407.080, 70.800],
  ["M9", 461.080, 58.800], ["M9", 461.080, 62.800], ["M9", 461.080, 66.800], ["M9", 461.080, 70.800],
  ["M9", 455.680, 58.800], ["M9", 455.680, 62.800], ["M9", 455.680, 66.800], ["M9", 455.680, 70.800],
  ["M9", 450.280, 58.800], ["M9", 450.280, 62.800], ["M9", 450.280, 66.800], ["M9", 450.280, 70.800],
  ["M9", 504.280, 58.800], ["M9", 504.280, 62.800], ["M9", 504.280, 66.800], ["M9", 504.280, 70.800],
  ["M9", 498.880, 58.800], ["M9", 498.880, 62.800], ["M9", 498.880, 66.800], ["M9", 498.880, 70.800],
  ["M9", 493.480, 58.800], ["M9", 493.480, 62.800], ["M9", 493.480, 66.800], ["M9", 493.480, 70.800],
  ["M9", 547.480, 58.800], ["M9", 547.480, 62.800], ["M9", 547.480, 66.800], ["M9", 547.480, 70.800],
  ["M9", 542.080, 58.800], ["M9", 542.080, 62.800], ["M9", 542.080, 66.800], ["M9", 542.080, 70.800],
  ["M9", 536.680, 58.800], ["M9", 536.680, 62.800], ["M9", 536.680, 66.800], ["M9", 536.680, 70.800],
  ["M9", 29.080, 102.000], ["M9", 29.080, 106.000], ["M9", 29.080, 110.000], ["M9", 29.080, 114.000],
  ["M9", 23.680, 102.000], ["M9", 23.680, 106.000], ["M9", 23.680, 110.000], ["M9", 23.680, 114.000],
  ["M9", 18.280, 102.000], ["M9", 18.280, 106.000], ["M9", 18.280, 110.000], ["M9", 18.280, 114.000],
  ["M9", 72.280, 102.000], ["M9", 72.280, 106.000], ["M9", 72.280, 110.000], ["M9", 72.280, 114.000],
  ["M9", 66.880, 102.000], ["M9", 66.880, 106.000], ["M9", 66.880, 110.000], ["M9", 66.880, 114.000],
  ["M9", 61.480, 102.000], ["M9", 61.480, 106.000], ["M9", 61.480, 110.000], ["M9", 61.480, 114.000],
  ["M9", 115.480, 102.000], ["M9", 115.480, 106.000], ["M9", 115.480, 110.000], ["M9", 115.480, 114.000],
  ["M9", 110.080, 102.000], ["M9", 110.080, 106.000], ["M9", 110.080, 110.000], ["M9", 110.080, 114.000],
  ["M9", 104.680, 102.000], ["M9", 104.680, 106.000], ["M9", 104.680, 110.000], ["M9", 104.680, 114.000],
  ["M9", 158.680, 102.000], ["M9", 158.680, 106.000], ["M9", 158.680, 110.000], ["M9", 158.680, 114.000],
  ["M9", 153.280, 102.000], ["M9", 153.280, 106.000], ["M9", 153.280, 110.000], ["M9", 153.280, 114.000],
  ["M9", 147.880, 102.000], ["M9", 147.880, 106.000], ["M9", 147.880, 110.000], ["M9", 147.880, 114.000],
  ["M9", 201.880, 102.000], ["M9", 201.880, 106.000], ["M9", 201.880, 110.000], ["M9", 201.880, 114.000],
  ["M9", 196.480, 102.000], ["M9", 196.480, 106.000], ["M9", 196.480, 110.000], ["M9", 196.480, 114.000],
  ["M9", 191.080, 102.000], ["M9", 191.080, 106.000], ["M9", 191.080, 110.000], ["M9", 191.080, 114.000],
  ["M9", 245.080, 102.000], ["M9", 245.080, 106.000], ["M9", 245.080, 110.000], ["M9", 245.080, 114.000],
  ["M9", 239.680, 102.000], ["M9", 239.680, 106.000], ["M9", 239.680, 110.000], ["M9", 239.680, 114.000],
  ["M9", 234.280, 102.000], ["M9", 234.280, 106.000], ["M9", 234.280, 110.000], ["M9", 234.280, 114.000],
  ["M9", 288.280, 102.000], ["M9", 288.280, 106.000], ["M9", 288.280, 110.000], ["M9", 288.280, 114.000],
  ["M9", 282.880, 102.000], ["M9", 282.880, 106.000], ["M9", 282.880, 110.000], ["M9", 282.880, 114.000],
  ["M9", 277.480, 102.000], ["M9", 277.480, 106.000], ["M9", 277.480, 110.000], ["M9", 277.480, 114.000],
  ["M9", 331.480, 102.000], ["M9", 331.480, 106.000], ["M9", 331.480, 110.000], ["M9", 331.480, 114.000],
  ["M9", 326.080, 102.000], ["M9", 326.080, 106.000], ["M9", 326.080, 110.000], ["M9", 326.080, 114.000],
  ["M9", 320.680, 102.000], ["M9", 320.680, 106.000], ["M9", 320.680, 110.000], ["M9", 320.680, 114.000],
  ["M9", 374.680, 102.000], ["M9", 374.680, 106.000], ["M9", 374.680, 110.000], ["M9", 374.680, 114.000],
  ["M9", 369.280, 102.000], ["M9", 369.280, 106.000], ["M9", 369.280, 110.000], ["M9", 369.280, 114.000],
  ["M9", 363.880, 102.000], ["M9", 363.880, 106.000], ["M9", 363.880, 110.000], ["M9", 363.880, 114.000],
  ["M9", 417.880, 102.000], ["M9", 417.880, 106.000], ["M9", 417.880, 110.000], ["M9", 417.880, 114.000],
  ["M9", 412.480, 102.000], ["M9", 412.480, 106.000], ["M9", 412.480, 110.000], ["M9", 412.480, 114.000],
  ["M9", 407.080, 102.000], ["M9", 407.080, 106.000], ["M9", 407.080, 110.000], ["M9", 407.080, 114.000],
  ["M9", 461.080, 102.000], ["M9", 461.080, 106.000], ["M9", 461.080, 110.000], ["M9", 461.080, 114.000],
  ["M9", 455.680, 102.000], ["M9", 455.680, 106.000], ["M9", 455.680, 110.000], ["M9", 455.680, 114.000],
  ["M9", 450.280, 102.000], ["M9", 450.280, 106.000], ["M9", 450.280, 110.000], ["M9", 450.280, 114.000],
  ["M9", 504.280, 102.000], ["M9", 504.280, 106.000], ["M9", 504.280, 110.000], ["M9", 504.280, 114.000],
  ["M9", 498.880, 102.000], ["M9", 498.880, 106.000], ["M9", 498.880, 110.000], ["M9", 498.880, 114.000],
  ["M9", 493.480, 102.000], ["M9", 493.480, 106.000], ["M9", 493.480, 110.000], ["M9", 493.480, 114.000],
  ["M9", 547.480, 102.000], ["M9", 547.480, 106.000], ["M9", 547.480, 110.000], ["M9", 547.480, 114.000],
  ["M9", 542.080, 102.000], ["M9", 542.080, 106.000], ["M9", 542.080, 110.000], ["M9", 542.080, 114.000],
  ["M9", 536.680, 102.000], ["M9", 536.680, 106.000], ["M9", 536.680, 110.000], ["M9", 536.680, 114.000],
]
sources.VSS = [
  ["M9", 48.280, 37.200], ["M9", 48.280, 41.200], ["M9", 48.280, 45.200], ["M9", 48.280, 49.200],
  ["M9", 42.880, 37.200], ["M9", 42.880, 41.200], ["M9", 42.880, 45.200], ["M9", 42.880, 49.200],
  ["M9", 37.480, 37.200], ["M9", 37.480, 41.200], ["M9", 37.480, 45.200], ["M9", 37.480, 49.200],
  ["M9", 91.480, 37.200], ["M9", 91.480, 41.200], ["M9", 91.480, 45.200], ["M9", 91.480, 49.200],
  ["M9", 86.080, 37.200], ["M9", 86.080, 41.200], ["M9", 86.080, 45.200], ["M9", 86.080, 49.200],
  ["M9", 80.680, 37.200], ["M9", 80.680, 41.200], ["M9", 80.680, 45.200], ["M9", 80.680, 49.200],
  ["M9", 134.680, 37.200], ["M9", 134.680, 41.200], ["M9", 134.680, 45.200], ["M9", 134.680, 49.200],
  ["M9", 129.280, 37.200], ["M9", 129.280, 41.200], ["M9", 129.280, 45.200], ["M9", 129.280, 49.200],
  ["M9", 123.880, 37.200], ["M9", 123.880, 41.200], ["M9", 123.880, 45.200], ["M9", 123.880, 49.200],
  ["M9", 177.880, 37.200], ["M9", 177.880, 41.200], ["M9", 177.880, 45.200], ["M9", 177.880, 49.200],
  ["M9", 172.480, 37.200], ["M9", 172.480, 41.200], ["M9", 172.480, 45.200], ["M9", 172.480, 49.200],
  ["M9", 167.080, 37.200], ["M9", 167.080, 41.200], ["M9", 167.080, 45.200], ["M9", 167.080, 49.200],
  ["M9", 221.080, 37.200], ["M9", 221.080, 41.200], ["M9", 221.080, 45.200], ["M9", 221.080, 49.200],
  ["M9", 215.680, 37.200], ["M9", 215.680, 41.200], ["M9", 215.680, 45.200], ["M9", 215.680, 49.200],
  ["M9", 210.280, 37.200], ["M9", 210.280, 41.200], ["M9", 210.280, 45.200], ["M9", 210.280, 49.200],
  ["M9", 264.280, 37.200], ["M9", 264.280, 41.200], ["M9", 264.280, 45.200], ["M9", 264.280, 49.200],
  ["M9", 258.880, 37.200], ["M9", 258.880, 41.200], ["M9", 258.880, 45.200], ["M9", 258.880, 49.200],
  ["M9", 253.480, 37.200], ["M9", 253.480, 41.200], ["M9", 253.480, 45.200], ["M9", 253.480, 49.200],
  ["M9", 307.480, 37.200], ["M9", 307.480, 41.200], ["M9", 307.480, 45.200], ["M9", 307.480, 49.200],
  ["M9", 302.080, 37.200], ["M9", 302.080, 41.200], ["M9", 302.080, 45.200], ["M9", 302.080, 49.200],
  ["M9", 296.680, 37.200], ["M9", 296.680, 41.200], ["M9", 296.680, 45.200], ["M9", 296.680, 49.200],
  ["M9", 350.680, 37.200], ["M9", 350.680, 41.200], ["M9", 350.680, 45.200], ["M9", 350.680, 49.200],
  ["M9", 345.280, 37.200], ["M9", 345.280, 41.200], ["M9", 345.280, 45.200], ["M9", 345.280, 49.200],
  ["M9", 339.880, 37.200], ["M9", 339.880, 41.200], ["M9", 339.880, 45.200], ["M9", 339.880, 49.200],
  ["M9", 393.880, 37.200], ["M9", 393.880, 41.200], ["M9", 393.880, 45.200], ["M9", 393.880, 49.200],
  ["M9", 388.480, 37.200], ["M9", 388.480, 41.200], ["M9", 388.480, 45.200], ["M9", 388.480, 49.200],
  ["M9", 383.080, 37.200], ["M9", 383.080, 41.200], ["M9", 383.080, 45.200], ["M9", 383.080, 49.200],
  ["M9", 437.080, 37.200], ["M9", 437.080, 41.200], ["M9", 437.080, 45.200], ["M9", 437.080, 49.200],
  ["M9", 431.680, 37.200], ["M9", 431.680, 41.200], ["M9", 431.680, 45.200], ["M9", 431.680, 49.200],
  ["M9", 426.280, 37.200], ["M9", 426.280, 41.200], ["M9", 426.280, 45.200], ["M9", 426.280, 49.200],
  ["M9", 480.280, 37.200], ["M9", 480.280, 41.200], ["M9", 480.280, 45.200], ["M9", 480.280, 49.200],
  ["M9", 474.880, 37.200], ["M9", 474.880, 41.200], ["M9", 474.880, 45.200], ["M9", 474.880, 49.200],
  ["M9", 469.480, 37.200], ["M9", 469.480, 41.200], ["M9", 469.480, 45.200], ["M9", 469.480, 49.200],
  ["M9", 523.480, 37.200], ["M9", 523.480, 41.200], ["M9", 523.480, 45.200], ["M9", 523.480, 49.200],
  ["M9", 518.080, 37.200], ["M9", 518.080, 41.200], ["M9", 518.080, 45.200], ["M9", 518.080, 49.200],
  ["M9", 512.680, 37.200], ["M9", 512.680, 41.200], ["M9", 512.680, 45.200], ["M9", 512.680, 49.200],
  ["M9", 48.280, 80.400], ["M9", 48.280, 84.400], ["M9", 48.280, 88.400], ["M9", 48.280, 92.400],
  ["M9", 42.880, 80.400], ["M9", 42.880, 84.400], ["M9", 42.880, 88.400], ["M9", 42.880, 92.400],
  ["M9", 37.480, 80.400], ["M9", 37.480, 84.400], ["M9", 37.480, 88.400], ["M9", 37.480, 92.400],
  ["M9", 91.480, 80.400], ["M9", 91.480, 84.400], ["M9", 91.480, 88.400], ["M9", 91.480, 92.400],
  ["M9", 86.080, 80.400], ["M9", 86.080, 84.400], ["M9", 86.080, 88.400], ["M9", 86.080, 92.400],
  ["M9", 80.680, 80.400], ["M9", 80.680, 88.400], ["M9", 80.680, 92.400], ["M9", 134.680, 80.400],
  ["M9", 134.680, 84.400], ["M9", 134.680, 88.400], ["M9", 134.680, 92.400], ["M9", 129.280, 80.400],
  ["M9", 129.280, 84.400], ["M9", 129.280, 88.400], ["M9", 129.280, 92.400], ["M9", 123.880, 80.400],
  ["M9", 123.880, 84.400], ["M9", 123.880, 88.400], ["M9", 123.880, 92.400], ["M9", 177.880, 80.400],
  ["M9", 177.880, 84.400], ["M9", 177.880, 88.400], ["M9", 177.880, 92.400], ["M9", 172.480, 80.400],
  ["M9", 172.480, 84.400], ["M9", 172.480, 88.400], ["M9", 172.480, 92.400], ["M9", 167.080, 80.400],
  ["M9", 167.080, 84.400], ["M9", 167.080, 88.400], ["M9", 167.080, 92.400], ["M9", 221.080, 80.400],
  ["M9", 221.080, 84.400], ["M9", 221.080, 88.400], ["M9", 221.080, 92.400], ["M9", 215.680, 80.400],
  ["M9", 215.680, 84.400], ["M9", 215.680, 88.400], ["M9", 215.680, 92.400], ["M9", 210.280, 80.400],
  ["M9", 210.280, 84.400], ["M9", 210.280, 88.400], ["M9", 210.280, 92.400], ["M9", 264.280, 80.400],
  ["M9", 264.280, 84.400], ["M9", 264.280, 88.400], ["M9", 264.280, 92.400], ["M9", 258.880, 80.400],
  ["M9", 258.880, 84.400], ["M9", 258.880, 88.400], ["M9", 258.880, 92.400], ["M9", 253.480, 80.400],
  ["M9", 253.480, 84.400], ["M9", 253.480, 88.400], ["M9", 253.480, 92.400], ["M9", 307.480, 80.400],
  ["M9", 307.480, 84.400], ["M9", 307.480, 88.400], ["M9", 307.480, 92.400], ["M9", 302.080, 80.400],
  ["M9", 302.080, 84.400], ["M9", 302.080, 88.400], ["M9", 302.080, 92.400], ["M9", 296.680, 80.400],
  ["M9", 296.680, 84.400], ["M9", 296.680, 88.400], ["M9", 296.680, 92.400], ["M9", 350.680, 80.400],
  ["M9", 350.680, 84.400], ["M9", 350.680, 88.400], ["M9", 350.680, 92.400], ["M9", 345.280, 80.400],
  ["M9", 345.280, 84.400], ["M9", 345.280, 88.400], ["M9", 345.280, 92.400], ["M9", 339.880, 80.400],
  ["M9", 339.880, 84.400], ["M9", 339.880, 88.400], ["M9", 339.880, 92.400], ["M9", 393.880, 80.400],
  ["M9", 393.880, 84.400], ["M9", 393.880, 88.400], ["M9", 393.880, 92.400], ["M9", 388.480, 80.400],
  ["M9", 388.480, 84.400], ["M9", 388.480, 88.400], ["M9", 388.480, 92.400], ["M9", 383.080, 80.400],
  ["M9", 383.080, 84.400], ["M9", 383.080, 88.400], ["M9", 383.080, 92.400], ["M9", 437.080, 80.400],
  ["M9", 437.080, 84.400], ["M9", 437.080, 88.400], ["M9", 437.080, 92.400], ["M9", 431.680, 80.400],
  ["M9", 431.680, 84.400], ["M9", 431.680, 88.400], ["M9", 431.680, 92.400], ["M9", 426.280, 80.400],
  ["M9", 426.280, 84.400], ["M9", 426.280, 88.400], ["M9", 426.280, 92.400], ["M9", 480.280, 80.400],
  ["M9", 480.280, 84.400], ["M9", 480.280, 88.400], ["M9", 480.280, 92.400], ["M9", 474.880, 80.400],
  ["M9", 474.880, 84.400], ["M9", 474.880, 88.400], ["M9", 474.880, 92.400], ["M9", 469.480, 80.400],
  ["M9", 469.480, 84.400], ["M9", 469.480, 88.400], ["M9", 469.480, 92.400], ["M9", 523.480, 80.400],
  ["M9", 523.480, 84.400], ["M9", 523.480, 88.400], ["M9", 523.480, 92.400], ["M9", 518.080, 80.400],
  ["M9", 518.080, 84.400], ["M9", 518.080, 88.400], ["M9", 518.080, 92.400], ["M9", 512.680, 80.400],
  ["M9", 512.680, 84.400], ["M9", 512.680, 88.400], ["M9", 512.680, 92.400], ["M9", 48.280, 123.600],
  ["M9", 48.280, 127.600], ["M9", 48.280, 131.600], ["M9", 48.280, 135.600], ["M9", 42.880, 123.600],
  ["M9", 42.880, 127.600], ["M9", 42.880, 131.600], ["M9", 42.880, 135.600], ["M9", 37.480, 123.600],
  ["M9", 37.480, 127.600], ["M9", 37.480, 131.600], ["M9", 37.480, 135.600], ["M9", 91.480, 123.600],
  ["M9", 91.480, 127.600], ["M9", 91.480, 131.600], ["M9", 91.480, 135.600], ["M9", 86.080, 123.600],
  ["M9", 86.080, 127.600], ["M9", 86.080, 131.600], ["M9", 86.080, 135.600], ["M9", 80.680, 123.600],
  ["M9", 80.680, 127.600], ["M9", 80.680, 131.600], ["M9", 80.680, 135.600], ["M9", 134.680, 123.600],
  ["M9", 134.680, 127.600], ["M9", 134.680, 131.600], ["M9", 134.680, 135.600], ["M9", 129.280, 123.600],
  ["M9", 129.280, 127.600], ["M9", 129.280, 131.600], ["M9", 129.280, 135.600], ["M9", 123.880, 123.600],
  ["M9", 123.880, 127.600], ["M9", 123.880, 131.600], ["M9", 123.880, 135.600], ["M9", 177.880, 123.600],
  ["M9", 177.880, 127.600], ["M9", 177.880, 131.600], ["M9", 177.880, 135.600], ["M9", 172.480, 127.600],
  ["M9", 172.480, 131.600], ["M9", 172.480, 135.600], ["M9", 167.080, 123.600], ["M9", 167.080, 127.600],
  ["M9", 167.080, 131.600], ["M9", 167.080, 135.600], ["M9", 221.080, 123.600], ["M9", 221.080, 127.600],
  ["M9", 221.080, 131.600], ["M9", 221.080, 135.600], ["M9", 215.680, 123.600], ["M9", 215.680, 127.600],
  ["M9", 215.680, 131.600], ["M9", 215.680, 135.600], ["M9", 210.280, 123.600], ["M9", 210.280, 127.600],
  ["M9", 210.280, 131.600], ["M9", 210.280, 135.600], ["M9", 264.280, 123.600], ["M9", 264.280, 127.600],
  ["M9", 264.280, 131.600], ["M9", 264.280, 135.600], ["M9", 258.880, 123.600], ["M9", 258.880, 127.600],
  ["M9", 258.880, 131.600], ["M9", 258.880, 135.600], ["M9", 253.480, 123.600], ["M9", 253.480, 127.600],
  ["M9", 253.480, 131.600], ["M9", 253.480, 135.600], ["M9", 307.480, 123.600], ["M9", 307.480, 127.600],
  ["M9", 307.480, 131.600], ["M9", 307.480, 135.600], ["M9", 302.080, 123.600], ["M9", 302.080, 127.600],
  ["M9", 302.080, 131.600], ["M9", 302.080, 135.600], ["M9", 296.680, 123.600], ["M9", 296.680, 127.600],
  ["M9", 296.680, 131.600], ["M9", 296.680, 135.600], ["M9", 350.680, 123.600], ["M9", 350.680, 127.600],
  ["M9", 350.680, 131.600], ["M9", 350.680, 135.600], ["M9", 345.280, 123.600], ["M9", 345.280, 127.600],
  ["M9", 345.280, 131.600], ["M9", 345.280, 135.600], ["M9", 339.880, 123.600], ["M9", 339.880, 127.600],
  ["M9", 339.880, 131.600], ["M9", 339.880, 135.600], ["M9", 393.880, 123.600], ["M9", 393.880, 127.600],
  ["M9", 393.880, 131.600], ["M9", 393.880, 135.600], ["M9", 388.480, 123.600], ["M9", 388.480, 127.600],
  ["M9", 388.480, 131.600], ["M9", 388.480, 135.600], ["M9", 383.080, 123.600], ["M9", 383.080, 127.600],
  ["M9", 383.080, 131.600], ["M9", 383.080, 135.600], ["M9", 437.080, 123.600], ["M9", 437.080, 127.600],
  ["M9", 437.080, 131.600], ["M9", 437.080, 135.600], ["M9", 431.680, 123.600], ["M9", 431.680, 127.600],
  ["M9", 431.680, 131.600], ["M9", 431.680, 135.600], ["M9", 426.280, 123.600], ["M9", 426.280, 127.600],
  ["M9", 426.280, 131.600], ["M9", 426.280, 135.600], ["M9", 480.280, 123.600], ["M9", 480.280, 127.600],
  ["M9", 480.280, 131.600], ["M9", 480.280, 135.600], ["M9", 474.880, 123.600], ["M9", 474.880, 127.600],
  ["M9", 474.880, 131.600], ["M9", 474.880, 135.600], ["M9", 469.480, 123.600], ["M9", 469.480, 127.600],
  ["M9", 469.480, 131.600], ["M9", 469.480, 135.600], ["M9", 523.480, 123.600], ["M9", 523.480, 127.600],
  ["M9", 523.480, 131.600], ["M9", 523.480, 135.600], ["M9", 518.080, 123.600], ["M9", 518.080, 127.600],
  ["M9", 518.080, 131.600], ["M9", 518.080, 135.600], ["M9", 512.680, 123.600], ["M9", 512.680, 127.600],
  ["M9", 512.680, 131.600], ["M9", 512.680, 135.600],
]
