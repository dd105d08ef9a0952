yosys -import

# READ
# The SRAM models stay as they are and are compiled beside the result.
read_slang --keep-hierarchy --ignore-assertions --top $::env(TOP) \
  --blackboxed-module fakeregfile_64x64 --blackboxed-module fakeregfile_128x64 \
  {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# No optimization beyond process lowering, so that no unknown is folded away.
# The bitwise and bus multiplexers have no Verilog form in write_verilog.
yosys proc
bwmuxmap
bmuxmap
demuxmap
opt_clean

write_verilog -noattr $::env(OUTPUT)
