yosys -import

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set here [file dirname [info script]]

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}

# READ
# The generic netlist holds the library cells as boxes.
read_rtlil $out/generic.il

# FLOPS
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
splitnets
yosys rename -wire -move-to-cell {t:$_DFF_*}
# Every flop keeps its value uninverted, QN with an inverter after it. Flops
# that drove a port once stored their value inverted, to save that inverter,
# and the netlist then failed the comparison with the RTL on every such flop
# and all that they feed (run final_idx_port_2).
techmap -map $here/scan_map.v
dfflibmap -liberty $::env(SEQ_LIB_FILE) {*}$dont_use

# MAPPING
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file

setundef -zero
abc -script $::env(ABC_SCRIPT) -D $::env(CLOCK_PERIOD_PS) -constr $constraints \
  {*}$liberty {*}$dont_use
opt_clean -purge

# FLATTEN AND SCAN ENABLE
# Every scan flop's enable goes to scan_en. Its scan input takes scan_en as
# well until the chains are stitched, which needs no tie cell or new net.
flatten
opt_clean -purge
yosys cd $top
foreach cell [tee -q -s result.string select -list t:SDFH*] {
  set name [lindex [split $cell /] end]
  connect -port $name SE scan_en
  connect -port $name SI scan_en
}
yosys cd ..

# CONSTANTS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
splitnets
opt_clean -purge

# REPORTS
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
