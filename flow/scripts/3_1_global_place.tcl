# Scan insertion, global placement and scan stitching of prach_engine
source [file dirname [info script]]/lib.tcl

load_stage 2_pdn.odb slow
reserve_loop_margin
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
#
# Each DFFHQNx* becomes the SDFHx* of the same drive and Vt, whose QN has the
# same sense, with SE on scan_en. OpenROAD's own scan replacement crashes on
# this platform, so the swap is done here. The reset synchronizers use
# DFFASRHQNx1, which has no scan twin and stays out of the chains.
set scan_enable [[find_port scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    if {[string match DFFHQx* $master]} {
      utl::error FLW 10 "$master has no scan twin with the same output sense: [$inst getName]"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr replaced
}
global_connect
puts "Scan flops: $replaced replaced"

# Global placement
#
# The target of 0.6 is the platform's. The floorplan's partial blockages
# scale it down in the bank channels and the hypothesis table region.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.25
set place_density 0.60
global_placement -timing_driven -density $place_density
report_band_density "global placement"

# Scan chains
#
# Flops are ordered by location. The core_clk flops are cut into 15 strips
# of equal count from west to east, and each chain climbs the west half of
# its strip and comes back down the east half, so both ends are near the
# south pins. A chain that would end on a synchronizer's first stage ends
# on its neighbour instead.
set domain_of [dict create]
set all_flops {}
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend all_flops $inst
    dict set domain_of [$inst getName] [clock_source [$inst findITerm CLK]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
}
set receivers [crossing_receivers $all_flops $domain_of]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc strip_order {flops} {
  set located [lmap flop $flops {concat $flop [centre $flop]}]
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $located $half end]]
  return [lmap item [concat $up $down] {lindex $item 0}]
}

set core_flops {}
set beam_flops {}
foreach flop $flops {
  switch [dict get $domain_of [$flop getName]] {
    core_clk { lappend core_flops $flop }
    beam_clk { lappend beam_flops $flop }
    default { utl::error FLW 11 "no clock port found for [$flop getName]" }
  }
}
set core_flops [lmap item [lsort -integer -index 1 [lmap flop $core_flops {concat $flop [centre $flop]}]] {lindex $item 0}]
set core_chains 15
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core_flops] / $core_chains}]
  lappend chains [strip_order [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [strip_order $beam_flops]

set chain 0
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position > 0 && [[lindex $order $position] getName] in $receivers} {incr position -1} {}
  if {$position != $last} {
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
  }

  set port [find_port "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_$index"]
      $output connect $net
    }
    incr index
  }

  # The RTL ties scan_out low; the tie cell goes once it drives nothing.
  set port [find_port "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $net
  puts "Scan chain $chain: [llength $order] flops"
  incr chain
}
write_stage 3_1_global_place

# Timing at global placement
estimate_parasitics -placement
report_tns
report_wns
report_loop_slack 3_1_global_place
