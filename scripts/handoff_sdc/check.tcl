proc stop {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    stop "missing input '$path'"
  }
  return [file normalize $path]
}

foreach name {LEVEL MODE CORNER FOLDER FIGURES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set here [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set corner $::env(CORNER)
set folder $::env(FOLDER)
set figures_out [file normalize $::env(FIGURES_OUT)]
set sdc [need $folder/$level.$::env(MODE).$corner.sdc]

# LIBRARIES OF ONE CORNER
# The kit's cells of every threshold voltage and the SRAMs, which have a
# typical view only, and the partition's own view at the top
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries {*}[glob -nocomplain \
    $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib]
}
if {[llength $libraries] != 15} {
  stop "found [llength $libraries] of the 15 cell libraries at $kit_corner in $lib_dir"
}
lappend libraries {*}[lsort [glob -nocomplain $lib_dir/fakeregfile_*.lib]]
if {$level eq "gamboge_idx"} {
  lappend libraries [need $folder/idx_port_$corner.lib]
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog [need $folder/$level.v]
if {![link_design $level]} {
  stop "could not link $level"
}
# A level is timed with its parasitics where the folder holds them. The
# figures note whether it did, so that a missing file fails the comparison.
set spef $folder/$level.$corner.spef
set parasitics [file exists $spef]
if {$parasitics} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# HAND-OFF SDC ALONE
# Read from its own folder, with no file of the repository or the sign-off
# tool in reach. A name that matches nothing only warns in OpenSTA, so any
# warning fails.
cd $folder
rename source ::tcl_source
proc source {args} {
  error "the SDC sources [lindex $args end]"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  stop "[file tail $sdc]: $message"
}
foreach line [split $messages "\n"] {
  if {[string match Warning* $line]} {
    stop "[file tail $sdc]: $line"
  }
}
rename source {}
rename ::tcl_source source

source $here/figures.tcl
puts "figures: [write_figures $figures_out $parasitics]"
