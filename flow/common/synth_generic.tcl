yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set here [file dirname [info script]]

# LIBRARIES
set liberty {}
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
  lappend liberty -liberty $lib
}
foreach lib [concat $::env(MACRO_LIB_FILES) $::env(SYNTH_EXTRA_LIB_FILES)] {
  read_liberty -lib $lib
}

# READ
# The clock gate wrapper is read as a box and each instance becomes one ICG
# under the instance's own name. A hardened partition stays a box too.
set blackboxes {}
foreach module [concat clock_gate $::env(BLACKBOXES)] {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
  {*}$blackboxes {*}$::env(RTL_FILES)

# Initial values from the slang frontend would survive as flop inits.
setattr -unset init
hierarchy -check -top $top

techmap -map $here/clock_gate_map.v
hierarchy -check -top $top

# GENERIC
# Each unit keeps its hierarchy until mapping, so that equal registers of
# different lanes or units are not merged.
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# The mapping steps run in a yosys process of their own, from this file. In
# the process that elaborated the design, splitnets created its wires in an
# order that changed from run to run, and ABC then gave another netlist in
# every build (22,670, 22,672 and 22,660 cells from one commit).
write_rtlil $out/generic.il
