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
# from the floorplan of the 432 x 133.92 um die, three rows of each rail.
[power]
macro_mw.fakeregfile_128x64 = 2.0
sources.VDD = [
  ["M9", 29.080, 6.960], ["M9", 29.080, 10.960], ["M9", 29.080, 14.960], ["M9", 29.080, 18.960],
  ["M9", 23.680, 6.960], ["M9", 23.680, 10.960], ["M9", 23.680, 14.960], ["M9", 23.680, 18.960],
  ["M9", 18.280, 6.960], ["M9", 18.280, 10.960], ["M9", 18.280, 14.960], ["M9", 18.280, 18.960],
  ["M9", 72.280, 6.960], ["M9", 72.280, 10.960], ["M9", 72.280, 14.960], ["M9", 72.280, 18.960],
  ["M9", 66.880, 6.960], ["M9", 66.880, 10.960], ["M9", 66.880, 14.960], ["M9", 66.880, 18.960],
  ["M9", 61.480, 6.960], ["M9", 61.480, 10.960], ["M9", 61.480, 14.960], ["M9", 61.480, 18.960],
  ["M9", 115.480, 6.960], ["M9", 115.480, 10.960], ["M9", 115.480, 14.960], ["M9", 115.480, 18.960],
  ["M9", 110.080, 6.960], ["M9", 110.080, 10.960], ["M9", 110.080, 14.960], ["M9", 110.080, 18.960],
  ["M9", 104.680, 6.960], ["M9", 104.680, 10.960], ["M9", 104.680, 14.960], ["M9", 104.680, 18.960],
  ["M9", 158.680, 6.960], ["M9", 158.680, 10.960], ["M9", 158.680, 14.960], ["M9", 158.680, 18.960],
  ["M9", 153.280, 6.960], ["M9", 153.280, 10.960], ["M9", 153.280, 14.960], ["M9", 153.280, 18.960],
  ["M9", 147.880, 6.960], ["M9", 147.880, 10.960], ["M9", 147.880, 14.960], ["M9", 147.880, 18.960],
  ["M9", 201.880, 6.960], ["M9", 201.880, 10.960], ["M9", 201.880, 14.960], ["M9", 201.880, 18.960],
  ["M9", 196.480, 6.960], ["M9", 196.480, 10.960], ["M9", 196.480, 14.960], ["M9", 196.480, 18.960],
  ["M9", 191.080, 6.960], ["M9", 191.080, 10.960], ["M9", 191.080, 14.960], ["M9", 191.080, 18.960],
  ["M9", 245.080, 6.960], ["M9", 245.080, 10.960], ["M9", 245.080, 14.960], ["M9", 245.080, 18.960],
  ["M9", 239.680, 6.960], ["M9", 239.680, 10.960], ["M9", 239.680, 14.960], ["M9", 239.680, 18.960],
  ["M9", 234.280, 6.960], ["M9", 234.280, 10.960], ["M9", 234.280, 14.960], ["M9", 234.280, 18.960],
  ["M9", 288.280, 6.960], ["M9", 288.280, 10.960], ["M9", 288.280, 14.960], ["M9", 288.280, 18.960],
  ["M9", 282.880, 6.960], ["M9", 282.880, 10.960], ["M9", 282.880, 14.960], ["M9", 282.880, 18.960],
  ["M9", 277.480, 6.960], ["M9", 277.480, 10.960], ["M9", 277.480, 14.960], ["M9", 277.480, 18.960],
  ["M9", 331.480, 6.960], ["M9", 331.480, 10.960], ["M9", 331.480, 14.960], ["M9", 331.480, 18.960],
  ["M9", 326.080, 6.960], ["M9", 326.080, 10.960], ["M9", 326.080, 14.960], ["M9", 326.080, 18.960],
  ["M9", 320.680, 6.960], ["M9", 320.680, 10.960], ["M9", 320.680, 14.960], ["M9", 320.680, 18.960],
  ["M9", 374.680, 6.960], ["M9", 374.680, 10.960], ["M9", 374.680, 14.960], ["M9", 374.680, 18.960],
  ["M9", 369.280, 6.960], ["M9", 369.280, 10.960], ["M9", 369.280, 14.960], ["M9", 369.280, 18.960],
  ["M9", 363.880, 6.960], ["M9", 363.880, 10.960], ["M9", 363.880, 14.960], ["M9", 363.880, 18.960],
  ["M9", 417.880, 6.960], ["M9", 417.880, 10.960], ["M9", 417.880, 14.960], ["M9", 417.880, 18.960],
  ["M9", 412.480, 6.960], ["M9", 412.480, 10.960], ["M9", 412.480, 14.960], ["M9", 412.480, 18.960],
  ["M9", 407.080, 6.960], ["M9", 407.080, 10.960], ["M9", 407.080, 14.960], ["M9", 407.080, 18.960],
  ["M9", 29.080, 50.160], ["M9", 29.080, 54.160], ["M9", 29.080, 58.160], ["M9", 29.080, 62.160],
  ["M9", 23.680, 50.160], ["M9", 23.680, 54.160], ["M9", 23.680, 58.160], ["M9", 23.680, 62.160],
  ["M9", 18.280, 50.160], ["M9", 18.280, 54.160], ["M9", 18.280, 58.160], ["M9", 18.280, 62.160],
  ["M9", 72.280, 50.160], ["M9", 72.280, 54.160], ["M9", 72.280, 58.160], ["M9", 72.280, 62.160],
  ["M9", 66.880, 50.160], ["M9", 66.880, 54.160], ["M9", 66.880, 58.160], ["M9", 66.880, 62.160],
  ["M9", 61.480, 50.160], ["M9", 61.480, 54.160], ["M9", 61.480, 58.160], ["M9", 61.480, 62.160],
  ["M9", 115.480, 50.160], ["M9", 115.480, 54.160], ["M9", 115.480, 58.160], ["M9", 115.480, 62.160],
  ["M9", 110.080, 50.160], ["M9", 110.080, 54.160], ["M9", 110.080, 58.160], ["M9", 110.080, 62.160],
  ["M9", 104.680, 50.160], ["M9", 104.680, 54.160], ["M9", 104.680, 58.160], ["M9", 104.680, 62.160],
  ["M9", 158.680, 50.160], ["M9", 158.680, 54.160], ["M9", 158.680, 58.160], ["M9", 158.680, 62.160],
  ["M9", 153.280, 50.160], ["M9", 153.280, 54.160], ["M9", 153.280, 58.160], ["M9", 153.280, 62.160],
  ["M9", 147.880, 50.160], ["M9", 147.880, 54.160], ["M9", 147.880, 62.160], ["M9", 201.880, 50.160],
  ["M9", 201.880, 54.160], ["M9", 201.880, 58.160], ["M9", 201.880, 62.160], ["M9", 196.480, 50.160],
  ["M9", 196.480, 54.160], ["M9", 196.480, 58.160], ["M9", 196.480, 62.160], ["M9", 191.080, 50.160],
  ["M9", 191.080, 54.160], ["M9", 191.080, 58.160], ["M9", 191.080, 62.160], ["M9", 245.080, 50.160],
  ["M9", 245.080, 54.160], ["M9", 245.080, 58.160], ["M9", 245.080, 62.160], ["M9", 239.680, 50.160],
  ["M9", 239.680, 54.160], ["M9", 239.680, 58.160], ["M9", 239.680, 62.160], ["M9", 234.280, 50.160],
  ["M9", 234.280, 54.160], ["M9", 234.280, 58.160], ["M9", 234.280, 62.160], ["M9", 288.280, 50.160],
  ["M9", 288.280, 54.160], ["M9", 288.280, 58.160], ["M9", 288.280, 62.160], ["M9", 282.880, 50.160],
  ["M9", 282.880, 54.160], ["M9", 282.880, 58.160], ["M9", 282.880, 62.160], ["M9", 277.480, 50.160],
  ["M9", 277.480, 54.160], ["M9", 277.480, 58.160], ["M9", 277.480, 62.160], ["M9", 331.480, 50.160],
  ["M9", 331.480, 54.160], ["M9", 331.480, 58.160], ["M9", 331.480, 62.160], ["M9", 326.080, 50.160],
  ["M9", 326.080, 54.160], ["M9", 326.080, 58.160], ["M9", 326.080, 62.160], ["M9", 320.680, 50.160],
  ["M9", 320.680, 54.160], ["M9", 320.680, 58.160], ["M9", 320.680, 62.160], ["M9", 374.680, 50.160],
  ["M9", 374.680, 54.160], ["M9", 374.680, 58.160], ["M9", 374.680, 62.160], ["M9", 369.280, 50.160],
  ["M9", 369.280, 54.160], ["M9", 369.280, 58.160], ["M9", 369.280, 62.160], ["M9", 363.880, 50.160],
  ["M9", 363.880, 54.160], ["M9", 363.880, 58.160], ["M9", 363.880, 62.160], ["M9", 417.880, 50.160],
  ["M9", 417.880, 54.160], ["M9", 417.880, 58.160], ["M9", 417.880, 62.160], ["M9", 412.480, 50.160],
  ["M9", 412.480, 54.160], ["M9", 412.480, 58.160], ["M9", 412.480, 62.160], ["M9", 407.080, 50.160],
  ["M9", 407.080, 54.160], ["M9", 407.080, 58.160], ["M9", 407.080, 62.160], ["M9", 29.080, 93.360],
  ["M9", 29.080, 97.360], ["M9", 29.080, 101.360], ["M9", 29.080, 105.360], ["M9", 23.680, 93.360],
  ["M9", 23.680, 97.360], ["M9", 23.680, 101.360], ["M9", 23.680, 105.360], ["M9", 18.280, 93.360],
  ["M9", 18.280, 97.360], ["M9", 18.280, 101.360], ["M9", 18.280, 105.360], ["M9", 72.280, 93.360],
  ["M9", 72.280, 97.360], ["M9", 72.280, 101.360], ["M9", 72.280, 105.360], ["M9", 66.880, 93.360],
  ["M9", 66.880, 97.360], ["M9", 66.880, 101.360], ["M9", 66.880, 105.360], ["M9", 61.480, 93.360],
  ["M9", 61.480, 97.360], ["M9", 61.480, 101.360], ["M9", 61.480, 105.360], ["M9", 115.480, 93.360],
  ["M9", 115.480, 97.360], ["M9", 115.480, 101.360], ["M9", 115.480, 105.360], ["M9", 110.080, 93.360],
  ["M9", 110.080, 97.360], ["M9", 110.080, 101.360], ["M9", 110.080, 105.360], ["M9", 104.680, 93.360],
  ["M9", 104.680, 97.360], ["M9", 104.680, 101.360], ["M9", 104.680, 105.360], ["M9", 158.680, 93.360],
  ["M9", 158.680, 97.360], ["M9", 158.680, 101.360], ["M9", 158.680, 105.360], ["M9", 153.280, 93.360],
  ["M9", 153.280, 97.360], ["M9", 153.280, 101.360], ["M9", 153.280, 105.360], ["M9", 147.880, 93.360],
  ["M9", 147.880, 97.360], ["M9", 147.880, 101.360], ["M9", 147.880, 105.360], ["M9", 201.880, 93.360],
  ["M9", 201.880, 97.360], ["M9", 201.880, 101.360], ["M9", 201.880, 105.360], ["M9", 196.480, 93.360],
  ["M9", 196.480, 97.360], ["M9", 196.480, 101.360], ["M9", 196.480, 105.360], ["M9", 191.080, 93.360],
  ["M9", 191.080, 97.360], ["M9", 191.080, 101.360], ["M9", 191.080, 105.360], ["M9", 245.080, 93.360],
  ["M9", 245.080, 97.360], ["M9", 245.080, 101.360], ["M9", 245.080, 105.360], ["M9", 239.680, 93.360],
  ["M9", 239.680, 97.360], ["M9", 239.680, 101.360], ["M9", 239.680, 105.360], ["M9", 234.280, 93.360],
  ["M9", 234.280, 97.360], ["M9", 234.280, 101.360], ["M9", 234.280, 105.360], ["M9", 288.280, 93.360],
  ["M9", 288.280, 97.360], ["M9", 288.280, 101.360], ["M9", 288.280, 105.360], ["M9", 282.880, 93.360],
  ["M9", 282.880, 97.360], ["M9", 282.880, 101.360], ["M9", 282.880, 105.360], ["M9", 277.480, 93.360],
  ["M9", 277.480, 97.360], ["M9", 277.480, 101.360], ["M9", 277.480, 105.360], ["M9", 331.480, 93.360],
  ["M9", 331.480, 97.360], ["M9", 331.480, 101.360], ["M9", 331.480, 105.360], ["M9", 326.080, 93.360],
  ["M9", 326.080, 101.360], ["M9", 326.080, 105.360], ["M9", 320.680, 93.360], ["M9", 320.680, 97.360],
  ["M9", 320.680, 101.360], ["M9", 320.680, 105.360], ["M9", 374.680, 93.360], ["M9", 374.680, 97.360],
  ["M9", 374.680, 101.360], ["M9", 374.680, 105.360], ["M9", 369.280, 93.360], ["M9", 369.280, 97.360],
  ["M9", 369.280, 101.360], ["M9", 369.280, 105.360], ["M9", 363.880, 93.360], ["M9", 363.880, 97.360],
  ["M9", 363.880, 101.360], ["M9", 363.880, 105.360], ["M9", 417.880, 93.360], ["M9", 417.880, 97.360],
  ["M9", 417.880, 101.360], ["M9", 417.880, 105.360], ["M9", 412.480, 93.360], ["M9", 412.480, 97.360],
  ["M9", 412.480, 101.360], ["M9", 412.480, 105.360], ["M9", 407.080, 93.360], ["M9", 407.080, 97.360],
  ["M9", 407.080, 101.360], ["M9", 407.080, 105.360]
]
sources.VSS = [
  ["M9", 48.280, 28.560], ["M9", 48.280, 32.560], ["M9", 48.280, 36.560], ["M9", 48.280, 40.560],
  ["M9", 42.880, 28.560], ["M9", 42.880, 32.560], ["M9", 42.880, 36.560], ["M9", 42.880, 40.560],
  ["M9", 37.480, 28.560], ["M9", 37.480, 32.560], ["M9", 37.480, 36.560], ["M9", 37.480, 40.560],
  ["M9", 91.480, 28.560], ["M9", 91.480, 32.560], ["M9", 91.480, 36.560], ["M9", 91.480, 40.560],
  ["M9", 86.080, 28.560], ["M9", 86.080, 32.560], ["M9", 86.080, 36.560], ["M9", 86.080, 40.560],
  ["M9", 80.680, 28.560], ["M9", 80.680, 32.560], ["M9", 80.680, 36.560], ["M9", 80.680, 40.560],
  ["M9", 134.680, 28.560], ["M9", 134.680, 32.560], ["M9", 134.680, 36.560], ["M9", 134.680, 40.560],
  ["M9", 129.280, 28.560], ["M9", 129.280, 32.560], ["M9", 129.280, 36.560], ["M9", 129.280, 40.560],
  ["M9", 123.880, 28.560], ["M9", 123.880, 32.560], ["M9", 123.880, 36.560], ["M9", 123.880, 40.560],
  ["M9", 177.880, 28.560], ["M9", 177.880, 32.560], ["M9", 177.880, 36.560], ["M9", 177.880, 40.560],
  ["M9", 172.480, 28.560], ["M9", 172.480, 32.560], ["M9", 172.480, 36.560], ["M9", 172.480, 40.560],
  ["M9", 167.080, 28.560], ["M9", 167.080, 32.560], ["M9", 167.080, 36.560], ["M9", 167.080, 40.560],
  ["M9", 221.080, 28.560], ["M9", 221.080, 32.560], ["M9", 221.080, 36.560], ["M9", 221.080, 40.560],
  ["M9", 215.680, 28.560], ["M9", 215.680, 32.560], ["M9", 215.680, 36.560], ["M9", 215.680, 40.560],
  ["M9", 210.280, 28.560], ["M9", 210.280, 32.560], ["M9", 210.280, 36.560], ["M9", 210.280, 40.560],
  ["M9", 264.280, 28.560], ["M9", 264.280, 32.560], ["M9", 264.280, 36.560], ["M9", 264.280, 40.560],
  ["M9", 258.880, 28.560], ["M9", 258.880, 32.560], ["M9", 258.880, 36.560], ["M9", 258.880, 40.560],
  ["M9", 253.480, 28.560], ["M9", 253.480, 32.560], ["M9", 253.480, 36.560], ["M9", 253.480, 40.560],
  ["M9", 307.480, 28.560], ["M9", 307.480, 32.560], ["M9", 307.480, 36.560], ["M9", 307.480, 40.560],
  ["M9", 302.080, 28.560], ["M9", 302.080, 32.560], ["M9", 302.080, 36.560], ["M9", 302.080, 40.560],
  ["M9", 296.680, 28.560], ["M9", 296.680, 32.560], ["M9", 296.680, 36.560], ["M9", 296.680, 40.560],
  ["M9", 350.680, 28.560], ["M9", 350.680, 32.560], ["M9", 350.680, 36.560], ["M9", 350.680, 40.560],
  ["M9", 345.280, 28.560], ["M9", 345.280, 32.560], ["M9", 345.280, 36.560], ["M9", 345.280, 40.560],
  ["M9", 339.880, 28.560], ["M9", 339.880, 32.560], ["M9", 339.880, 36.560], ["M9", 339.880, 40.560],
  ["M9", 393.880, 28.560], ["M9", 393.880, 32.560], ["M9", 393.880, 36.560], ["M9", 393.880, 40.560],
  ["M9", 388.480, 28.560], ["M9", 388.480, 32.560], ["M9", 388.480, 36.560], ["M9", 388.480, 40.560],
  ["M9", 383.080, 28.560], ["M9", 383.080, 32.560], ["M9", 383.080, 36.560], ["M9", 383.080, 40.560],
  ["M9", 48.280, 71.760], ["M9", 48.280, 75.760], ["M9", 48.280, 79.760], ["M9", 48.280, 83.760],
  ["M9", 42.880, 71.760], ["M9", 42.880, 75.760], ["M9", 42.880, 79.760], ["M9", 42.880, 83.760],
  ["M9", 37.480, 71.760], ["M9", 37.480, 75.760], ["M9", 37.480, 79.760], ["M9", 37.480, 83.760],
  ["M9", 91.480, 71.760], ["M9", 91.480, 75.760], ["M9", 91.480, 79.760], ["M9", 91.480, 83.760],
  ["M9", 86.080, 71.760], ["M9", 86.080, 75.760], ["M9", 86.080, 79.760], ["M9", 86.080, 83.760],
  ["M9", 80.680, 71.760], ["M9", 80.680, 75.760], ["M9", 80.680, 79.760], ["M9", 80.680, 83.760],
  ["M9", 134.680, 71.760], ["M9", 134.680, 75.760], ["M9", 134.680, 79.760], ["M9", 134.680, 83.760],
  ["M9", 129.280, 71.760], ["M9", 129.280, 75.760], ["M9", 129.280, 79.760], ["M9", 129.280, 83.760],
  ["M9", 123.880, 71.760], ["M9", 123.880, 75.760], ["M9", 123.880, 79.760], ["M9", 123.880, 83.760],
  ["M9", 177.880, 71.760], ["M9", 177.880, 75.760], ["M9", 177.880, 79.760], ["M9", 177.880, 83.760],
  ["M9", 172.480, 71.760], ["M9", 172.480, 75.760], ["M9", 172.480, 79.760], ["M9", 172.480, 83.760],
  ["M9", 167.080, 71.760], ["M9", 167.080, 75.760], ["M9", 167.080, 79.760], ["M9", 167.080, 83.760],
  ["M9", 221.080, 71.760], ["M9", 221.080, 75.760], ["M9", 221.080, 79.760], ["M9", 221.080, 83.760],
  ["M9", 215.680, 71.760], ["M9", 215.680, 75.760], ["M9", 215.680, 79.760], ["M9", 215.680, 83.760],
  ["M9", 210.280, 71.760], ["M9", 210.280, 79.760], ["M9", 210.280, 83.760], ["M9", 264.280, 71.760],
  ["M9", 264.280, 75.760], ["M9", 264.280, 79.760], ["M9", 264.280, 83.760], ["M9", 258.880, 71.760],
  ["M9", 258.880, 75.760], ["M9", 258.880, 79.760], ["M9", 258.880, 83.760], ["M9", 253.480, 71.760],
  ["M9", 253.480, 75.760], ["M9", 253.480, 79.760], ["M9", 253.480, 83.760], ["M9", 307.480, 71.760],
  ["M9", 307.480, 75.760], ["M9", 307.480, 79.760], ["M9", 307.480, 83.760], ["M9", 302.080, 71.760],
  ["M9", 302.080, 75.760], ["M9", 302.080, 79.760], ["M9", 302.080, 83.760], ["M9", 296.680, 71.760],
  ["M9", 296.680, 75.760], ["M9", 296.680, 79.760], ["M9", 296.680, 83.760], ["M9", 350.680, 71.760],
  ["M9", 350.680, 75.760], ["M9", 350.680, 79.760], ["M9", 350.680, 83.760], ["M9", 345.280, 71.760],
  ["M9", 345.280, 75.760], ["M9", 345.280, 79.760], ["M9", 345.280, 83.760], ["M9", 339.880, 71.760],
  ["M9", 339.880, 75.760], ["M9", 339.880, 79.760], ["M9", 339.880, 83.760], ["M9", 393.880, 71.760],
  ["M9", 393.880, 75.760], ["M9", 393.880, 79.760], ["M9", 393.880, 83.760], ["M9", 388.480, 71.760],
  ["M9", 388.480, 75.760], ["M9", 388.480, 79.760], ["M9", 388.480, 83.760], ["M9", 383.080, 71.760],
  ["M9", 383.080, 75.760], ["M9", 383.080, 79.760], ["M9", 383.080, 83.760], ["M9", 48.280, 114.960],
  ["M9", 48.280, 118.960], ["M9", 48.280, 122.960], ["M9", 48.280, 126.960], ["M9", 42.880, 114.960],
  ["M9", 42.880, 118.960], ["M9", 42.880, 122.960], ["M9", 42.880, 126.960], ["M9", 37.480, 114.960],
  ["M9", 37.480, 118.960], ["M9", 37.480, 122.960], ["M9", 37.480, 126.960], ["M9", 91.480, 114.960],
  ["M9", 91.480, 118.960], ["M9", 91.480, 122.960], ["M9", 91.480, 126.960], ["M9", 86.080, 114.960],
  ["M9", 86.080, 118.960], ["M9", 86.080, 122.960], ["M9", 86.080, 126.960], ["M9", 80.680, 114.960],
  ["M9", 80.680, 118.960], ["M9", 80.680, 122.960], ["M9", 80.680, 126.960], ["M9", 134.680, 114.960],
  ["M9", 134.680, 118.960], ["M9", 134.680, 122.960], ["M9", 134.680, 126.960], ["M9", 129.280, 114.960],
  ["M9", 129.280, 118.960], ["M9", 129.280, 122.960], ["M9", 129.280, 126.960], ["M9", 123.880, 114.960],
  ["M9", 123.880, 118.960], ["M9", 123.880, 122.960], ["M9", 123.880, 126.960], ["M9", 177.880, 114.960],
  ["M9", 177.880, 118.960], ["M9", 177.880, 122.960], ["M9", 177.880, 126.960], ["M9", 172.480, 114.960],
  ["M9", 172.480, 118.960], ["M9", 172.480, 122.960], ["M9", 172.480, 126.960], ["M9", 167.080, 114.960],
  ["M9", 167.080, 118.960], ["M9", 167.080, 122.960], ["M9", 167.080, 126.960], ["M9", 221.080, 114.960],
  ["M9", 221.080, 118.960], ["M9", 221.080, 122.960], ["M9", 221.080, 126.960], ["M9", 215.680, 114.960],
  ["M9", 215.680, 118.960], ["M9", 215.680, 122.960], ["M9", 215.680, 126.960], ["M9", 210.280, 114.960],
  ["M9", 210.280, 118.960], ["M9", 210.280, 122.960], ["M9", 210.280, 126.960], ["M9", 264.280, 114.960],
  ["M9", 264.280, 118.960], ["M9", 264.280, 122.960], ["M9", 264.280, 126.960], ["M9", 258.880, 114.960],
  ["M9", 258.880, 118.960], ["M9", 258.880, 122.960], ["M9", 258.880, 126.960], ["M9", 253.480, 114.960],
  ["M9", 253.480, 118.960], ["M9", 253.480, 122.960], ["M9", 253.480, 126.960], ["M9", 307.480, 114.960],
  ["M9", 307.480, 118.960], ["M9", 307.480, 122.960], ["M9", 307.480, 126.960], ["M9", 302.080, 114.960],
  ["M9", 302.080, 118.960], ["M9", 302.080, 122.960], ["M9", 302.080, 126.960], ["M9", 296.680, 114.960],
  ["M9", 296.680, 118.960], ["M9", 296.680, 122.960], ["M9", 296.680, 126.960], ["M9", 350.680, 114.960],
  ["M9", 350.680, 118.960], ["M9", 350.680, 122.960], ["M9", 350.680, 126.960], ["M9", 345.280, 114.960],
  ["M9", 345.280, 118.960], ["M9", 345.280, 122.960], ["M9", 345.280, 126.960], ["M9", 339.880, 114.960],
  ["M9", 339.880, 118.960], ["M9", 339.880, 122.960], ["M9", 339.880, 126.960], ["M9", 393.880, 114.960],
  ["M9", 393.880, 118.960], ["M9", 393.880, 122.960], ["M9", 393.880, 126.960], ["M9", 388.480, 114.960],
  ["M9", 388.480, 118.960], ["M9", 388.480, 122.960], ["M9", 388.480, 126.960], ["M9", 383.080, 114.960],
  ["M9", 383.080, 118.960], ["M9", 383.080, 122.960], ["M9", 383.080, 126.960]
]
