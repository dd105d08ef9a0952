# AREA AND CELLS
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# TIMING AT SS
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow \
  > $out/${stage}_paths.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $out/${stage}_worst.txt
