# Floorplan, macros, pins and taps of prach_engine
source [file dirname [info script]]/lib.tcl

read_physical_libraries
read_timing_libraries slow
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)

# Core size
#
# The outline was fixed at RTL freeze (56% of the frozen netlist's cells and
# macros), so a new synthesis does not move it. Height and width are
# multiples of 2.16 um and 0.432 um, where the 0.27 um rows, the 0.054 um
# sites and the M4 and M5 tracks all meet.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
}
puts [format "Core %.3f x %.3f um, starting utilization %.1f%% (%.0f um2 of cells and %.0f um2 of macros)" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_xl $margin
set core_yl $margin
set core_xh [expr {$margin + $core_width}]
set core_yh [expr {$margin + $core_height}]

# Macro grid
#
# x goes on the 0.054 um site grid. y goes on a 2.16 um grid, so every macro
# sits on a row boundary and its M4 pins on M4 tracks. Stacked banks are
# therefore 43.2 um apart, leaving a 1.2 um seam that counts as abutment.
proc snap_x {x} {
  global core_xl
  return [expr {$core_xl + 0.054 * round(($x - $core_xl) / 0.054)}]
}

proc snap_y {y} {
  return [expr {2.16 * round($y / 2.16)}]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set roles [macro_roles]
set bank_width [um [[[lindex [dict get $roles banks] 0] getMaster] getWidth]]
set bank_pitch 43.2

# Bank array
#
# Columns are bank groups and rows are lane pairs. Columns 0 and 2 are
# mirrored, so every macro's west-edge pins face the channel of its pair.
set lane_band 12.0
set channel 14.0
set centre_gap 4.32
set south_band 4.32
set array_xl [snap_x [expr {$core_xl + $lane_band + $macro_halo}]]
set array_yl [snap_y [expr {$core_yl + $south_band}]]
set column_x [list $array_xl]
lappend column_x [snap_x [expr {[lindex $column_x 0] + $bank_width + $channel}]]
lappend column_x [snap_x [expr {[lindex $column_x 1] + $bank_width + $centre_gap}]]
lappend column_x [snap_x [expr {[lindex $column_x 2] + $bank_width + $channel}]]
set index 0
foreach bank [dict get $roles banks] {
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  put_macro $bank [lindex $column_x $column] [expr {$array_yl + $row * $bank_pitch}] $orient
  incr index
}
set array_xh [expr {[lindex $column_x 3] + $bank_width}]
set array_yh [expr {$array_yl + 3 * $bank_pitch + [um [[[lindex [dict get $roles banks] 0] getMaster] getHeight]]}]

# Record macros
#
# Stacked in the north-east corner with their pins facing west, where the
# hypothesis table is placed.
set record_width [um [[[lindex [dict get $roles records] 0] getMaster] getWidth]]
set record_height [um [[[lindex [dict get $roles records] 0] getMaster] getHeight]]
set record_x [expr {$core_xl + 0.054 * floor(($core_xh - $record_width - $core_xl) / 0.054)}]
set record_y [expr {2.16 * floor(($core_yh - $record_height) / 2.16)}]
foreach record [dict get $roles records] {
  put_macro $record $record_x $record_y R0
  set record_y [expr {$record_y - $bank_pitch}]
}
set records_yl [expr {$record_y + $bank_pitch}]

# Beam lists and codebook
#
# The two lists face each other across a channel above channel B, which
# holds the scheduler's write side and the beam_clk read side under the
# bcmd pins. The codebook sits on list A with its pins on the same side.
lassign [dict get $roles lists] list_a list_b
set codebook [dict get $roles codebook]
set list_width [um [[$list_a getMaster] getWidth]]
set list_height [um [[$list_a getMaster] getHeight]]
set codebook_width [um [[$codebook getMaster] getWidth]]
set codebook_height [um [[$codebook getMaster] getHeight]]
set north_centre [expr {([lindex $column_x 2] + $bank_width + [lindex $column_x 3]) / 2}]
set list_y [expr {2.16 * ceil(($array_yh + $macro_halo) / 2.16)}]
set list_a_x [snap_x [expr {$north_centre - $channel / 2 - $list_width}]]
set list_b_x [snap_x [expr {$north_centre + $channel / 2}]]
put_macro $list_a $list_a_x $list_y MY
put_macro $list_b $list_b_x $list_y R0
set codebook_y [expr {$list_y + 2.16 * ceil($list_height / 2.16)}]
put_macro $codebook [snap_x [expr {$list_a_x + $list_width - $codebook_width}]] $codebook_y MY
if {$codebook_y + $codebook_height + $macro_halo > $core_yh} {
  utl::error FLW 3 "north band too short for the list and codebook stack"
}

# Density regions
#
# The global placer fills a partial blockage up to its max density times the
# target of 0.6. At 80% the bank channels start near 48%, which leaves repair
# room under their 55% limit. At 90% the hypothesis table region starts near
# 54% and stays near 60% after repair, so that the later merge rule's cells
# fit without moving others.
#
# The blockages are made soft through odb, because the detailed placer takes
# any other blockage as a hard one, and create_blockage drops -soft when
# -max_density is given.
proc density_region {rect percent} {
  lassign $rect xl yl xh yh
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $xl] [dbu $yl] [dbu $xh] [dbu $yh]]
  $blockage setMaxDensity $percent
  $blockage setSoft
}

foreach {left right} {0 1 2 3} {
  set channel_xl [expr {[lindex $column_x $left] + $bank_width + $macro_halo}]
  set channel_xh [expr {[lindex $column_x $right] - $macro_halo}]
  density_region [list $channel_xl $array_yl $channel_xh $array_yh] 80
}
density_region [list [expr {$array_xh + $macro_halo}] [expr {$records_yl - $macro_halo}] [expr {$record_x - $macro_halo}] $core_yh] 90

# Pins
#
# Each lane pair's profile bits run level with its bank row.
for {set pair 0} {$pair < 4} {incr pair} {
  set row_yl [expr {$array_yl + $pair * $bank_pitch}]
  place_pin_row [lrange [bus_bits prof_tdata 384] [expr {96 * $pair}] [expr {96 * $pair + 95}]] \
    west [expr {$row_yl + 1}] [expr {$row_yl + $bank_pitch - 1}] {M4 M6}
}
place_pin_row [concat [bus_bits prof_tuser 32] prof_tlast prof_tvalid prof_tready] \
  west [expr {$array_yh + 2}] [expr {$core_yh - 2}] {M4 M6}
place_pin_row [concat [bus_bits rpt_tdata 128] rpt_tlast rpt_tvalid rpt_tready] \
  east [expr {$core_yl + 2}] [expr {$records_yl - 2}] {M4 M6}
set bcmd_bits [bus_bits bcmd_data 64]
place_pin_row [concat [lrange $bcmd_bits 0 31] beam_clk beam_rst_n bcmd_valid bcmd_ready [lrange $bcmd_bits 32 63]] \
  north [expr {$north_centre - 24}] [expr {$north_centre + 24}] {M5 M7}
set south_pins {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_pins scan_en test_mode core_rst_n core_clk
for {set chain 7} {$chain < 16} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $south_pins south [expr {$core_xl + 4}] [expr {$core_xh - 4}] {M5 M7}

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole design. Each load
# gets its own, so that the placer puts it beside that load.
foreach tie [list $::env(SYNTH_TIEHI) $::env(SYNTH_TIELO)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# The new ties sit on their loads, some of them inside macros, until the
# global placer moves them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Taps and endcaps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

report_utilization floorplan
report_band_density floorplan
write_stage 1_floorplan
