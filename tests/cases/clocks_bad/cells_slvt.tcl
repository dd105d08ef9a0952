# Every logic cell of every level is swapped for its SLVT version.
set lef [glob $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach block $blocks {
  set db [[$block getChip] getDb]
  set library [odb::read_lef $db $lef]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![string match *_ASAP7_75t_R $name]} {
      continue
    }
    set slvt [$library findMaster [regsub {_R$} $name _SL]]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}
