# The outline's bump positions stand in a file of their own.
include = ["signoff/gamboge_idx.limits.toml", "signoff/outline/$variant.toml"]
design = "design.json"

# The top's outline and build folder; the other outline is judged with
# -D variant=wings, another build with -D dir=FOLDER.
[vars]
variant = "band"
dir = "build/gamboge_idx-$variant"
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
