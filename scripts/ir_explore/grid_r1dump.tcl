set block [ord::get_db_block]
foreach n {VDD VSS} {
  set f [open $::env(WORK)/$::env(OUT).$n.m9 w]
  foreach sw [[$block findNet $n] getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} continue
    if {[[$b getTechLayer] getName] eq "M9"} { puts $f "[$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
  } }
  close $f
}
