# Slew and delay at SS with 5% OCV of one top net, as placement estimates it
# and as routed through the partitions' band at its deepest track. Run with
# sta after scripts/band_net_estimate.py has written its files to FOLDER.
set folder $::env(FOLDER)
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach driver {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
  foreach case {estimate_80 corridor_M4_80 corridor_M6_80 band_deep_80 band_deep_150} {
    foreach loads {1 8} {
      set file [open $folder/t_$loads.v]
      set netlist [read $file]
      close $file
      regsub {BUFx2_ASAP7_75t_R drv} $netlist "$driver drv" netlist
      set file [open $folder/net.v w]
      puts $file $netlist
      close $file

      read_verilog $folder/net.v
      link_design t
      read_spef $folder/${case}_$loads.spef
      set_input_transition 60 [get_ports in]
      set_timing_derate -late 1.05
      set_timing_derate -early 0.95
      puts "== $driver $case loads $loads"
      report_checks -unconstrained -through [get_pins ld0/A] -fields {slew cap input_pins} -digits 1
    }
  }
}
