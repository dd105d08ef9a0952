set level $::env(LEVEL)
set design $::env(DESIGN)
set out $::env(OUT_DIR)

# LIBRARIES
suppress_message PPL 70
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

# LIBRARIES BY CORNER
# The SRAM views are typical only and serve both corners, derated in the SDC.
# OpenSTA reads a library once, so the fast corner takes a renamed copy. A
# run loads both corners, or one (CORNERS=typical) for a partition's views.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
set corner_libs [dict create \
  slow [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(PARTITION_LIB_SLOW)] \
  fast [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FAST_FILES) $::env(PARTITION_LIB_FAST)] \
  typical [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(PARTITION_LIB_TYPICAL)]]
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
