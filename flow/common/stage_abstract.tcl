source flow/$::env(LEVEL)/setup.tcl

# TOP ROUTING BAND
# The bloated abstract closes every layer that the partition uses. Each
# obstruction on the band's layer is cut at the band, so that the top can
# route there between the supply pins, which the abstract keeps.
proc open_top_band {lef layer low high} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obstructions 0
  set in_layer 0
  set opened 0
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set keyword [lindex $fields 0]
    if {$keyword eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $keyword eq "END"} {
      set in_obstructions 0
      set in_layer 0
    } elseif {$in_obstructions && $keyword eq "LAYER"} {
      set in_layer [expr {[lindex $fields 1] eq $layer}]
    } elseif {$in_layer && $keyword eq "RECT"} {
      if {[llength $fields] != 6 || [lindex $fields end] ne ";"} {
        error "open_top_band: unparsed line in $lef: $line"
      }
      lassign [lrange $fields 1 4] x1 y1 x2 y2
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      if {$y1 < $low} {
        lappend output "${indent}RECT  $x1 $y1 $x2 [expr {min($y2, $low)}] ;"
      }
      if {$y2 > $high} {
        lappend output "${indent}RECT  $x1 [expr {max($y1, $high)}] $x2 $y2 ;"
      }
      incr opened
      continue
    }
    lappend output $line
  }
  if {$opened == 0} {
    error "open_top_band: no $layer obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "top routing band: $opened $layer obstructions opened from $low to $high um"
}

read_db $out/final.odb
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/settings.tcl
set_propagated_clock [all_clocks]

# The forwarded clock's pin becomes a clock output of core_clk, so that the
# top can generate its own forwarded clock through it.
foreach clock [get_clocks -quiet tx_clk*] {
  unset_output_delay -clock $clock [get_ports tx_data*]
  delete_generated_clock $clock
}
read_spef $out/final.spef

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  if {[info exists top_band]} {
    open_top_band $out/$design.lef $top_band_layer {*}$top_band
  }
} else {
  set corner $::env(CORNERS)
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}
