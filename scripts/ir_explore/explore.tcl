# Power of each instance: instance name and watts, one a line, in WORK/power.txt (from a sign-off run's power/instances.tsv).
# What-if drop analysis on a routed database with its grid rebuilt, used to design the grid.
# env: ODB NET SCALE (layer=factor,...) OUT WORK (folder with power.txt and the source files) GRID PAD P7 P78
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(GRID)] && $::env(GRID) ne ""} { source $::env(GRID) }
if {[info exists ::env(PAD)]} { exec python3 [file dirname [info script]]/mksrc.py $::env(SOURCES) $::env(WORK)/$::env(OUT) $::env(PAD) }
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
foreach item [split $::env(SCALE) ,] {
  if {$item eq ""} continue
  lassign [split $item =] layer factor
  dict set ohms $layer [expr {[dict get $ohms $layer] * $factor}]
}
dict for {layer ohm} $ohms { [$tech findLayer $layer] setResistance $ohm }
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set power [dict create]
set f [open $::env(WORK)/power.txt]
while {[gets $f line] >= 0} { dict set power [lindex $line 0] [lindex $line 1] }
close $f
set n 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]; incr n }
}
puts "powered $n"
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] { odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE }
  odb::dbBPin_destroy $pin } }
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set f [open $::env(SOURCES)]
while {[gets $f line] >= 0} {
  if {[lindex $line 0] ne $::env(NET)} continue
  lassign $line netname layer xl yl xh yh
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {int($xl*1000)}] [expr {int($yl*1000)}] [expr {int($xh*1000)}] [expr {int($yh*1000)}]
}
close $f
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT).voltage.csv
