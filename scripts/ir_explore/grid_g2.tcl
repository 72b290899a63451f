source [file join [file dirname [info script]] grid_common.tcl]
set pitch78 $::env(P78)
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $::env(P7) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing [expr {$pitch78/2 - 1.92}] -pitch $pitch78 -offset 0.96
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing [expr {$pitch78/2 - 1.92}] -pitch $pitch78 -offset 0.96
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x28 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
foreach n {VDD VSS} {
  set f [open $::env(WORK)/$::env(OUT).$n.m9 w]
  foreach sw [[$block findNet $n] getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} continue
    if {[[$b getTechLayer] getName] eq "M9"} { puts $f "[$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
  } }
  close $f
}
