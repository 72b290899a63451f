# strip signal wiring, rip the grid
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bt [$net getBTerms] { foreach bp [$bt getBPins] { odb::dbBPin_destroy $bp } }
  }
}
