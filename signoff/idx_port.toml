include = "signoff/idx_port.limits.toml"
design = "designs/idx_port.json"

# The partition's build folder; another build is judged with -D dir=FOLDER.
[vars]
dir = "build/idx_port"
odb = "$dir/final.odb"

[files]
synth = "$dir/synth.v"
odb = "$odb"
gds = "$dir/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/idx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idx_port.shift.sdc"]

# PORT BUDGETS
# The PHY budgets are the top's, since the top adds only its port buffer and
# the wire to the partition pin. The core-side budgets are derived in the SDC.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.260, 0.740]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.080, -0.080]
against = "pin"

[[timing.port]]
name = "rx_desc_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "rx_tile_ok"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "tx_flit_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "cfg_timeout*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "rx_tile_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "rx_write_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "event_*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.700]

# Scan shift gives every port a fifth of the 10 ns period.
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
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# The top's SRAM, which the top's bench around this partition needs
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow joins the scan flops' enables to scan_en and stitches the chains to the scan ports after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_gray*", "u_fifo_read.read_gray*"]
reason = "Gray pointers of the crossing FIFO, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.locked*", "u_link.retrain_request*"]
reason = "lane lock into core_clk and the retrain request into rx_clk, levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_write.storage*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through reset synchronizers in both domains of the FIFO"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"

# SECOND SEED
# The design's bench lists twelve runs, the most it may have, so the second
# link_errors seed stands here for coverage and mutants.
[[extra_bench]]
top = "gamboge_idx_tb"
files = ["rtl/csr_bridge.sv", "rtl/descriptor_queue.sv", "rtl/drain_control.sv", "rtl/link_scheduler.sv",
         "rtl/egress_buffer.sv", "rtl/read_rotator.sv", "rtl/register_file.sv", "rtl/reorder_ram.sv", "rtl/reorder_buffer.sv",
         "rtl/slot_control.sv", "rtl/write_crossbar_group.sv", "rtl/write_crossbar_sort.sv", "rtl/gamboge_idx.sv",
         "tb/gamboge_idx_ref.sv", "tb/gamboge_idx_tb_pkg.sv", "tb/far_die.sv", "tb/scratchpad_model.sv",
         "tb/csr_driver.sv", "tb/egress_scoreboard.sv", "tb/gamboge_idx_tb.sv"]
plusargs = ["+test=link_errors +seed=11"]

# PARTITION BENCH
# Drives the core-side ports as a faulty top would (rx_tile_ok held high or
# toggled, descriptors changing while it is low). The top's slot control
# never does this, so only here does the partition space its pulses alone.
[[extra_bench]]
top = "idx_port_tb"
files = ["tb/gamboge_idx_ref.sv", "tb/gamboge_idx_tb_pkg.sv", "tb/far_die.sv", "tb/idx_port_tb.sv"]
plusargs = ["+test=tiles +seed=1", "+test=tiles +seed=2"]

# POWER
[power]
macro_mw.fakeregfile_64x64 = 1.0

# STRUCTURE
# Coefficient k of flit t of port p is element 16t + 4p + k, so its stored
# position g j mod 2,048 has y[1:0] = 0 for k = 0 and y[0] = 0 for k = 2 with
# any odd g. The top's crossbar reads these bits like the others.
[[allow]]
what = "constant_output"
names = ["rx_write_position[0]", "rx_write_position[1]", "rx_write_position[22]"]
reason = "the index law makes the low position bits of coefficients 0 and 2 zero for every odd g"
