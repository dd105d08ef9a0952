# Global-route guides of every signal net in ODB, in the format of
# write_guides, and each net's pin box, for scripts/cut_crossings.py
read_db $::env(ODB)
set block [ord::get_db_block]
set guides [open $::env(GUIDES) w]
set pins [open $::env(PINS) w]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [$net getGuides]
  if {[llength $boxes] == 0} {
    continue
  }
  puts $guides [$net getName]
  puts $guides "("
  foreach guide $boxes {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $guides ")"

  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    puts $pins "[$net getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]"
  }
  incr nets
}
close $guides
close $pins
if {$nets == 0} {
  error "no global-route guides in $::env(ODB)"
}
puts "guides of $nets nets written"
