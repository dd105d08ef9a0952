yosys -import

# CELLS AND MACROS
foreach lib $::env(LIBERTY) {
  read_liberty -lib $lib
}
foreach file $::env(PHYSICAL) {
  read_verilog -lib $file
}

# NETLISTS
foreach file $::env(NETLIST) {
  read_verilog $file
}
hierarchy -check -top $::env(TOP)
flatten
write_json $::env(OUTPUT)
